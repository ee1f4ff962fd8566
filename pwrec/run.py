# One recovery pass

import dataclasses
import hashlib
import json
import shutil
import subprocess
import threading
import time
from pathlib import Path

from pwrec import __version__
from pwrec import changes as changes_module
from pwrec.changes import ChangeList, Edit, compose, read_changes, sha256_file, write_changes
from pwrec.cli import InputError
from pwrec.config import ConfigError, check_files

TCL_DIR = Path(__file__).resolve().parent / "tcl"
CORNER_TOKEN = {"slow": "_SS_", "typical": "_TT_", "fast": "_FF_"}


def progress(message):
    print(f"pwrec: {message}", flush=True)


class Clock:
    def __init__(self):
        self.steps = {}
        self.started = time.monotonic()

    def step(self, name):
        clock = self

        class Step:
            def __enter__(self):
                self.begin = time.monotonic()
                progress(f"step {name}")

            def __exit__(self, *exc):
                clock.steps[name] = round(clock.steps.get(name, 0.0) + time.monotonic() - self.begin, 1)
                return False

        return Step()

    def total(self):
        return round(time.monotonic() - self.started, 1)


# Input checks

def _library(config, cache_dir=None, macros=()):
    """The configured libraries, with macros (masters that the LEF class makes macros) marked."""
    from pwrec.library import CellLibrary
    corners = {corner.role: [str(path) for path in corner.liberty] for corner in config.corners}
    macro_files = sorted({str(path) for corner in config.corners for path in corner.macro_liberty})
    library = CellLibrary.load(corners, macro_files, config.dont_use, cache_dir=cache_dir)
    library.mark_macros(macros)
    return library


def _database_facts(config, database=None):
    """Masters, routing state and dont-touch count of a database, read in OpenROAD."""
    database = Path(database or config.database)
    script = TCL_DIR / "check.tcl"
    import tempfile
    with tempfile.TemporaryDirectory(prefix="pwrec_check_") as scratch:
        facts_path = Path(scratch) / "facts.json"
        try:
            completed = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                       env={**_environment(), "PWREC_DATABASE": str(database),
                                            "PWREC_FACTS": str(facts_path)},
                                       capture_output=True, text=True, timeout=900, cwd=scratch)
        except subprocess.TimeoutExpired:
            raise InputError(f"{database}: reading the database timed out") from None
        facts = json.loads(facts_path.read_text()) if facts_path.is_file() else None
    if completed.returncode != 0 or facts is None:
        tail = "\n".join((completed.stdout + completed.stderr).splitlines()[-10:])
        raise InputError(f"{database}: cannot be read by OpenROAD:\n{tail}")
    return facts


def _environment():
    import os
    return dict(os.environ)


def check(config, changes_path=None):
    """Validate every input; raise InputError or ConfigError on the first bad one."""
    try:
        check_files(config)
    except ConfigError as error:
        raise InputError(str(error)) from None

    # libraries of the right corner
    for corner in config.corners:
        token = CORNER_TOKEN[corner.role]
        for path in corner.liberty:
            if token not in path.name:
                raise InputError(f"corner {corner.role}: {path.name} is not a {token.strip('_')} library")
    from pwrec.library import LibraryError, is_macro_class, macro_masters
    from pwrec.liberty import LibertyError
    try:
        library = _library(config)
    except (LibraryError, LibertyError) as error:
        raise InputError(str(error)) from None

    # database: every master known, LEF and Liberty agreeing on macros
    facts = _database_facts(config)
    lef_masters = facts["lef_masters"]
    for master in facts["masters"]:
        if master in facts["physical_only"] or master in library.cells:
            continue
        kind = "macro" if is_macro_class(lef_masters[master]["class"]) else "master"
        raise InputError(f"{config.database}: {kind} {master} has no Liberty cell "
                         f"at corner {config.corners[0].role}")
    try:
        facts["macros"] = sorted(macro_masters(library, lef_masters, facts["row_heights"]))
    except LibraryError as error:
        raise InputError(f"{config.database}: {error}") from None

    # database: routed
    if facts["routed_nets"] == 0:
        raise InputError(f"{config.database}: the database has no routed nets")
    if facts["signal_nets"] and facts["routed_nets"] < 0.9 * facts["signal_nets"]:
        raise InputError(f"{config.database}: only {facts['routed_nets']} of {facts['signal_nets']} "
                         "signal nets are routed")

    # change list against this start database
    if changes_path is not None:
        changes = read_changes(changes_path, expected_sha256=sha256_file(config.database))
        instances = facts.get("instances")
        dont_touch = set(facts.get("dont_touch", []))
        for number, edit in enumerate(changes.edits, start=1):
            if instances is not None and edit.inst not in instances:
                raise InputError(f"{changes_path}: edit {number}: no instance {edit.inst} in the database")
            if edit.inst in dont_touch:
                raise InputError(f"{changes_path}: edit {number}: {edit.inst} is dont-touch")

        # every edit as a replay checks it: masters, clock network, SDC dont-touch, ports
        from pwrec.replay import ReplayError, ReplayRefused, replay
        import tempfile
        with tempfile.TemporaryDirectory(prefix="pwrec_check_") as scratch:
            try:
                replay(changes_path, config.database, Path(scratch) / "out", config, check_only=True)
            except ReplayRefused as error:
                raise InputError(str(error)) from None
            except ReplayError as error:
                raise InputError(f"{changes_path}: {error}") from None

    # hand the parsed library on, so that a pass reads the Liberty files once
    facts["library"] = library
    return facts


# Pass steps

def _write_changes(path, config, digest, edits):
    write_changes(path, ChangeList(digest, str(config.database), config.name, list(edits)))
    return path


def _judge(odb, spef, config, out_dir):
    from pwrec.judge import judge
    return judge(odb, spef, config, out_dir)


def _replay(changes_path, start, out_dir, config, force_route=False):
    from pwrec.replay import replay
    return replay(changes_path, start, out_dir, config, force_route=force_route)


def _compare(base_dir, result_dir, route_reference, dont_touch=()):
    from pwrec.compare import compare
    return compare(base_dir, result_dir, route_reference=route_reference, dont_touch=dont_touch)


def _baseline(config, work, clock):
    """Judge the start database once on fresh extraction; reused while its content is unchanged."""
    digest = sha256_file(config.database)
    base = work / "base"
    stamp = base / "start.sha256"

    # the judgement depends on the constraints, libraries and judge scripts as much as on the layout
    key = hashlib.sha256(digest.encode())
    for mode in config.modes:
        key.update(repr(sorted(mode.vars.items())).encode())
        for path in mode.sdc:
            key.update(Path(path).read_bytes())
    for corner in config.corners:
        key.update(repr([str(path) for path in corner.liberty + corner.macro_liberty]).encode())
    for path in (TCL_DIR / "extract.tcl", TCL_DIR / "judge.tcl", Path(__file__).resolve().parent / "judge.py"):
        key.update(path.read_bytes())
    key = key.hexdigest()
    if stamp.is_file() and stamp.read_text().strip() == key and (base / "judge" / "judge.json").is_file() \
            and any((base / "judge").glob("electrical_*.tsv")):
        progress(f"baseline judgement is current ({digest[:12]})")
        return base / "judge", digest
    if base.exists():
        shutil.rmtree(base)
    base.mkdir(parents=True)
    with clock.step("baseline judgement"):
        from pwrec.timer import extract_spef
        spef = extract_spef(config, base / "start.spef", base / "logs")
        _judge(config.database, spef, config, base / "judge")
    stamp.write_text(key + "\n")
    return base / "judge", digest


