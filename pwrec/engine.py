# Leakage optimization engine

from __future__ import annotations

import dataclasses
import fnmatch
import gc
import multiprocessing
import os
import pickle
import sys
import time
from dataclasses import dataclass, field

from .graph import DeltaTimer, TimerSettings
from .ledger import Ledger, Refusal
from .library import is_macro_class
from .reasons import ReasonBook

NON_LOGIC_CLASSES = ("WELLTAP", "SPACER", "TIEHIGH", "TIELOW", "ENDCAP", "ANTENNACELL", "FILLER")
NON_LOGIC_NAMES = ("TAPCELL*", "FILLER*", "FILLCELL*", "DECAP*", "TIEHI*", "TIELO*")


def option(config, *path, default=None):
    """A nested configuration value from attributes or mapping keys, or default."""
    value = config
    for key in path:
        if value is None:
            return default
        if isinstance(value, dict):
            value = value.get(key)
        else:
            value = getattr(value, key, None)
    return default if value is None else value


@dataclass
class EngineSettings:
    guard_band: dict = field(default_factory=lambda: {"slow": 7.0, "fast": 7.0})
    max_iterations: int = 24
    timer_update_every: int = 8
    touched_net_price_pw: float = 0.0
    max_touched_nets: int = 0
    dont_touch: list = field(default_factory=list)
    dont_use: list = field(default_factory=list)
    max_fanout: int = 0
    derate_late: float = 1.05
    derate_early: float = 0.95
    workers: int = 1
    rebuilt_net_late: float = 1.0
    rebuilt_net_early: float = 1.0

    @classmethod
    def from_config(cls, config):
        guard = option(config, "guard_band_ps", default=None)
        if guard is None:
            guard = {"slow": 7.0, "fast": 7.0}
        elif not isinstance(guard, dict):
            guard = {"slow": float(option(guard, "slow")), "fast": float(option(guard, "fast"))}
        settings = cls(
            guard_band={key: float(value) for key, value in guard.items()},
            max_iterations=int(option(config, "optimize", "max_iterations", default=24)),
            timer_update_every=int(option(config, "optimize", "timer_update_every", default=8)),
            touched_net_price_pw=float(option(config, "optimize", "touched_net_price_pw", default=0.0)),
            max_touched_nets=int(option(config, "optimize", "max_touched_nets", default=0)),
            dont_touch=list(option(config, "dont_touch", default=[])),
            dont_use=list(option(config, "dont_use", default=[])),
            max_fanout=int(option(config, "optimize", "max_fanout", default=0)),
            workers=int(option(config, "optimize", "workers", default=1)),
            rebuilt_net_late=float(option(config, "optimize", "rebuilt_net_late", default=1.0)),
            rebuilt_net_early=float(option(config, "optimize", "rebuilt_net_early", default=1.0)),
        )
        if settings.timer_update_every < 1:
            raise ValueError("optimize.timer_update_every must be at least 1")
        if settings.max_iterations < 0:
            raise ValueError("optimize.max_iterations must not be negative")
        if settings.workers < 1:
            raise ValueError("optimize.workers must be at least 1")
        for corner in ("slow", "fast"):
            if corner not in settings.guard_band:
                raise ValueError(f"guard_band_ps has no value for corner {corner}")
        return settings


@dataclass
class OptimizeResult:
    edits: list
    reasons: list
    stats: dict
    session: object = None


class Session:
    """The engine's working state: timer, ledger, policy, candidates and touched nets."""

    def __init__(self, design, lib, spef, settings, log=None):
        self.design = design
        self.lib = lib
        self.spef = spef
        self.settings = settings
        self.log = log or (lambda message: print(f"pwrec optimize: {message}", file=sys.stderr, flush=True))
        self.timer = DeltaTimer(design, lib, TimerSettings(derate_late=settings.derate_late,
                                                           derate_early=settings.derate_early,
                                                           rebuilt_net_late=settings.rebuilt_net_late,
                                                           rebuilt_net_early=settings.rebuilt_net_early), spef)
        self.ledger = Ledger(self.timer, settings.guard_band)
        self.book = ReasonBook()
        self.start_masters = list(design.masters)
        self.touched_nets = set()
        self.sized = set()
        self._leakage = {}
        self._classify()

    # policy
    def _classify(self):
        design, lib = self.design, self.lib
        self.candidates = {}
        self.movable = []
        self.ignored = set()
        net_dont_touch = design.net_dont_touch
        for inst, master in enumerate(design.masters):
            name = design.inst_names[inst]
            klass = design.inst_class[inst].upper()
            if any(tag in klass for tag in NON_LOGIC_CLASSES) or \
                    any(fnmatch.fnmatchcase(master, pattern) for pattern in NON_LOGIC_NAMES):
                self.ignored.add(inst)
                continue
            try:
                cell = lib.cell(master)
            except (KeyError, LookupError, ValueError):
                cell = None
            if is_macro_class(klass) or (cell is not None and cell.is_macro):
                self.book.block(inst, "macro")
                continue
            if cell is None:
                self.book.block(inst, "no_candidate")
                continue
            if not cell.outputs or not cell.inputs:
                self.ignored.add(inst)
                continue
            if design.dont_touch[inst] or any(fnmatch.fnmatchcase(name, p) for p in self.settings.dont_touch):
                self.book.block(inst, "dont_touch")
                continue
            held = [net for net in design.inst_nets(inst) if net_dont_touch[net]]
            if held:
                self.book.block(inst, "dont_touch", design.net_names[held[0]])
                continue
            if design.clock[inst]:
                self.book.block(inst, "clock")
                continue
            if design.fixed[inst]:
                self.book.block(inst, "fixed")
                continue
            if cell.is_buffer and (design.port[inst] or self._on_port_net(inst)):
                self.book.block(inst, "port")
                continue
            try:
                options = list(lib.candidates(master, start_master=master))
            except (KeyError, LookupError, ValueError):
                options = []
            if master not in options:
                options.append(master)
            options = [m for m in options if self._same_pins(master, m)]
            if len(options) <= 1:
                if any(fnmatch.fnmatchcase(master, p) for p in self.settings.dont_use):
                    self.book.block(inst, "dont_use")
                elif not options or self.leakage(options[0]) >= self.leakage(master):
                    self.book.block(inst, "no_candidate")
                continue
            options.sort(key=self.leakage)
            self.candidates[inst] = options
            self.movable.append(inst)

    def _on_port_net(self, inst):
        design = self.design
        for net in design.inst_nets(inst):
            driver = design.net_driver[net]
            pins = list(design.net_sinks[net]) + ([driver] if driver >= 0 else [])
            if any(design.pin_inst[pin] < 0 for pin in pins):
                return True
        return False

    def _same_pins(self, master, other):
        if master == other:
            return True
        try:
            first, second = self.lib.cell(master), self.lib.cell(other)
        except (KeyError, LookupError, ValueError):
            return False
        return sorted(first.inputs) == sorted(second.inputs) and sorted(first.outputs) == sorted(second.outputs)

    def leakage(self, master):
        value = self._leakage.get(master)
        if value is None:
            value = float(self.lib.leakage(master, "typical"))
            self._leakage[master] = value
        return value

    # pricing of moves that touch nets
    @staticmethod
    def is_size_change(start, master):
        return start.rpartition("_")[0] != master.rpartition("_")[0]

    def net_cost(self, inst, master):
        """Nets that a move to master would newly touch, or None for a Vt swap."""
        if inst in self.sized or not self.is_size_change(self.start_masters[inst], master):
            return None
        return self.design.inst_nets(inst)

    def priced_out(self, inst, master, gain):
        """True if the move's gain does not pay for the nets it touches, or the net cap is reached."""
        nets = self.net_cost(inst, master)
        if nets is None:
            return False
        settings = self.settings
        if gain < settings.touched_net_price_pw * len(nets):
            return True
        if settings.max_touched_nets and len(self.touched_nets | set(nets)) > settings.max_touched_nets:
            return True
        return False

    def note_touch(self, inst, master):
        nets = self.net_cost(inst, master)
        if nets is not None:
            self.touched_nets.update(nets)
            self.sized.add(inst)

    # moves
    def try_swap(self, inst, master, record=True, trial=None):
        """Take one swap through the ledger; return True if it was accepted.

        trial, if given, is the swap already timed against the current state.
        """
        current = self.timer.masters[inst]
        if master == current:
            return True
        if master not in self.candidates.get(inst, ()):
            return False
        gain = self.leakage(current) - self.leakage(master)
        if gain > 0 and self.priced_out(inst, master, gain):
            if record:
                self.book.price(inst, master)
            return False
        accepted, refusal, trial = self.ledger.try_move(("swap", inst, master), swaps={inst: master}, trial=trial)
        if accepted:
            self.note_touch(inst, master)
            self.last_commit = trial
        elif record:
            self.book.refuse(inst, master, refusal)
        return accepted

    def engine_leakage(self, cells_only=False):
        """Typical leakage of the current choices in pW; cells_only leaves the macros out."""
        removed = self.timer.removed
        policy = self.book.policy
        total = 0.0
        for inst, master in enumerate(self.timer.masters):
            if inst in removed or inst in self.ignored:
                continue
            if cells_only and policy.get(inst) == "macro":
                continue
            try:
                total += self.leakage(master)
            except (KeyError, LookupError, ValueError):
                total += float(self.design.leakage[inst]) if self.design.leakage[inst] == self.design.leakage[inst] else 0.0
        return total

    def edits(self):
        """Change-list edits: swaps by instance name, then removals in the order taken."""
        from .changes import Edit
        design = self.design
        swaps = []
        for inst, master in enumerate(self.timer.masters):
            start = self.start_masters[inst]
            if inst in self.timer.removed or master == start:
                continue
            kind = "size" if self.is_size_change(start, master) else "vt"
            swaps.append(Edit(kind, design.inst_names[inst], start, master))
        swaps.sort(key=lambda edit: edit.inst)
        removals = [Edit("remove", design.inst_names[inst], self.start_masters[inst], "-")
                    for inst in self.removal_order]
        return swaps + removals

    removal_order = ()
    last_commit = None