def optimize_step(config, work, clock, macros=(), library=None):
    """Extract, export, optimize; write the change lists and reasons.

    library is the one that the input check parsed, or None to load it here.
    """
    from pwrec.design import Design
    from pwrec.engine import optimize
    from pwrec.relax import write_iterations
    from pwrec.reasons import write_reasons
    from pwrec.spef import read_spef
    from pwrec.timer import TimerPool, extract_spef

    digest = sha256_file(config.database)
    with clock.step("extraction"):
        spef_path = extract_spef(config, work / "start.spef", work / "logs")
    with clock.step("library"):
        if library is None:
            library = _library(config, cache_dir=work / "cache", macros=macros)
        else:
            library.mark_macros(macros)

    rebuilt_net = (config.optimize.rebuilt_net_late, config.optimize.rebuilt_net_early)
    with TimerPool(config, spef_path, work / "timers", rebuilt_net=rebuilt_net) as pool:
        with clock.step("export"):
            pool.export(work / "export")
            design = Design.load(work / "export", pool.scenarios)
        with clock.step("optimize"):
            spef = read_spef(spef_path)
            result = optimize(config, design, library, spef, pool)
        write_iterations(work / "relax" / "iterations.tsv", result.stats["relax"].get("history", []))
        neighbours = _removal_neighbours(design, result.edits)
        result.stats["removal_neighbours"] = neighbours
        cone = _cone_function(result.session)
        registers = {design.inst_names[inst] for inst in range(len(design.inst_names))
                     if result.session.timer.is_sequential[inst]}
        causes = {}
        with clock.step("timer check"):
            start_base = pool.endpoints()
            start_electrical = pool.violators()
            reverted = timer_check(config, pool, result.edits, work / "timer_check", neighbours=neighbours,
                                   cone=cone, keep=True, base=start_base, registers=registers)
            edits = [edit for edit in result.edits if edit not in reverted]
            result.stats["timer_check_reverted"] = len(reverted)
            causes.update((edit, ("timing", "-")) for edit in reverted)

        # slew, capacitance and fanout in OpenSTA, before and after the sweep
        nets = StartNets(work / "export")
        with clock.step("electrical check"):
            dropped = electrical_check(config, pool, edits, work / "electrical_check", start_electrical, nets,
                                       causes=causes)
            edits = [edit for edit in edits if edit not in dropped]
            result.stats["electrical_check_reverted"] = len(dropped)
        with clock.step("timer sweep"):
            edits = timer_sweep(config, pool, result.session, edits, work / "timer_sweep", start_base, cone=cone)
            result.stats["timer_sweep_edits"] = len(edits)
        with clock.step("electrical check"):
            dropped = electrical_check(config, pool, edits, work / "electrical_check_sweep", start_electrical,
                                       nets, causes=causes)
            edits = [edit for edit in edits if edit not in dropped]
            result.stats["electrical_check_sweep_reverted"] = len(dropped)
            result.edits = edits

        # the Vt-only list stands on its own, so it gets its own check from the start
        if edits:
            everything = work / "timer_sweep" / "all.txt"
            write_changes(everything, ChangeList(digest, str(config.database), config.name, edits))
            pool.revert(everything)
        vt_edits = [edit for edit in edits if edit.kind == "vt"]
        with clock.step("timer check vt-only"):
            vt_reverted = timer_check(config, pool, vt_edits, work / "timer_check_vt", cone=cone, base=start_base,
                                      registers=registers)
            vt_edits = [edit for edit in vt_edits if edit not in vt_reverted]
            result.stats["timer_check_vt_reverted"] = len(vt_reverted)
        if vt_edits:
            with clock.step("electrical check vt-only"):
                applied = work / "electrical_check_vt" / "applied.txt"
                applied.parent.mkdir(parents=True, exist_ok=True)
                write_changes(applied, ChangeList(digest, str(config.database), config.name, vt_edits))
                pool.apply(applied)
                dropped = electrical_check(config, pool, vt_edits, work / "electrical_check_vt", start_electrical,
                                           nets)
                vt_edits = [edit for edit in vt_edits if edit not in dropped]
                result.stats["electrical_check_vt_reverted"] = len(dropped)

    # add forced edits unchecked, a test aid that makes a result fail after the route
    forced = {edit.inst: edit for edit in config.optimize.forced_edits}
    if forced:
        result.edits = sorted([edit for edit in result.edits if edit.inst not in forced] + list(forced.values()),
                              key=lambda edit: edit.kind == "remove")
        neighbours.update(_removal_neighbours(design, forced.values()))
        result.stats["forced_edits"] = [edit.line() for edit in forced.values()]
        progress(f"forced edits added after the check: {', '.join(sorted(forced))}")

    changes_path = _write_changes(work / "changes.txt", config, digest, result.edits)
    vt_path = _write_changes(work / "changes_vt.txt", config, digest, vt_edits)
    result.reasons = reverted_reasons(result.reasons, causes, result.edits)
    write_reasons(work / "reasons.tsv", result.reasons)
    counts = {kind: sum(edit.kind == kind for edit in result.edits) for kind in ("vt", "size", "remove")}
    progress(f"change list: {counts['vt']} vt, {counts['size']} size, {counts['remove']} remove")
    return changes_path, vt_path, result, counts


def run_optimize(config):
    facts = check(config)
    work = config.work
    work.mkdir(parents=True, exist_ok=True)
    clock = Clock()
    _, _, result, counts = optimize_step(config, work, clock, macros=facts.get("macros", ()),
                                         library=facts.get("library"))
    # a pass's own record in the same folder is left alone
    _record(work, {"command": "optimize", "edits": counts, "steps": clock.steps,
                   "wall_seconds": clock.total(), "stats": _plain({key: value for key, value in result.stats.items() if key != "removal_neighbours"})},
            name="optimize.json")
    return result


def _plain(value):
    try:
        json.dumps(value)
        return value
    except TypeError:
        return json.loads(json.dumps(value, default=str))


def _record(work, figures, name="pass.json"):
    with open(work / name, "w", encoding="utf-8") as stream:
        json.dump(figures, stream, indent=2)
        stream.write("\n")


# Back-out and closure in the timers

CHECK_TOLERANCE_PS = 1.0


def _floors(config, scenario, base):
    """Setup and hold floors of one endpoint in the timer check.

    The floor is the guard band, or the endpoint's own start slack where that
    is lower, less a tolerance for the engine's own error; it never lets a
    passing endpoint fail or a failing one get worse.
    """
    role = "fast" if scenario.endswith("_fast") else "slow"
    guard = config.guard_band_ps[role]

    def floor(start):
        if start is None:
            return None
        return max(min(guard, start) - CHECK_TOLERANCE_PS, min(0.0, start))

    setup, hold = base
    return floor(setup), floor(hold)


def _below_floor(config, base, now):
    """(shortfall, scenario, pin, check) of every endpoint below its floor, worst first."""
    failing = []
    for scenario, pins in now.items():
        for pin, (setup, hold) in pins.items():
            if pin not in base[scenario]:
                continue
            floor_setup, floor_hold = _floors(config, scenario, base[scenario][pin])
            if setup is not None and floor_setup is not None and setup < floor_setup - 1e-3:
                failing.append((floor_setup - setup, scenario, pin, "setup"))
            if hold is not None and floor_hold is not None and hold < floor_hold - 1e-3:
                failing.append((floor_hold - hold, scenario, pin, "hold"))
    failing.sort(reverse=True)
    return failing


def _removal_neighbours(design, edits):
    """For each removed buffer, the instances that drive it or that it drove.

    A removed buffer is gone from the timers' netlist, so it never shows on a
    path; a failing path that passes through one of these neighbours names
    the removal instead.
    """
    neighbours = {}
    for edit in edits:
        if edit.kind != "remove":
            continue
        inst = design.inst_of(edit.inst)
        found = set()
        for net in design.inst_nets(inst):
            driver = design.net_driver[net]
            pins = list(design.net_sinks[net]) + ([driver] if driver >= 0 else [])
            for pin in pins:
                owner = design.pin_inst[pin]
                if owner >= 0 and owner != inst:
                    found.add(design.inst_names[owner])
        neighbours[edit.inst] = found
    return neighbours