SWEEP_WINDOW = 6


def sweep(session, order=None):
    """Greedy leakage sweep: each cell takes its lowest-leakage candidate that the ledger allows.

    With more than one worker, the moves of the next few cells are timed
    ahead in forked workers against the same state. A move's early trial is
    taken only if no move committed since then wrote a pin, net or cell
    that the trial read, so the outcome is the one that timing it afresh
    gives.
    """
    timer = session.timer
    if order is None:
        order = sweep_order(session)
    accepted = tried = 0
    helpers = AheadWorkers(session) if session.settings.workers > 1 and hasattr(os, "fork") else None
    window = SWEEP_WINDOW if helpers else max(len(order), 1)
    try:
        for start in range(0, len(order), window):
            cells = [inst for inst in order[start:start + window] if inst not in timer.removed]
            moves = [(inst, master) for inst in cells for master in lower_masters(session, inst)]
            early = helpers.time(moves) if helpers else {}
            written = (set(), set(), set())
            for inst in cells:
                for master in lower_masters(session, inst):
                    tried += 1
                    trial = early.get((inst, master))
                    if trial is not None and not _overlaps(trial[1], written):
                        trial = trial[0]
                    else:
                        trial = None
                    if session.try_swap(inst, master, trial=trial):
                        accepted += 1
                        if helpers:
                            for seen, new in zip(written, timer.writes(session.last_commit)):
                                seen.update(new)
                            helpers.committed(session.last_commit)
                        break
    finally:
        if helpers:
            helpers.close()
    return accepted, tried


def lower_masters(session, inst):
    """Candidates of inst below its current leakage, lowest first."""
    leakage = session.leakage
    current = session.timer.masters[inst]
    result = []
    for master in session.candidates[inst]:
        if leakage(master) >= leakage(current) - 1e-9:
            break
        result.append(master)
    return result


def _overlaps(read, written):
    return any(not first.isdisjoint(second) for first, second in zip(read, written))


def _time_moves(timer, moves):
    """[(trial, reads) or None] of swaps timed on the timer's state, each trial cut to what a commit needs."""
    found = []
    for inst, master in moves:
        try:
            trial = timer.evaluate(swaps={inst: master})
            reads = timer.reads(trial)
        except Exception:
            found.append(None)
            continue
        found.append((_portable(trial), reads))
    return found


def _portable(trial):
    # Leave out what a commit can rebuild, to keep the transfer short. A dirty
    # cell's Liberty values are taken again from the committed state, which
    # then holds exactly the values that the trial used.
    return dataclasses.replace(trial, edge_cache=[{} for _ in trial.edge_cache], visited=set(),
                               outputs=set())