def _suspects(by_inst, cells, side, neighbours, reverted):
    """Edits to try reverting for one failing path, most disruptive kind first."""
    on_path = set(cells) | set(side)
    ranked = [by_inst[name] for name in cells + side if name in by_inst and by_inst[name] not in reverted]
    for name, around in neighbours.items():
        if name in by_inst and by_inst[name] not in reverted and by_inst[name] not in ranked and around & on_path:
            ranked.append(by_inst[name])
    ranked.sort(key=lambda edit: {"remove": 0, "size": 1, "vt": 2}[edit.kind])
    return ranked


def _cone_function(session):
    """Names of the instances in an endpoint's fan-in cone and on its nets' other loads."""
    timer, design = session.timer, session.design

    def cone(pin_name):
        pin = design.pin_index.get(pin_name)
        if pin is None:
            return set()
        found = set(timer.fanin_cone(pin))
        for inst in list(found):
            for inst_pin in design.inst_pins[inst]:
                net = timer.pin_net[inst_pin]
                if net >= 0 and timer.pin_is_output[inst_pin]:
                    found.update(timer.pin_inst[sink] for sink in timer.net_sinks[net] if timer.pin_inst[sink] >= 0)
        return {design.inst_names[inst] for inst in found}

    return cone


def timer_check(config, pool, edits, work, rounds=6, neighbours=None, cone=None, keep=False, base=None,
                registers=()):
    """Apply the edits in the timers on the start extraction and back out what breaks a floor.

    The engine's delta timer approximates wire and slew effects; OpenSTA in
    the scenario processes does not. Each round reverts, in one batch, the
    edits that could explain every endpoint still below its floor and whose
    revert moves its check the right way: first the Vt edits on its worst
    path, then also its nets' other loads and the removed buffers next to
    the path, from the third round on its whole fan-in cone, and from the
    fourth resizes and removals. The timers are left at the start design.
    """
    if not edits:
        return []
    work.mkdir(parents=True, exist_ok=True)
    database = Path(pool.config.database)
    digest = sha256_file(database)
    if base is None:
        base = pool.endpoints()
    applied = work / "applied.txt"
    write_changes(applied, ChangeList(digest, str(database), config.name, list(edits)))
    pool.apply(applied)
    by_inst = {edit.inst: edit for edit in edits}
    reverted = []
    speed = {"R": 0, "L": 1, "SL": 2}

    def slows(edit):
        start, _, start_flavor = edit.from_master.rpartition("_")
        end, _, end_flavor = edit.to_master.rpartition("_")
        return speed.get(end_flavor, 0) < speed.get(start_flavor, 0) or (start != end and edit.kind == "size")

    def helps(edit, check_kind, round_number):
        # A revert must move the failing check the right way. Taking back a
        # removal or a downsizing also moves the loads that later edits were
        # chosen against, so those wait for the fourth round on setup.
        if check_kind == "hold":
            return edit.kind != "vt" or not slows(edit)
        if edit.kind == "vt":
            return slows(edit)
        return round_number >= 4

    failing = _below_floor(config, base, pool.endpoints())
    for round_number in range(1, rounds + 1):
        progress(f"timer check round {round_number}: {len(failing)} endpoints below their floor")
        if not failing:
            break
        batch = []
        chosen = set()
        for shortfall, scenario, pin, check_kind in failing:
            cells, side = _path_cells(pool, scenario, pin, check_kind)
            if round_number == 1:
                names, around = cells, {}
            else:
                names, around = cells + side, neighbours or {}
            ranked = _suspects(by_inst, names, [], around, reverted)
            if round_number >= 3 and cone is not None:
                wider = sorted(cone(pin) - set(names))
                ranked += [edit for edit in _suspects(by_inst, wider, [], around, reverted) if edit not in ranked]
            ranked = [edit for edit in ranked if helps(edit, check_kind, round_number)
                      and (edit.inst not in registers or round_number >= 5)]
            for edit in ranked:
                if edit.inst not in chosen:
                    chosen.add(edit.inst)
                    batch.append(edit)
        # a register's Vt moves the clock tree's arrivals, which no data path shows
        if round_number >= 5:
            for edit in edits:
                if edit.inst in registers and edit not in reverted and edit.inst not in chosen:
                    chosen.add(edit.inst)
                    batch.append(edit)
        if not batch and round_number < 3:
            # nothing on the paths or their side loads, so widen to the cones next round
            progress(f"timer check: no revert on the paths of {len(failing)} endpoints helps, widening next round")
            continue
        if not batch:
            progress(f"timer check: nothing left to revert for {len(failing)} endpoints")
            break
        batch.sort(key=lambda edit: edit.kind == "remove")
        progress(f"timer check round {round_number}: reverting {len(batch)} edits")
        revert = work / f"revert_{round_number}.txt"
        write_changes(revert, ChangeList(digest, str(database), config.name, batch))
        pool.revert(revert)

        # Put a batch back if it left the endpoints further below their
        # floors, since later edits were chosen against the ones it takes out.
        after = _below_floor(config, base, pool.endpoints())
        before_total, after_total = sum(item[0] for item in failing), sum(item[0] for item in after)
        if after_total > before_total + 1e-3:
            progress(f"timer check round {round_number}: the reverts took the shortfall from "
                     f"{before_total:.2f} to {after_total:.2f} ps, so they are put back")
            pool.apply(revert)
            continue
        reverted += batch
        failing = after
    if failing:
        progress(f"timer check: {len(failing)} endpoints left below their floor")

    # leave the timers at the start design unless asked to keep the edits
    remaining = [edit for edit in edits if edit not in reverted]
    if remaining and not keep:
        left = work / "remaining.txt"
        write_changes(left, ChangeList(digest, str(database), config.name, remaining))
        pool.revert(left)
    progress(f"timer check reverted {len(reverted)} of {len(edits)} edits")
    return reverted


def _read_slacks(folder):
    """Worst setup and hold slack of every pin in one scenario's pins.tsv."""
    setup, hold = {}, {}
    with open(Path(folder) / "pins.tsv", encoding="utf-8") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        column = {name: index for index, name in enumerate(header)}
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            values = [fields[column[name]] for name in ("arr_max", "req_max", "arr_min", "req_min")]
            if "-" in values:
                continue
            arr_max, req_max, arr_min, req_min = map(float, values)
            setup[fields[column["pin"]]] = req_max - arr_max
            hold[fields[column["pin"]]] = arr_min - req_min
    return setup, hold