class AheadWorkers:
    """Forked copies of the engine that time moves ahead and follow every commit."""

    def __init__(self, session):
        self.timer = session.timer
        self.children = []
        self.pending = []
        count = session.settings.workers
        try:
            for _ in range(1, count):
                mine, theirs = multiprocessing.Pipe()
                pid = os.fork()
                if pid == 0:
                    mine.close()
                    self._serve(theirs)
                theirs.close()
                self.children.append((pid, mine))
        except BaseException:
            self.close()
            raise

    def _serve(self, connection):
        status = 1
        try:
            gc.disable()
            while True:
                message = connection.recv()
                if message is None:
                    status = 0
                    break
                commits, moves = message
                for trial in commits:
                    self.timer.commit(trial)
                connection.send(_time_moves(self.timer, moves))
        finally:
            os._exit(status)

    def committed(self, trial):
        self.pending.append(_portable(trial))

    def time(self, moves):
        """{(inst, master): (trial, reads)} of every move that timed without error, on the current state."""
        count = len(self.children) + 1
        for number, (_, connection) in enumerate(self.children, start=1):
            connection.send((self.pending, moves[number::count]))
        self.pending = []
        results = [None] * len(moves)
        results[0::count] = _time_moves(self.timer, moves[0::count])
        for number, (_, connection) in enumerate(self.children, start=1):
            try:
                results[number::count] = connection.recv()
            except (EOFError, OSError):
                raise RuntimeError("an engine worker ended without its results") from None
        return {move: result for move, result in zip(moves, results) if result is not None}

    def close(self):
        for pid, connection in self.children:
            try:
                connection.send(None)
            except OSError:
                pass
            connection.close()
            os.waitpid(pid, 0)
        self.children = []


def _in_workers(session, items, work):
    """work(share) over items shared out round robin, the first share here and the rest in forked workers.

    The results come back in item order. A worker that ends without its
    results stops the engine.
    """
    workers = min(session.settings.workers, len(items))
    if workers <= 1:
        return work(items)
    children = []
    try:
        for worker in range(1, workers):
            reader, writer = os.pipe()
            pid = os.fork()
            if pid == 0:
                os.close(reader)
                status = 1
                try:
                    gc.disable()
                    data = pickle.dumps(work(items[worker::workers]), protocol=pickle.HIGHEST_PROTOCOL)
                    with os.fdopen(writer, "wb") as stream:
                        stream.write(data)
                    status = 0
                finally:
                    os._exit(status)
            os.close(writer)
            children.append((pid, reader, worker))
        own = work(items[0::workers])
    finally:
        shares = {}
        for pid, reader, worker in children:
            with os.fdopen(reader, "rb") as stream:
                shares[worker] = stream.read()
            os.waitpid(pid, 0)
    results = [None] * len(items)
    results[0::workers] = own
    for worker in range(1, workers):
        found = pickle.loads(shares[worker]) if shares.get(worker) else None
        if found is None or len(found) != len(items[worker::workers]):
            raise RuntimeError("an engine worker ended without its results")
        results[worker::workers] = found
    return results


def sweep_order(session):
    """Cells by leakage saved per ps of own-arc delay that their first step costs at the slow corner."""
    timer, leakage = session.timer, session.leakage
    slow = [k for k, corner in enumerate(timer.corners) if corner == "slow"][:1] or [0]
    k = slow[0]
    scored = []
    for inst in session.movable:
        current = timer.masters[inst]
        lower = [m for m in session.candidates[inst] if leakage(m) < leakage(current) - 1e-9]
        if not lower:
            continue
        step = max(lower, key=leakage)
        gain = leakage(current) - leakage(step)
        cost = 0.0
        try:
            now = own_delay(timer, k, inst, current)
            then = own_delay(timer, k, inst, step)
            cost = max(then - now, 0.0)
        except (KeyError, LookupError, ValueError):
            pass
        scored.append((gain / (cost + 0.5), inst))
    scored.sort(key=lambda item: (-item[0], item[1]))
    return [inst for _, inst in scored]


def own_delay(timer, k, inst, master):
    """Worst late delay over a cell's arcs at the timer's current operating point."""
    pin_net = timer.pin_net
    values = timer.arc_values(k, inst, master, timer.S[k].__getitem__,
                              lambda pin: timer.L[k][pin_net[pin]] if pin_net[pin] >= 0 else 0.0)
    return max((late for late, _, _ in values), default=0.0)