def timer_sweep(config, pool, session, edits, work, base, rounds=3, cone=None):
    """Raise the Vt of cells whose slack covers the step, in batches that OpenSTA checks.

    Starts from the checked edits already applied in the timers. Each round
    exports the slack of every candidate's pins, takes one Vt step up (SL to
    L, L to R, same size) on every cell whose worst setup slack at its pins,
    over the slow scenarios, covers the step's own delay increase with the
    round's margin, checks the batch like the engine's list, and keeps what
    holds. The margin halves each round. Returns the edits now applied.
    """
    design, timer, lib = session.design, session.timer, session.lib
    database = Path(pool.config.database)
    digest = sha256_file(database)
    current = {edit.inst: edit for edit in edits}
    guard = config.guard_band_ps["slow"]
    slow = [name for name in pool.scenarios if name.endswith("_slow")]
    margin = 4.0
    work.mkdir(parents=True, exist_ok=True)
    for round_number in range(1, rounds + 1):
        # candidates one Vt step up from where they stand now
        steps = {}
        for inst in session.movable:
            # a register's Vt moves its clock pin load, and with it the tree's arrivals elsewhere
            if timer.is_sequential[inst]:
                continue
            name = design.inst_names[inst]
            edit = current.get(name)
            if edit is not None and edit.kind == "remove":
                continue
            master = edit.to_master if edit is not None else design.masters[inst]
            target = _vt_neighbour(master, lib, lower=False)
            if target is None or target not in session.candidates.get(inst, ()) or config.is_dont_use(target):
                continue
            steps[inst] = (master, target)
        if not steps:
            break
        pins = [design.pin_names[pin] for inst in steps for pin in design.inst_pins[inst]]
        folders = pool.export_pins(pins, work / f"slack_{round_number}")
        slack = {}
        for name in slow:
            setup, _ = _read_slacks(folders[name])
            for pin, value in setup.items():
                slack[pin] = min(slack.get(pin, value), value)

        # the step's own cost at the slow corner
        batch = []
        k = timer.scenarios.index(slow[0]) if slow[0] in timer.scenarios else 0
        for inst, (master, target) in steps.items():
            worst = min((slack.get(design.pin_names[pin], -1e9) for pin in design.inst_pins[inst]),
                        default=-1e9)
            try:
                cost = max(late for late, _, _ in timer.arc_values(
                    k, inst, target, timer.S[k].__getitem__,
                    lambda pin: timer.L[k][timer.pin_net[pin]] if timer.pin_net[pin] >= 0 else 0.0)) - \
                    max(late for late, _, _ in timer.arc_values(
                        k, inst, master, timer.S[k].__getitem__,
                        lambda pin: timer.L[k][timer.pin_net[pin]] if timer.pin_net[pin] >= 0 else 0.0))
            except (KeyError, LookupError, ValueError):
                continue
            if worst >= guard + margin + 1.05 * max(cost, 0.0) * 2.0:
                batch.append(Edit("vt", design.inst_names[inst], master, target))
        progress(f"timer sweep round {round_number}: {len(batch)} of {len(steps)} cells take a Vt step "
                 f"(margin {margin:.1f} ps)")
        if not batch:
            margin /= 2
            continue
        step_path = work / f"step_{round_number}.txt"
        write_changes(step_path, ChangeList(digest, str(database), config.name, batch))

        # an endpoint already below its floor only has to get no worse
        before_round = pool.endpoints()
        round_base = {scenario: dict(pins) for scenario, pins in base.items()}
        for _, scenario, pin, _ in _below_floor(config, base, before_round):
            setup, hold = round_base[scenario][pin]
            now_setup, now_hold = before_round[scenario][pin]
            round_base[scenario][pin] = (min(setup, now_setup) if None not in (setup, now_setup) else setup,
                                         min(hold, now_hold) if None not in (hold, now_hold) else hold)
        reverted = timer_check(config, pool, batch, work / f"check_{round_number}", rounds=6,
                               cone=cone, keep=True, base=round_base)

        # a batch that leaves any endpoint below its floor is dropped whole
        left = _below_floor(config, round_base, pool.endpoints())
        if left:
            kept = [edit for edit in batch if edit not in reverted]
            if kept:
                undo = work / f"undo_{round_number}.txt"
                write_changes(undo, ChangeList(digest, str(database), config.name, kept))
                pool.revert(undo)
            reverted = list(batch)
            still = _below_floor(config, round_base, pool.endpoints())
            progress(f"timer sweep round {round_number}: batch dropped, {len(left)} endpoints were below "
                     f"their floor, {len(still)} after the drop")
            if still:
                break
        for edit in batch:
            if edit in reverted:
                continue
            before = current.get(edit.inst)
            start = before.from_master if before is not None else edit.from_master
            kind = "vt" if before is None or before.kind == "vt" else before.kind
            current[edit.inst] = Edit(kind, edit.inst, start, edit.to_master)
        margin /= 2
    # a cell stepped back to its start master carries no edit
    merged = [edit for edit in current.values() if edit.kind == "remove" or edit.to_master != edit.from_master]
    return sorted(merged, key=lambda edit: edit.kind == "remove")


def _judged_failures(config, base_dir, result_dir):
    """(scenario, pin, check) of every judged endpoint that breaks a timing bar, worst first.

    Setup: an endpoint below zero that is worse than in the base, which
    covers a newly failing endpoint and any loss of WNS or TNS. Hold: any
    endpoint below zero. Scenarios are named as the timers name them.
    """
    depths = sorted(((depth, scenario, pin, check) for scenario, pin, check, depth
                     in _failure_depths(config, base_dir, result_dir)), reverse=True)
    return [(scenario, pin, check) for _, scenario, pin, check in depths]


def _lost_endpoints(base_dir, result_dir):
    """Endpoints of the base judgement that the result's judgement lacks, which count as failing."""
    lost = []
    for path in sorted(Path(base_dir).glob("endpoints_*.tsv")):
        result_path = Path(result_dir) / path.name
        present = _read_judged(result_path) if result_path.is_file() else {}
        lost += [(path.stem, pin) for pin in _read_judged(path) if pin not in present]
    return lost


def _failure_depths(config, base_dir, result_dir):
    """(scenario, pin, check, ps below the bar) of every endpoint that _judged_failures names."""
    roles = {corner.name: corner.role for corner in config.corners}
    depths = []
    for path in sorted(Path(result_dir).glob("endpoints_*.tsv")):
        mode, _, corner = path.stem.removeprefix("endpoints_").rpartition("_")
        scenario = f"{mode}_{roles.get(corner, corner)}"
        base = _read_judged(Path(base_dir) / path.name)
        for pin, (setup, hold) in _read_judged(path).items():
            before = base.get(pin, (None, None))
            if setup is not None and setup < 0 and (before[0] is None or setup < min(0.0, before[0]) - 1e-3):
                depths.append((scenario, pin, "setup", min(0.0, before[0] or 0.0) - setup))
            if hold is not None and hold < 0:
                depths.append((scenario, pin, "hold", -hold))
    return depths


def _judged_by_scenario(config, judge_dir):
    """{scenario: {pin: (setup, hold)}} of a judgement, with scenarios named as the timers name them."""
    roles = {corner.name: corner.role for corner in config.corners}
    tables = {}
    for path in Path(judge_dir).glob("endpoints_*.tsv"):
        mode, _, corner = path.stem.removeprefix("endpoints_").rpartition("_")
        tables[f"{mode}_{roles.get(corner, corner)}"] = _read_judged(path)
    return tables


def _backout_target(scenario, pin, check_kind, base, guard):
    """Slack that the back-out takes a failing endpoint back to."""
    if not guard:
        return 0.0
    role = "fast" if scenario.endswith("_fast") else "slow"
    start = base.get(scenario, {}).get(pin, (None, None))[0 if check_kind == "setup" else 1]
    margin = float(guard.get(role, {}).get("spread_ps", 0.0))
    return max(0.0, min(margin, start)) if start is not None else 0.0