def recover(session, limit=None):
    """Revert edits on failing paths and their nets' side loads until every account is whole.

    Each step takes the revert with the least leakage lost per ps of shortfall
    recovered, over the edited cells on the worst path of the worst failing
    account and on every sink of that path's nets.
    """
    timer, ledger, leakage = session.timer, session.ledger, session.leakage
    design = session.design
    reverted = 0
    stuck = set()
    while True:
        failing = [v for v in ledger.violations() if (v[1], v[2], v[3]) not in stuck]
        if not failing or (limit is not None and reverted >= limit):
            break
        _, k, pin, check, slack = failing[0]
        insts, nets = timer.fanin_path(k, pin, check)
        suspects = set(insts)
        for net in nets:
            for sink in timer.net_sinks[net]:
                owner = timer.pin_inst[sink]
                if owner >= 0:
                    suspects.add(owner)
        owner = timer.pin_inst[pin]
        if owner >= 0:
            suspects.add(owner)
        edited = [i for i in suspects
                  if i not in timer.removed and timer.masters[i] != session.start_masters[i]]
        best = _best_revert(session, edited, slack)
        if best is None:
            # the worst path missed the cause, so look over the whole fan-in cone and its side loads
            cone = set(timer.fanin_cone(pin))
            for inst in list(cone):
                for net_pin in timer.design.inst_pins[inst]:
                    net = timer.pin_net[net_pin]
                    if net >= 0 and timer.pin_is_output[net_pin]:
                        cone.update(timer.pin_inst[sink] for sink in timer.net_sinks[net]
                                    if timer.pin_inst[sink] >= 0)
            edited = [i for i in cone
                      if i not in timer.removed and timer.masters[i] != session.start_masters[i]]
            best = _best_revert(session, edited, slack)
        if best is None:
            stuck.add((k, pin, check))
            continue
        _, inst, back, trial = best
        dropped = timer.masters[inst]
        ledger.commit(("revert", inst, back), trial)
        refusal_slack = trial.setup[k].get(pin, slack) if check == "setup" else trial.hold[k].get(pin, slack)
        session.book.reverted(inst, dropped, Refusal(
            "timing" if slack < 0 else "guard", check, design.pin_names[pin],
            timer.modes[k], timer.corners[k], refusal_slack))
        reverted += 1
    return reverted, len(stuck)


def _best_revert(session, edited, slack):
    """(score, inst, master, trial) of the revert with least leakage lost per ps recovered, or None."""
    timer, leakage = session.timer, session.leakage
    backs = [previous_step(session, inst) for inst in edited]
    gains = revert_gains(session, list(zip(edited, backs)))
    best = None
    for inst, back, gained in zip(edited, backs, gains):
        if gained <= 1e-6:
            continue
        lost = leakage(back) - leakage(timer.masters[inst])
        score = max(lost, 0.0) / gained
        if best is None or score < best[0]:
            best = (score, inst, back)
    if best is None:
        return None
    return best + (timer.evaluate(swaps={best[1]: best[2]}),)


def revert_gains(session, moves):
    """Shortfall that each (inst, master) swap would recover, every one timed against the same state.

    With more than one worker the moves are shared out over forked copies
    of the engine, which read the same state and compute the same figures,
    so the result does not depend on the number of workers. A move that
    fails in a worker is timed again here, so that its error is raised.
    """
    timer, ledger = session.timer, session.ledger

    def gains(share):
        found = []
        for inst, back in share:
            try:
                found.append(-ledger.deficit_change(timer.evaluate(swaps={inst: back})))
            except Exception:
                found.append(None)
        return found

    if session.settings.workers > 1 and hasattr(os, "fork") and len(moves) >= 2:
        result = _in_workers(session, moves, gains)
    else:
        result = [None] * len(moves)
    for index, value in enumerate(result):
        if value is None:
            inst, back = moves[index]
            result[index] = -ledger.deficit_change(timer.evaluate(swaps={inst: back}))
    return result


def previous_step(session, inst):
    """The candidate one step back toward the start master: next higher leakage, or the start."""
    leakage = session.leakage
    current = session.timer.masters[inst]
    start = session.start_masters[inst]
    higher = [m for m in session.candidates.get(inst, [start])
              if leakage(current) + 1e-9 < leakage(m) <= leakage(start) + 1e-9]
    if not higher:
        return start
    # keep the size where it can, so a revert first undoes the Vt
    same_size = [m for m in higher if m.rpartition("_")[0] == current.rpartition("_")[0]]
    return min(same_size or higher, key=leakage)