def _read_judged(path):
    values = {}
    with open(path, encoding="utf-8") as stream:
        stream.readline()
        for line in stream:
            pin, setup, hold = line.rstrip("\n").split("\t")
            values[pin] = (None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    return values


def _failures(comparison, config=None):
    """Failing (scenario, pin, check) triples from a comparison, with scenarios named as the timers name them."""
    roles = {corner.name: corner.role for corner in config.corners} if config else {}
    failing = []
    for item in comparison.get("failing_endpoints", []):
        mode, _, corner = item["scenario"].rpartition("_")
        scenario = f"{mode}_{roles.get(corner, corner)}"
        failing.append((scenario, item["pin"], item["check"]))
    return failing


def _timer_config(config, database):
    return dataclasses.replace(config, database=Path(database))


def _one_edit(path, database, config, edit):
    write_changes(path, ChangeList(sha256_file(database), str(database), config.name, [edit]))
    return path


def _endpoint_slack(pool, scenario, pin, check_kind):
    reply = pool.command("slack", pin, names=[scenario])[scenario]
    return float(reply["setup" if check_kind == "setup" else "hold"])


def _path_cells(pool, scenario, pin, check_kind):
    reply = pool.command("path_cells", pin, check_kind, names=[scenario])[scenario]
    return list(reply.get("cells", [])), list(reply.get("side", []))


# Electrical failures and the nets behind them

class StartNets:
    """Driver and load instances of every net of the start design, read from an export.

    A removal joins the nets on both sides of its buffer, and the joined net
    keeps the input net's name, so a net named in a later report stands for
    its whole group.
    """

    def __init__(self, export_dir):
        folders = sorted(path for path in Path(export_dir).iterdir() if (path / "nets.tsv").is_file())
        if not folders:
            raise RuntimeError(f"{export_dir}: no scenario folder with nets.tsv")
        self.pins = {}
        self.drivers = {}
        self.inst_nets = {}
        self.input_nets = {}
        with open(folders[0] / "nets.tsv", encoding="utf-8") as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header[:3] != ["net", "driver", "sinks"]:
                raise RuntimeError(f"{folders[0] / 'nets.tsv'}: unexpected header {header}")
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                net, driver = fields[0], fields[1]
                sinks = fields[2].split(" ") if fields[2] else []
                self.pins[net] = ([driver] if driver != "-" else []) + sinks
                self.drivers[net] = _owner(driver) if driver != "-" else None
                for pin in self.pins[net]:
                    owner = _owner(pin)
                    if owner is not None:
                        self.inst_nets.setdefault(owner, set()).add(net)
                for pin in sinks:
                    owner = _owner(pin)
                    if owner is not None:
                        self.input_nets.setdefault(owner, set()).add(net)
        self.parent = {}

    def join(self, removed):
        """Group the nets that the removed buffers join."""
        self.parent = {}
        for inst in removed:
            nets = sorted(self.inst_nets.get(inst, ()))
            for net in nets[1:]:
                first, other = self.root(nets[0]), self.root(net)
                if first != other:
                    self.parent[other] = first
        self.members = {}
        for net in self.parent:
            self.members.setdefault(self.root(net), set()).add(net)
        return self

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def group(self, net):
        root = self.root(net)
        return {root} | self.members.get(root, set())

    def instances(self, net):
        """Every instance with a pin on the net or on a net joined with it, removed buffers included."""
        found = set()
        for member in self.group(net):
            for pin in self.pins.get(member, ()):
                owner = _owner(pin)
                if owner is not None:
                    found.add(owner)
        return found

    def fanin_nets(self, net):
        """Input nets of the drivers of a net's group."""
        found = set()
        for member in self.group(net):
            driver = self.drivers.get(member)
            if driver is not None:
                found.update(self.input_nets.get(driver, ()))
        return found - self.group(net)


def _owner(pin):
    inst, slash, _ = pin.rpartition("/")
    return inst if slash else None


def new_violators(base, now):
    """[(scenario, check, pin, net)] of the violators in now that base does not list."""
    found = []
    for scenario, pins in now.items():
        if scenario not in base:
            raise RuntimeError(f"no start electrical figures for scenario {scenario}")
        for (check, pin), (net, limit, value, slack) in sorted(pins.items(), key=lambda item: item[1][3]):
            if (check, pin) not in base[scenario]:
                found.append((scenario, check, pin, net))
    return found


def electrical_suspects(edits, failures, nets, reverted=(), depth=3):
    """Edits on the driver and loads of every net named by a new electrical failure.

    A net with no edit of its own is traced back through its driver's
    input nets, up to depth levels, because a slower input slew passes
    through the driver to its output.
    """
    by_inst = {edit.inst: edit for edit in edits}
    skip = set(reverted)
    chosen = []
    for _, _, _, net in dict.fromkeys(failures):
        if net == "-":
            continue
        frontier = {net}
        for _ in range(depth):
            found = [by_inst[inst] for member in sorted(frontier) for inst in sorted(nets.instances(member))
                     if inst in by_inst]
            if found:
                for edit in found:
                    if edit not in skip:
                        skip.add(edit)
                        chosen.append(edit)
                break
            frontier = set().union(*(nets.fanin_nets(member) for member in frontier)) if frontier else set()
    return chosen


def judged_violators(judge_dir, config):
    """{scenario: violators} of a judgement's electrical tables, scenarios named as the timers name them."""
    from pwrec.timer import read_violators
    roles = {corner.name: corner.role for corner in config.corners}
    found = {}
    for path in sorted(Path(judge_dir).glob("electrical_*.tsv")):
        mode, _, corner = path.stem.removeprefix("electrical_").rpartition("_")
        found[f"{mode}_{roles.get(corner, corner)}"] = read_violators(path)
    expected = {f"{mode.name}_{role}" for mode in config.modes for role in ("slow", "fast", "typical")}
    if set(found) != expected:
        raise RuntimeError(f"{judge_dir}: electrical tables for {sorted(found)}, expected {sorted(expected)}")
    return found


def electrical_check(config, pool, edits, work, base, nets, rounds=4, causes=None):
    """List slew, capacitance and fanout violators in the timers and back out what made new ones.

    The timers hold the edits. Each round reverts, in one batch, the edits
    on the driver and loads of every net with a violator that the start
    did not have. Returns the reverted edits, with the timers left at the
    remaining ones.
    """
    if not edits:
        return []
    work.mkdir(parents=True, exist_ok=True)
    database = Path(pool.config.database)
    digest = sha256_file(database)
    reverted = []
    for round_number in range(1, rounds + 1):
        failures = new_violators(base, pool.violators())
        progress(f"electrical check round {round_number}: {len(failures)} new violators")
        if not failures:
            break
        nets.join([edit.inst for edit in edits if edit.kind == "remove" and edit not in reverted])
        batch = electrical_suspects(edits, failures, nets, reverted)
        if not batch:
            progress(f"electrical check: nothing left to revert for {len(failures)} violators")
            break
        batch.sort(key=lambda edit: edit.kind == "remove")
        revert = work / f"revert_{round_number}.txt"
        write_changes(revert, ChangeList(digest, str(database), config.name, batch))
        pool.revert(revert)
        reverted += batch
        if causes is not None:
            first = {}
            for _, check_kind, _, net in failures:
                first.setdefault(net, check_kind)
            for edit in batch:
                near = [net for net in first if edit.inst in nets.instances(net)]
                causes[edit] = (first[near[0]], near[0]) if near else (failures[0][1], failures[0][3])
    progress(f"electrical check reverted {len(reverted)} of {len(edits)} edits")
    return reverted


def backout(config, edits, result_dir, comparison, work, clock, base_judge=None, neighbours=None,
            export_dir=None, guard=None):
    """Choose reverts one at a time in the timers, on the fresh extraction, until each failure passes.

    Swaps are reverted and re-timed in the timers. A removal cannot be
    undone there, because the replayed database no longer holds the
    buffer, so a removal on a failing path is reverted for the next round
    without a timer check. Each net with a slew, capacitance or fanout
    violator that the base does not have loses the edits on its driver and
    loads, removed buffers included, also without a timer check.

    With a measured guard band ({role: ps}), a failing endpoint is taken
    back to that much slack, or to its start slack where that is lower, so
    that the next route's spread does not fail it again.
    """
    from pwrec.timer import TimerPool

    failing = (_judged_failures(config, base_judge, result_dir / "judge") if base_judge
               else _failures(comparison, config))
    if base_judge:
        electrical = new_violators(judged_violators(base_judge, config),
                                   judged_violators(result_dir / "judge", config))
    elif any(not row["met"] and "violations" in row["bar"] and "hold" not in row["bar"]
             for row in comparison.get("bars", [])):
        raise RuntimeError("an electrical bar failed, and the back-out needs the judged base to find its pins")
    else:
        electrical = []
    if not failing and not electrical:
        return []
    by_inst = {edit.inst: edit for edit in edits}
    reverted = []
    work.mkdir(parents=True, exist_ok=True)
    with clock.step("back-out"):
        if failing:
            with TimerPool(_timer_config(config, result_dir / "result.odb"), result_dir / "result.spef",
                           work / "timers") as pool:
                base = _judged_by_scenario(config, base_judge) if base_judge else {}
                for scenario, pin, check_kind in failing:
                    target = _backout_target(scenario, pin, check_kind, base, guard)
                    if _endpoint_slack(pool, scenario, pin, check_kind) >= target:
                        continue
                    cells, side = _path_cells(pool, scenario, pin, check_kind)
                    for edit in _suspects(by_inst, cells, side, neighbours or {}, reverted):
                        reverted.append(edit)
                        if edit.kind != "remove":
                            one = _one_edit(work / f"revert_{len(reverted)}.txt", result_dir / "result.odb",
                                            config, edit)
                            pool.revert(one)
                        progress(f"back-out: reverted {edit.kind} {edit.inst} for {pin} ({scenario} {check_kind})")
                        if edit.kind != "remove" and _endpoint_slack(pool, scenario, pin, check_kind) >= target:
                            break

        # edits on the nets of new electrical violators
        if electrical:
            nets = StartNets(export_dir or config.work / "export")
            nets.join([edit.inst for edit in edits if edit.kind == "remove"])
            names = sorted({net for _, _, _, net in electrical})
            progress(f"back-out: {len(electrical)} new electrical violators on {len(names)} nets")
            for edit in electrical_suspects(edits, electrical, nets, reverted):
                reverted.append(edit)
                progress(f"back-out: reverted {edit.kind} {edit.inst} for a new electrical violator")
            _write_electrical(work / "electrical.tsv", electrical)
    progress(f"back-out reverted {len(reverted)} edits")
    return reverted


def reverted_reasons(rows, causes, kept):
    """The reason rows with one row for each edit that the OpenSTA checks reverted."""
    from pwrec.reasons import ReasonRow, move_label
    held = {edit.inst for edit in kept}
    dropped = {edit.inst: edit for edit in causes if edit.inst not in held}
    result = [row for row in rows if row.inst not in dropped]
    for inst, edit in sorted(dropped.items()):
        check, subject = causes[edit]
        result.append(ReasonRow(inst, edit.from_master, edit.from_master,
                                move_label(edit.from_master, edit.to_master), "reverted", check, subject))
    return result


def _write_electrical(path, failures):
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("scenario\tcheck\tpin\tnet\n")
        for row in failures:
            stream.write("\t".join(row) + "\n")


def _vt_neighbour(master, library, lower):
    """The same cell one Vt step lower (faster) or higher (slower), or None."""
    order = ["R", "L", "SL"]
    try:
        flavor = library.cell(master).flavor
    except KeyError:
        return None
    if flavor not in order:
        return None
    index = order.index(flavor) + (1 if lower else -1)
    if not 0 <= index < len(order):
        return None
    target = master[: -len(flavor)] + order[index]
    try:
        library.cell(target)
    except KeyError:
        return None
    return target


def _failing_state(pool):
    """{(scenario, pin, check): slack} of every endpoint below zero slack, over every timing scenario."""
    return pool.failing()


def _closure_accepts(before_slack, after_slack, state, now, epsilon=1e-3):
    """True when a closure swap helps its endpoint and hurts no other.

    The endpoint must gain, and every endpoint below zero after the swap,
    in either check and any scenario, must have been below zero before and
    may not have lost slack. A faster cell loads its driver more, so a swap
    that helps one path can slow a neighbour: the first closure of the
    release run took three endpoints from +0.19 ps to -0.39 ps that way.
    """
    if after_slack <= before_slack + epsilon:
        return False
    for key, slack in now.items():
        old = state.get(key)
        if old is None or slack < old - epsilon:
            return False
    return True


def _timer_failures(pool, base):
    """(scenario, pin, check) that the timers put below the timing bars, worst first.

    Setup: below zero and below the base's own slack where that is lower,
    as _failure_depths judges. Hold: below zero. base is {scenario: {pin:
    (setup, hold)}}.
    """
    rows = []
    for scenario, endpoints in pool.endpoints().items():
        start = base.get(scenario, {})
        for pin, (setup, hold) in endpoints.items():
            before = start.get(pin, (None, None))[0]
            floor = 0.0 if before is None else min(0.0, before)
            if setup is not None and setup < floor - 1e-3:
                rows.append((floor - setup, scenario, pin, "setup"))
            if hold is not None and hold < 0.0:
                rows.append((-hold, scenario, pin, "hold"))
    return [(scenario, pin, check) for _, scenario, pin, check in sorted(rows, reverse=True)]


def vt_closure(config, result_dir, comparison, work, clock, library, base_judge=None, frozen=(), sweeps=None):
    """Close what still fails with Vt changes alone, on edited and unedited cells of the failing paths.

    A Vt change keeps the footprint and pin shapes and moves no wire, so the
    timers on the current extraction predict sign-off for it. A setup
    failure takes a lower Vt on its path cells, a hold failure a higher one,
    until its endpoint reaches zero slack (or its start slack, where that is
    lower). A swap is kept only as _closure_accepts allows. After
    each sweep the timers name what still fails, and the next sweep starts
    from that, up to the configured number of sweeps or until a sweep makes
    no swap. Returns the swaps made and the path of the closed database, or
    ([], None).
    """
    from pwrec.timer import TimerPool

    sweeps = config.route.closure_sweeps if sweeps is None else sweeps
    failing = (_judged_failures(config, base_judge, result_dir / "judge") if base_judge
               else _failures(comparison, config))
    if not failing:
        return [], None
    database = result_dir / "result.odb"
    swaps = []
    work.mkdir(parents=True, exist_ok=True)
    base = {}
    if base_judge:
        roles = {corner.name: corner.role for corner in config.corners}
        for path in Path(base_judge).glob("endpoints_*.tsv"):
            mode, _, corner = path.stem.removeprefix("endpoints_").rpartition("_")
            base[f"{mode}_{roles.get(corner, corner)}"] = _read_judged(path)
    with clock.step("vt closure"):
        with TimerPool(_timer_config(config, database), result_dir / "result.spef", work / "timers") as pool:
            masters = {}
            state = _failing_state(pool)
            for sweep in range(1, sweeps + 1):
                made = 0
                for scenario, pin, check_kind in failing:
                    start = base.get(scenario, {}).get(pin, (None, None))[0 if check_kind == "setup" else 1]
                    if check_kind == "hold":
                        target_slack = 0.0
                    else:
                        target_slack = 0.0 if start is None else min(0.0, start)
                    cells, _ = _path_cells(pool, scenario, pin, check_kind)
                    for name in cells:
                        if name in frozen:
                            continue
                        before = _endpoint_slack(pool, scenario, pin, check_kind)
                        if before >= target_slack:
                            break
                        master = masters.get(name) or pool.command("master", name, names=[scenario])[scenario]["master"]
                        target = _vt_neighbour(master, library, lower=(check_kind == "setup"))
                        if target is None or config.is_dont_use(target):
                            continue
                        edit = Edit("vt", name, master, target)
                        one = _one_edit(work / f"vt_{len(swaps) + 1}.txt", database, config, edit)
                        pool.apply(one)
                        after = _endpoint_slack(pool, scenario, pin, check_kind)
                        now = _failing_state(pool)
                        if not _closure_accepts(before, after, state, now):
                            pool.revert(one)
                            continue
                        state = now
                        masters[name] = target
                        swaps.append(edit)
                        made += 1
                failing = _timer_failures(pool, base)
                progress(f"closure sweep {sweep}: {made} Vt changes, {len(failing)} endpoint checks still fail")
                if not failing or not made:
                    break
            if swaps:
                pool.command("write_db", str(work / "closed.odb"), names=["typical"])
    progress(f"in-place closure made {len(swaps)} Vt changes")
    return swaps, (work / "closed.odb" if swaps else None)


# Whole pass

class Beside:
    """Steps that run in threads beside the pass, each joined where its result is first needed."""

    def __init__(self):
        self.threads = []

    def start(self, name, function, *args):
        outcome = {}

        def target():
            try:
                outcome["value"] = function(*args)
            except BaseException as error:
                outcome["error"] = error

        thread = threading.Thread(target=target, name=name, daemon=True)
        thread.start()
        self.threads.append(thread)

        def join():
            thread.join()
            if "error" in outcome:
                raise outcome["error"]
            return outcome["value"]
        return join

    def close(self):
        # wait for every step, so that none leaves its OpenROAD processes behind a failed pass
        for thread in self.threads:
            thread.join()


def run_pass(config, log=None):
    facts = check(config)
    work = config.work
    work.mkdir(parents=True, exist_ok=True)
    if log is not None:
        log.open(work / "pass.log")
    beside = Beside()
    try:
        return _pass_steps(config, work, facts, beside)
    finally:
        beside.close()


def _pass_steps(config, work, facts, beside):
    clock = Clock()
    figures = {"command": "run", "version": __version__, "design": config.name, "start": str(config.database),
               "guard_band_ps": config.guard_band_ps,
               "touched_net_price_pw": config.optimize.touched_net_price_pw,
               "max_touched_nets": config.optimize.max_touched_nets,
               "overlap_judgements": config.overlap_judgements}

    # The start's judgement is first read after the optimization and the
    # Vt-only list's after the routed rounds, so with overlap_judgements
    # each runs in a thread beside the steps before that.
    if config.overlap_judgements:
        baseline = beside.start("baseline judgement", _baseline, config, work, clock)
        digest = sha256_file(config.database)
    else:
        base_judge, digest = _baseline(config, work, clock)
    route_reference = work / "null" / "route.json"
    figures["start_sha256"] = digest

    changes_path, vt_path, result, counts = optimize_step(config, work, clock, macros=facts.get("macros", ()),
                                                          library=facts.get("library"))
    if config.overlap_judgements:
        vt_only = beside.start("vt-only replay", _vt_only, config, work, clock, vt_path)
        base_judge, _ = baseline()
    figures["edits"] = counts
    figures["stats"] = _plain({key: value for key, value in result.stats.items()
                               if key != "removal_neighbours"})
    edits = list(result.edits)

    # what each result folder was built from: the back-out's reverts before its route, then in-place changes
    built = {}
    reverted_so_far = []

    # The empty change list goes through the same route, once per baseline.
    # A replay of it that is already under way is waited for only before the
    # first comparison, so that the first round is routed beside it.
    if route_reference.is_file() and json.loads(route_reference.read_text()).get("start_sha256") != digest:
        shutil.rmtree(work / "null")
    if not route_reference.is_file() and not (work / "null_tmp").is_dir():
        with clock.step("null replay"):
            _null_reference(config, work, digest)

    # routed rounds, with back-out between them
    delivered = comparison = None
    closed_early = False
    for round_number in range(1, config.route.max_rounds + 1):
        round_dir = work / f"round{round_number}"
        if round_dir.exists():
            shutil.rmtree(round_dir)
        with clock.step(f"replay round {round_number}"):
            _replay(changes_path, config.database, round_dir, config)
        built[round_dir.name] = (list(reverted_so_far), [])
        with clock.step(f"judge round {round_number}"):
            _judge(round_dir / "result.odb", round_dir / "result.spef", config, round_dir / "judge")
        if not route_reference.is_file():
            with clock.step("null replay"):
                _null_reference(config, work, digest)
        comparison = _compare(base_judge, round_dir / "judge", route_reference, config.dont_touch)
        _keep_comparison(comparison, round_dir)
        figures[f"round{round_number}"] = _bar_summary(comparison)
        figures[f"guard_band_round{round_number}"] = _measure_guard(config, base_judge, round_dir, edits, result)
        delivered = round_dir
        if comparison.get("met") or round_number == config.route.max_rounds:
            break

        # a shallow timing miss is closed in place before anything is reverted and routed again
        guard = figures[f"guard_band_round{round_number}"]
        if _shallow_timing_miss(config, base_judge, round_dir, comparison, guard):
            closed = _close_in_place(config, round_dir, comparison, work, clock, base_judge, route_reference,
                                     result, figures, f"closed_round{round_number}", built)
            if closed is not None and _failed_safety_bars(closed[1]) == 0:
                delivered, comparison = closed
                closed_early = True
                break
        reverted = backout(config, edits, round_dir, comparison, work / f"backout{round_number}", clock,
                           base_judge, result.stats.get("removal_neighbours"),
                           guard=figures[f"guard_band_round{round_number}"])
        figures[f"reverted_round{round_number}"] = len(reverted)
        if not reverted:
            break
        reverted_so_far += reverted
        edits = [edit for edit in edits if edit not in reverted]
        changes_path = _write_changes(work / f"changes_round{round_number + 1}.txt", config, digest, edits)

    # in-place Vt closure after the last route
    if not comparison.get("met") and not closed_early:
        closed = _close_in_place(config, delivered, comparison, work, clock, base_judge, route_reference, result,
                                 figures, "closed", built)
        if closed is not None and _failed_bars(closed[1]) <= _failed_bars(comparison):
            delivered, comparison = closed

    # Vt-only list on the start layout, which keeps every wire, judged every pass
    vt_dir = vt_only() if config.overlap_judgements else _vt_only(config, work, clock, vt_path)
    vt_comparison = _compare(base_judge, vt_dir / "judge", route_reference, config.dont_touch)
    _keep_comparison(vt_comparison, vt_dir)
    figures["vt_only"] = _bar_summary(vt_comparison)

    delivery = choose_delivery({delivered.name: (delivered, comparison), vt_dir.name: (vt_dir, vt_comparison)},
                               routed=delivered.name)
    figures["delivery"] = delivery
    delivered, comparison = (delivered, comparison) if delivery["delivered"] == delivered.name \
        else (vt_dir, vt_comparison)
    progress(f"delivery: {delivery['why']}")

    # one list from the start that rebuilds the delivered masters and removals
    sources = ([], []) if delivered == vt_dir else built[delivered.name]
    first = read_changes(vt_path).edits if delivered == vt_dir else result.edits
    figures["delivered_changes"] = write_delivered_changes(config, work, digest, first, *sources,
                                                           delivered / "result.odb", clock)

    shutil.copy(delivered / "result.odb", work / "result.odb")
    shutil.copy(delivered / "result.def", work / "result.def")
    figures["delivered"] = delivered.name
    figures["met"] = bool(comparison.get("met"))
    figures["steps"] = clock.steps
    figures["wall_seconds"] = clock.total()
    _record(work, figures)
    print(comparison["text"])
    progress(f"pass done in {figures['wall_seconds'] / 60:.1f} min, delivered {delivered.name}, "
             f"bars {'met' if figures['met'] else 'missed'}, list {DELIVERED_CHANGES}")
    return figures


def _vt_only(config, work, clock, vt_path):
    """Replay the Vt-only list on the start and judge it; return its folder."""
    vt_dir = work / "vt_only"
    if vt_dir.exists():
        shutil.rmtree(vt_dir)
    with clock.step("vt-only replay"):
        _replay(vt_path, config.database, vt_dir, config)
        _judge(vt_dir / "result.odb", vt_dir / "result.spef", config, vt_dir / "judge")
    return vt_dir


DELIVERED_CHANGES = "delivered_changes.txt"


def write_delivered_changes(config, work, digest, edits, reverted, closure, delivered_odb, clock):
    """Compose, write and check the delivered list; return its record for pass.json.

    The list is edits, the list of the first route, less what the back-out
    reverted before the delivered route, with the in-place changes after
    it. The start's instances with the list applied must carry the masters
    of the delivered database, and the instances that it lacks must be the
    list's removals, fill aside. A difference is a fault of the pass, which
    then stops before it delivers anything.
    """
    from pwrec.instances import apply_edits, differences, read_instances
    try:
        edits = compose(edits, reverted, closure)
        path = _write_changes(work / DELIVERED_CHANGES, config, digest, edits)
        with clock.step("delivered list check"):
            expected = apply_edits(read_instances(config.database), edits)
            lines, summary = differences(expected, read_instances(delivered_odb))
    except changes_module.ChangeListError as error:
        raise RuntimeError(f"the delivered list cannot be composed: {error}") from None
    if lines:
        shown = "\n".join(lines[:20])
        raise RuntimeError(f"{path} does not rebuild {delivered_odb}, instances that differ: {len(lines)}\n{shown}")
    counts = {kind: sum(edit.kind == kind for edit in edits) for kind in ("vt", "size", "remove")}
    progress(f"delivered list {path.name}: {counts['vt']} vt, {counts['size']} size, {counts['remove']} remove, "
             f"the delivered masters of {summary['instances'][1]} instances")
    return {"path": path.name, "edits": counts, "instances_matched": summary["instances"][1]}


def _shallow_timing_miss(config, base_judge, round_dir, comparison, guard):
    """True when only timing bars fail, each endpoint by no more than the measured guard band of its corner.

    Such a miss is the route's own spread on a path the engine left close to
    its floor, which a Vt step or two recovers without a new route. A deeper
    miss points at an edit that the engine misjudged, which the back-out
    reverts.
    """
    failed = [row for row in comparison.get("bars", []) if not row["met"] and not _is_leakage_bar(row)]
    if not failed or not all(row["bar"].startswith(TIMING_BARS) for row in failed):
        return False
    depths = _failure_depths(config, base_judge, round_dir / "judge")
    if not depths or _lost_endpoints(base_judge, round_dir / "judge"):
        return False
    for scenario, _, _, depth in depths:
        role = "fast" if scenario.endswith("_fast") else "slow"
        spread = (guard or {}).get(role, {}).get("spread_ps", config.guard_band_ps[role])
        if depth > float(spread):
            return False
    progress(f"{len(depths)} endpoint checks fail by {max(depth for *_, depth in depths):.2f} ps at most, "
             f"within the guard band, so they are closed in place first")
    return True


def _close_in_place(config, routed, comparison, work, clock, base_judge, route_reference, result, figures, name,
                    built):
    """Vt closure on a routed result, judged afresh; returns (folder, comparison) or None.

    built[name] records the routed round's reverts and the swaps, in order.
    """
    library = _library(config, cache_dir=work / "cache")
    session = result.session
    frozen = {session.design.inst_names[inst] for inst in set(session.book.policy) | set(session.ignored)}
    swaps, closed = vt_closure(config, routed, comparison, work / f"closure_{name}", clock, library, base_judge,
                               frozen)
    figures["closure_swaps" if name == "closed" else f"{name}_swaps"] = len(swaps)
    if closed is None:
        return None
    built[name] = (built[routed.name][0], list(swaps))
    closed_dir = work / name
    if closed_dir.exists():
        shutil.rmtree(closed_dir)
    closed_dir.mkdir()
    shutil.copy(closed, closed_dir / "result.odb")
    _write_def(closed_dir / "result.odb", closed_dir / "result.def")

    # a Vt change moves no wire, so the route figures carry over
    shutil.copy(routed / "route.json", closed_dir / "route.json")
    with clock.step(f"judge {name}"):
        from pwrec.timer import extract_spef
        extract_spef(_timer_config(config, closed_dir / "result.odb"), closed_dir / "result.spef",
                     closed_dir / "logs")
        _judge(closed_dir / "result.odb", closed_dir / "result.spef", config, closed_dir / "judge")
    closed_comparison = _compare(base_judge, closed_dir / "judge", route_reference, config.dont_touch)
    _keep_comparison(closed_comparison, closed_dir)
    figures[name] = _bar_summary(closed_comparison)
    return closed_dir, closed_comparison


DELIVERY_RULE = ("of the results that meet every bar but the leakage cut, the one with the lowest standard-cell "
                 "leakage at the typical corner, the routed result on a tie; with none, the one with fewer failed "
                 "bars, the routed result on a tie")


TIMING_BARS = ("setup WNS", "setup TNS", "no passing endpoint fails setup", "no hold violation")


def _is_leakage_bar(row):
    return row["bar"].startswith("standard-cell leakage")


def _failed_safety_bars(comparison):
    return sum(1 for row in comparison.get("bars", []) if not row["met"] and not _is_leakage_bar(row))


def choose_delivery(candidates, routed):
    """Pick the result to deliver from {name: (folder, comparison)}; return the record for pass.json.

    The leakage cut is the goal, not a safety bar: a result that holds every
    other bar is deliverable even where its cut falls short, and a result
    that breaks timing, hold, electrical, routing or area never is while a
    safe one exists.
    """
    table = {}
    for name, (folder, comparison) in candidates.items():
        judged = json.loads((Path(folder) / "judge" / "judge.json").read_text())
        leakage = judged["leakage"].get("stdcell_leakage_pw")
        if leakage is None:
            raise RuntimeError(f"{folder}: the judgement gives no standard-cell leakage")
        table[name] = {"met": bool(comparison.get("met")), "failed_bars": _failed_bars(comparison),
                       "failed_safety_bars": _failed_safety_bars(comparison),
                       "stdcell_leakage_pw": float(leakage)}
    safe = [name for name in table if table[name]["failed_safety_bars"] == 0]
    if safe:
        chosen = min(safe, key=lambda name: (table[name]["stdcell_leakage_pw"], name != routed))
        state = "meets every bar" if table[chosen]["met"] else "meets every bar but the leakage cut"
        why = f"{chosen} {state} with {table[chosen]['stdcell_leakage_pw'] / 1e6:.3f} uW"
        for name in table:
            if name == chosen:
                continue
            if table[name]["failed_safety_bars"]:
                other = f"misses {table[name]['failed_safety_bars']} safety bars"
            else:
                other = "meets every bar" if table[name]["met"] else "meets every bar but the leakage cut"
            why += f"; {name} {other} with {table[name]['stdcell_leakage_pw'] / 1e6:.3f} uW"
    else:
        chosen = min(table, key=lambda name: (table[name]["failed_bars"], name != routed))
        why = f"no result holds every safety bar; {chosen} misses the fewest bars ({table[chosen]['failed_bars']})"
    return {"rule": DELIVERY_RULE, "candidates": table, "delivered": chosen, "why": why}


def _null_reference(config, work, digest, wait_minutes=60):
    """Route the empty change list, or wait for a replay of it that is already under way."""
    route_reference = work / "null" / "route.json"
    if (work / "null_tmp").is_dir():
        progress("waiting for the empty change list's replay under way in null_tmp")
        deadline = time.monotonic() + wait_minutes * 60
        while not route_reference.is_file() and time.monotonic() < deadline:
            time.sleep(20)
        if route_reference.is_file():
            return
    null_path = _write_changes(work / "changes_null.txt", config, digest, [])
    _replay(null_path, config.database, work / "null", config, force_route=True)


def _write_def(odb, def_path):
    """Write the DEF of a database in a fresh OpenROAD process."""
    script = f"read_db {{{odb}}}\nwrite_def {{{def_path}}}\n"
    completed = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit"], input=script, text=True,
                               capture_output=True, timeout=1800)
    if completed.returncode != 0 or not Path(def_path).is_file():
        raise RuntimeError(f"writing {def_path} failed:\n{completed.stdout[-2000:]}{completed.stderr[-2000:]}")