def optimize(config, design, lib, spef, pool=None, log=None):
    """Choose Vt, size and buffer removals for every cell; return an OptimizeResult."""
    from . import relax, buffers
    settings = EngineSettings.from_config(config)
    started = time.monotonic()
    session = Session(design, lib, spef, settings, log)
    log = session.log
    stats = {"instances": len(design.inst_names), "movable": len(session.movable),
             "leakage_before_pw": session.engine_leakage(),
             "cell_leakage_before_pw": session.engine_leakage(cells_only=True)}
    log(f"{len(session.movable)} of {len(design.inst_names)} cells can move, "
        f"engine leakage {stats['leakage_before_pw'] / 1e6:.4f} uW")

    # relax
    phase = time.monotonic()
    stats["relax"] = relax.relax(session, config, pool)
    stats["relax_seconds"] = round(time.monotonic() - phase, 2)
    log(f"relaxation done in {stats['relax_seconds']} s, "
        f"{len(session.ledger.violations())} accounts below their floor")

    # recover
    phase = time.monotonic()
    reverted, stuck = recover(session)
    stats["recovery"] = {"reverted": reverted, "unrecovered": stuck,
                         "seconds": round(time.monotonic() - phase, 2)}
    log(f"timing recovery reverted {reverted} steps, {stuck} accounts could not be recovered, "
        f"{stats['recovery']['seconds']} s")

    # recalibrate on the recovered choices before spending slack again
    if pool is not None and stats["relax"].get("timer_updates", 0):
        phase = time.monotonic()
        stats["resync"] = resync(session, config, pool)
        stats["resync"]["seconds"] = round(time.monotonic() - phase, 2)
        log(f"recovery on OpenSTA's timing: {stats['resync']['below_floor']} accounts below their floor, "
            f"{stats['resync']['reverted']} more steps reverted, {stats['resync']['seconds']} s")

    # remove buffers
    phase = time.monotonic()
    stats["buffers"] = buffers.remove_buffers(session)
    stats["buffers"]["seconds"] = round(time.monotonic() - phase, 2)
    log(f"removed {stats['buffers']['removed']} of {stats['buffers']['candidates']} candidate buffers, "
        f"{stats['buffers']['seconds']} s")

    # sweep
    phase = time.monotonic()
    accepted, tried = sweep(session)
    stats["sweep"] = {"accepted": accepted, "tried": tried, "seconds": round(time.monotonic() - phase, 2)}
    log(f"leakage sweep took {accepted} of {tried} moves, {stats['sweep']['seconds']} s")

    # collect
    edits = session.edits()
    reasons = collect_reasons(session)
    stats["iterations"] = stats["relax"].get("iterations", 0)
    stats["leakage_after_pw"] = session.engine_leakage()
    stats["cell_leakage_after_pw"] = session.engine_leakage(cells_only=True)
    stats["edits"] = {kind: sum(1 for e in edits if e.kind == kind) for kind in ("vt", "size", "remove")}
    stats["touched_nets"] = len(session.touched_nets)
    stats["predicted"] = session.timer.summary()
    stats["ledger"] = {"accepted": session.ledger.accepted, "refused": session.ledger.refused,
                       "below_floor": len(session.ledger.violations())}
    stats["liberty_lookups"] = session.timer.cache.lookups
    stats["seconds"] = round(time.monotonic() - started, 2)
    log(f"leakage {stats['leakage_before_pw'] / 1e6:.4f} -> {stats['leakage_after_pw'] / 1e6:.4f} uW, "
        f"{stats['edits']}, {stats['seconds']} s")
    log(f"engine time: relaxation {stats['relax_seconds']} s, recovery {stats['recovery']['seconds']} s, "
        f"buffers {stats['buffers']['seconds']} s, sweep {stats['sweep']['seconds']} s, "
        f"{settings.workers} worker{'s' if settings.workers > 1 else ''}")
    return OptimizeResult(edits=edits, reasons=reasons, stats=stats, session=session)


def resync(session, config, pool):
    """Rebase the engine on OpenSTA's timing of the recovered choices and recover again.

    The recovery's reverts speed up paths that were the worst at the last
    timer update. Where a side path from another launching register takes
    over, its slack comes from gaps measured against paths with a different
    clock reconvergence credit, so the engine can see slack that OpenSTA does
    not. The removals and the sweep would spend it, so the engine takes
    OpenSTA's slack of the recovered choices first.
    """
    from .relax import timer_update
    applied = timer_update(session, config, pool, None, 0, label="recovery")
    below = len(session.ledger.violations())
    reverted, stuck = recover(session)
    pool.revert(applied)
    return {"below_floor": below, "reverted": reverted, "unrecovered": stuck}


def collect_reasons(session):
    timer = session.timer
    return session.book.rows(session.design.inst_names, session.start_masters, timer.masters,
                             timer.removed, session.candidates, session.leakage)