def _failed_bars(comparison):
    return sum(1 for row in comparison.get("bars", []) if not row["met"])


def _bar_summary(comparison):
    return {"met": bool(comparison.get("met")),
            "bars": [{key: row[key] for key in ("bar", "scenario", "base", "result", "met", "note")}
                     for row in comparison.get("bars", [])]}


def _keep_comparison(comparison, folder):
    from pwrec.compare import write_tables
    write_tables(comparison, folder / "compare")
    (folder / "compare" / "report.txt").write_text(comparison["text"] + "\n")


def replay_only(changes_path, start, out, config_path):
    from pwrec import config as config_module
    config = config_module.load(config_path)
    return _replay(changes_path, start, out, config)


def _measure_guard(config, base_judge, round_dir, edits, result):
    """Record the reroute spread on untouched endpoints; it is the guard band of the next round."""
    from pwrec import guard
    session = result.session
    touched = guard.edited_endpoints(session.design, session.timer.is_sequential, {edit.inst for edit in edits})
    figures = guard.measure(config, base_judge, round_dir / "judge", touched)
    guard.write(round_dir / "guard_band.json", figures, f"{round_dir.name}: {len(edits)} edits")
    for role, values in figures.items():
        progress(f"guard band {role}: {values['spread_ps']} ps spread over {values['endpoints']} untouched "
                 f"endpoint checks (was {config.guard_band_ps[role]} ps)")
    return figures
