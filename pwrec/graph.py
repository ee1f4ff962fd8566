# Timing graph and delta timer

from __future__ import annotations

import heapq
import math
from dataclasses import dataclass, field

INF = math.inf


class TimingGraphError(ValueError):
    pass


@dataclass
class TimerSettings:
    derate_late: float = 1.05
    derate_early: float = 0.95
    epsilon_ps: float = 0.005
    slew_margin: float = 0.0
    default_slew_ps: float = 10.0
    # The router rebuilds a merged net from scratch. On the first full-size
    # route its sinks came out up to 1.32 times the slew predicted here, so
    # pins on merged nets are held a quarter below their limit.
    merged_slew_margin: float = 0.25


class DelayCache:
    """Memoized Liberty lookups keyed by master, corner, arc and operating point."""

    def __init__(self, lib):
        self.lib = lib
        self.memo = {}
        self.cap_memo = {}
        self.arc_memo = {}
        self.lookups = 0

    def delay(self, master, corner, from_pin, to_pin, slew, load, early):
        key = (master, corner, from_pin, to_pin, round(slew, 3), round(load, 5), early)
        value = self.memo.get(key)
        if value is None:
            self.lookups += 1
            value = self.lib.delay(master, corner, from_pin, to_pin, key[4], key[5], early=early)
            self.memo[key] = value
        return value

    def pin_cap(self, master, pin, corner):
        key = (master, pin, corner)
        value = self.cap_memo.get(key)
        if value is None:
            value = float(self.lib.pin_cap(master, pin, corner))
            self.cap_memo[key] = value
        return value

    def arcs(self, master):
        """(from pin, to pin) pairs that have a delay arc, found by probing the library."""
        arcs = self.arc_memo.get(master)
        if arcs is not None:
            return arcs
        listed = getattr(self.lib, "arcs", None)
        if callable(listed):
            arcs = [tuple(arc) for arc in listed(master)]
        else:
            cell = self.lib.cell(master)
            arcs = []
            for output in cell.outputs:
                for source in cell.inputs:
                    try:
                        value = self.lib.delay(master, "slow", source, output, 10.0, 1.0)
                    except (KeyError, LookupError, ValueError):
                        value = None
                    if value is not None:
                        arcs.append((source, output))
        self.arc_memo[master] = arcs
        return arcs


def _clean(values, fallback):
    return [fallback if v != v else float(v) for v in values.tolist()]


@dataclass
class Trial:
    """Uncommitted changes and the values they produce, layered over the timer's state."""

    swaps: dict = field(default_factory=dict)
    removals: list = field(default_factory=list)
    masters: dict = field(default_factory=dict)
    removed: set = field(default_factory=set)
    A: list = None
    a: list = None
    S: list = None
    L: list = None
    WD: list = None
    pin_net: dict = field(default_factory=dict)
    net_sinks: dict = field(default_factory=dict)
    endpoints: set = field(default_factory=set)
    outputs: set = field(default_factory=set)
    nets: set = field(default_factory=set)
    evaluated: int = 0
    setup: list = None
    hold: list = None
    electrical: list = field(default_factory=list)
    forced: set = field(default_factory=set)
    moved_slew: list = None
    dirty: set = field(default_factory=set)
    arc_cache: list = None
    networks: dict = field(default_factory=dict)
    merged: set = field(default_factory=set)


class DeltaTimer:
    """Incremental timing over the exported arrivals, slews and loads.

    Every arc is taken as its exported behaviour plus the change that the
    Liberty tables give between the base and the new operating point, so with
    no change the exported timing is reproduced exactly.
    """

    def __init__(self, design, lib, settings=None, spef=None):
        self.design = design
        self.lib = lib
        self.cache = lib if isinstance(lib, DelayCache) else DelayCache(lib)
        self.settings = settings or TimerSettings()
        self.spef = spef
        self.scenarios = list(design.scenarios)
        self.corners = [design.timing[s].corner for s in self.scenarios]
        self.modes = [design.timing[s].mode for s in self.scenarios]
        self.pin_inst = design.pin_inst.tolist()
        self.pin_short = design.pin_short
        self.pin_is_output = design.pin_is_output.tolist()
        self.pin_net = design.pin_net.tolist()
        self.net_driver = design.net_driver.tolist()
        self.net_sinks = [list(sinks) for sinks in design.net_sinks]
        self.masters = list(design.masters)
        self.removed = set()
        self.networks = {}
        self.merged_nets = set()
        self._build_arcs()
        self._levelize()
        self._endpoint_tables()
        self.rebase()

    # structure
    def _build_arcs(self):
        design = self.design
        self.inst_arcs = []
        self.arc_inputs = []
        self.inst_outputs = []
        self.clock_pin = {}
        self.is_sequential = []
        for inst, master in enumerate(self.masters):
            pins = {design.pin_short[p]: p for p in design.inst_pins[inst]}
            arcs = []
            try:
                cell = self.lib.cell(master)
                names = self.cache.arcs(master)
                sequential = bool(cell.is_sequential)
            except (KeyError, LookupError, ValueError):
                names, sequential = [], False
            for source, target in names:
                if source in pins and target in pins:
                    arcs.append((pins[source], pins[target]))
            self.inst_arcs.append(arcs)
            self.arc_inputs.append({a for a, _ in arcs})
            outputs = []
            for _, target in arcs:
                if target not in outputs:
                    outputs.append(target)
            self.inst_outputs.append(outputs)
            self.is_sequential.append(sequential)
            if sequential and arcs:
                self.clock_pin[inst] = arcs[0][0]

    def _levelize(self):
        count = len(self.masters)
        successors = [[] for _ in range(count)]
        indegree = [0] * count
        for inst in range(count):
            targets = set()
            for output in self.inst_outputs[inst]:
                net = self.pin_net[output]
                if net < 0:
                    continue
                for sink in self.net_sinks[net]:
                    other = self.pin_inst[sink]
                    if other >= 0 and sink in self.arc_inputs[other]:
                        targets.add(other)
            for other in targets:
                successors[inst].append(other)
                indegree[other] += 1
        level = [0] * count
        ready = [inst for inst in range(count) if indegree[inst] == 0]
        placed = 0
        while ready:
            inst = ready.pop()
            placed += 1
            for other in successors[inst]:
                if level[inst] + 1 > level[other]:
                    level[other] = level[inst] + 1
                indegree[other] -= 1
                if indegree[other] == 0:
                    ready.append(other)

        # break combinational loops by placing what is left after the rest
        self.loop_instances = [inst for inst in range(count) if indegree[inst] > 0]
        top = max(level, default=0) + 1
        for inst in self.loop_instances:
            level[inst] = top
        self.level = level
        self.order = sorted(range(count), key=level.__getitem__)

    def _endpoint_tables(self):
        self.endpoint_pins = set()
        self.base_setup = []
        self.base_hold = []
        for name in self.scenarios:
            timing = self.design.timing[name]
            self.base_setup.append({p: v[1] for p, v in timing.endpoints.items()})
            self.base_hold.append({p: v[2] for p, v in timing.endpoints.items()})
            self.endpoint_pins.update(timing.endpoints)

    def rebase(self):
        """Take the design's timing and the current masters as the new base."""
        if self.removed:
            raise TimingGraphError("the timer cannot rebase after a buffer removal")
        design = self.design
        default_slew = self.settings.default_slew_ps
        self.base_masters = list(self.masters)
        self.A0, self.a0, self.S0, self.L0, self.WD0 = [], [], [], [], []
        self.net_max_slew, self.net_max_cap = [], []
        for name in self.scenarios:
            timing = design.timing[name]
            self.A0.append([-INF if v != v else v for v in timing.arr_max.tolist()])
            self.a0.append([INF if v != v else v for v in timing.arr_min.tolist()])
            self.S0.append(_clean(timing.slew, default_slew))
            self.L0.append(_clean(timing.total_cap, 0.0))
            self.WD0.append(_clean(timing.wire_delay, 0.0))
            self.net_max_slew.append(_clean(timing.max_slew, INF))
            self.net_max_cap.append(_clean(timing.max_cap, INF))
        self.A = [list(v) for v in self.A0]
        self.a = [list(v) for v in self.a0]
        self.S = [list(v) for v in self.S0]
        self.L = [list(v) for v in self.L0]
        self.WD = [list(v) for v in self.WD0]
        self._wire_offsets()
        self.cell_offsets = [dict() for _ in self.scenarios]
        self.arc_cache = [dict() for _ in self.scenarios]
        self.setup = [dict(v) for v in self.base_setup]
        self.hold = [dict(v) for v in self.base_hold]
        self.touched_pins = set()

    def refresh_endpoints(self):
        """Reload endpoint slacks from the design after a re-export."""
        self._endpoint_tables()
        self.setup = [dict(v) for v in self.base_setup]
        self.hold = [dict(v) for v in self.base_hold]

    def _wire_offsets(self):
        self.woff_max, self.woff_min, self.woff_slew = [], [], []
        for k in range(len(self.scenarios)):
            A0, a0, S0, WD0 = self.A0[k], self.a0[k], self.S0[k], self.WD0[k]
            off_max, off_min, off_slew = {}, {}, {}
            for net, sinks in enumerate(self.net_sinks):
                driver = self.net_driver[net]
                if driver < 0:
                    continue
                for sink in sinks:
                    late = A0[sink] - A0[driver] - WD0[sink]
                    early = a0[sink] - a0[driver] - WD0[sink]
                    off_max[sink] = late if late == late and abs(late) != INF else 0.0
                    off_min[sink] = early if early == early and abs(early) != INF else 0.0
                    off_slew[sink] = S0[sink] - S0[driver]
            self.woff_max.append(off_max)
            self.woff_min.append(off_min)
            self.woff_slew.append(off_slew)

    # per-cell delay arithmetic
    def arc_values(self, k, inst, master, slews, load):
        """Liberty (late delay, early delay, slew) of every arc of inst as master."""
        corner = self.corners[k]
        short = self.pin_short
        cache = self.cache
        values = []
        for source, target in self.inst_arcs[inst]:
            slew = slews(source)
            late, out_slew = cache.delay(master, corner, short[source], short[target], slew,
                                         load(target), False)
            early, _ = cache.delay(master, corner, short[source], short[target], slew,
                                   load(target), True)
            values.append((late, early, out_slew))
        return values

    def _offsets(self, k, inst):
        offsets = self.cell_offsets[k].get(inst)
        if offsets is not None:
            return offsets
        A0, a0, S0, L0 = self.A0[k], self.a0[k], self.S0[k], self.L0[k]
        pin_net = self.pin_net
        values = self.arc_values(k, inst, self.base_masters[inst], S0.__getitem__,
                                 lambda pin: L0[pin_net[pin]] if pin_net[pin] >= 0 else 0.0)
        late_k, early_k = self.settings.derate_late, self.settings.derate_early
        best, least, slew = {}, {}, {}
        for (source, target), (late, early, out_slew) in zip(self.inst_arcs[inst], values):
            best[target] = max(best.get(target, -INF), A0[source] + late_k * late)
            least[target] = min(least.get(target, INF), a0[source] + early_k * early)
            slew[target] = max(slew.get(target, -INF), out_slew)
        offsets = {}
        for target in best:
            late = A0[target] - best[target] if best[target] != -INF and A0[target] != -INF else None
            early = a0[target] - least[target] if least[target] != INF and a0[target] != INF else None
            offsets[target] = (late, early, S0[target] - slew[target])
        self.cell_offsets[k][inst] = offsets
        return offsets

    # trial access
    def master_of(self, inst, trial=None):
        if trial is not None and inst in trial.masters:
            return trial.masters[inst]
        return self.masters[inst]

    def net_of(self, pin, trial=None):
        if trial is not None and pin in trial.pin_net:
            return trial.pin_net[pin]
        return self.pin_net[pin]

    def sinks_of(self, net, trial=None):
        if trial is not None and net in trial.net_sinks:
            return trial.net_sinks[net]
        return self.net_sinks[net]

    def value(self, table, trial_table, k, index):
        if trial_table is not None:
            found = trial_table[k].get(index)
            if found is not None:
                return found
        return table[k][index]

    def driver_inst(self, net):
        driver = self.net_driver[net]
        return self.pin_inst[driver] if driver >= 0 else -1

    # evaluation
    def new_trial(self):
        count = len(self.scenarios)
        return Trial(A=[{} for _ in range(count)], a=[{} for _ in range(count)],
                     S=[{} for _ in range(count)], L=[{} for _ in range(count)],
                     WD=[{} for _ in range(count)], moved_slew=[{} for _ in range(count)],
                     arc_cache=[{} for _ in range(count)])

    def evaluate(self, swaps=None, removals=None):
        """Time a batch of swaps {inst: master} and buffer removals [inst] against the state.

        The result is a Trial that holds the changed values, the new setup and
        hold slack of every endpoint it reaches, and any new slew or
        capacitance violation. Nothing is committed.
        """
        trial = self.new_trial()
        trial.swaps = dict(swaps or {})
        trial.removals = list(removals or [])
        seeds = set()
        for inst, master in trial.swaps.items():
            if inst in self.removed:
                raise TimingGraphError(f"instance {self.design.inst_names[inst]} is removed")
            trial.masters[inst] = master
            seeds.add(inst)
            trial.dirty.add(inst)
            self._seed_swap(trial, inst, master, seeds)
        for inst in trial.removals:
            self._seed_removal(trial, inst, seeds)
        self._propagate(trial, seeds)
        self._endpoint_slacks(trial)
        self._electrical(trial)
        return trial

    def _seed_swap(self, trial, inst, master, seeds):
        old = self.masters[inst]
        if master == old:
            return
        for k, corner in enumerate(self.corners):
            for pin in self.design.inst_pins[inst]:
                if self.pin_is_output[pin]:
                    continue
                net = self.net_of(pin, trial)
                if net < 0:
                    continue
                short = self.pin_short[pin]
                change = (self.cache.pin_cap(master, short, corner)
                          - self.cache.pin_cap(old, short, corner))
                if change == 0.0:
                    continue
                trial.L[k][net] = self.value(self.L, trial.L, k, net) + change
                trial.nets.add(net)
                driver = self.driver_inst(net)
                if driver >= 0 and driver not in self.removed:
                    seeds.add(driver)
                    trial.dirty.add(driver)
        if self.is_sequential[inst]:
            for pin in self.design.inst_pins[inst]:
                if pin in self.endpoint_pins:
                    trial.endpoints.add(pin)

    def _seed_removal(self, trial, inst, seeds):
        design = self.design
        name = design.inst_names[inst]
        arcs = self.inst_arcs[inst]
        if len(arcs) != 1:
            raise TimingGraphError(f"{name} is not a single-arc buffer")
        buffer_in, buffer_out = arcs[0]
        net_in = self.net_of(buffer_in, trial)
        net_out = self.net_of(buffer_out, trial)
        if net_in < 0 or net_out < 0 or self.net_driver[net_in] < 0:
            raise TimingGraphError(f"{name} has an unconnected or undriven pin")
        driver = self.net_driver[net_in]
        sinks_in = [p for p in self.sinks_of(net_in, trial) if p != buffer_in]
        sinks_out = list(self.sinks_of(net_out, trial))
        trial.removed.add(inst)
        trial.net_sinks[net_in] = sinks_in + sinks_out
        trial.net_sinks[net_out] = []
        for pin in sinks_out:
            trial.pin_net[pin] = net_in
        trial.nets.add(net_in)
        trial.merged.add(net_in)
        delays = self.joined_wire_delays(inst, net_in, net_out, buffer_in, buffer_out,
                                         sinks_in, sinks_out, trial)
        for k, corner in enumerate(self.corners):
            buffer_cap = self.cache.pin_cap(self.master_of(inst, trial), self.pin_short[buffer_in], corner)
            trial.L[k][net_in] = (self.value(self.L, trial.L, k, net_in) - buffer_cap
                                  + self.value(self.L, trial.L, k, net_out))
            for pin in sinks_in + sinks_out:
                trial.WD[k][pin] = delays[k][pin]
        for k in range(len(self.corners)):
            through = trial.moved_slew[k].get(buffer_in, self.woff_slew[k].get(buffer_in, 0.0))
            for pin in sinks_out:
                trial.moved_slew[k][pin] = through + self.woff_slew[k].get(pin, 0.0)
        driver_inst = self.pin_inst[driver]
        if driver_inst >= 0:
            seeds.add(driver_inst)
            trial.dirty.add(driver_inst)
        trial.forced.add(driver)

    def joined_wire_delays(self, inst, net_in, net_out, buffer_in, buffer_out, sinks_in, sinks_out,
                           trial=None):
        """Wire delay from the driver to every sink once the buffer is gone, per scenario.

        With parasitics, both extracted networks are joined at the buffer's
        pins and every sink's Elmore delay is scaled by the ratio of its
        exported wire delay to its Elmore delay in its own network. Without
        parasitics the two exported wire delays are added, which leaves out
        the far wire's load on the near one.
        """
        design = self.design
        names = design.net_names
        pins = design.pin_names
        result = []
        joined = near = far = None
        if self.spef is not None:
            near = self.network(net_in, trial)
            far = self.network(net_out, trial)
            joiner = getattr(self.spef, "join_at_buffer", None)
            if joiner is None:
                from .spef import join_at_buffer as joiner
            joined = joiner(near, far, pins[buffer_in], pins[buffer_out])
            if trial is not None:
                trial.networks[net_in] = joined
        for k, corner in enumerate(self.corners):
            delays = {}
            if joined is None:
                through = self.value(self.WD, trial.WD if trial else None, k, buffer_in)
                for pin in sinks_in:
                    delays[pin] = self.value(self.WD, trial.WD if trial else None, k, pin)
                for pin in sinks_out:
                    delays[pin] = through + self.value(self.WD, trial.WD if trial else None, k, pin)
                result.append(delays)
                continue
            caps = {}
            for pin in sinks_in + sinks_out + [buffer_in]:
                owner = self.pin_inst[pin]
                if owner >= 0:
                    caps[pins[pin]] = self.cache.pin_cap(self.master_of(owner, trial),
                                                         self.pin_short[pin], corner)
                else:
                    caps[pins[pin]] = self.design.timing[self.scenarios[k]].cap[pin]
                    if caps[pins[pin]] != caps[pins[pin]]:
                        caps[pins[pin]] = 0.0
            base_near = near.elmore({pins[p]: caps[pins[p]] for p in sinks_in + [buffer_in]})
            base_far = far.elmore({pins[p]: caps[pins[p]] for p in sinks_out})
            merged = joined.elmore({pins[p]: caps[pins[p]] for p in sinks_in + sinks_out})
            ratio_near = self._wire_ratio(k, sinks_in + [buffer_in], base_near, trial)
            ratio_far = self._wire_ratio(k, sinks_out, base_far, trial)
            for pin in sinks_in:
                delays[pin] = merged[pins[pin]] * ratio_near
            for pin in sinks_out:
                delays[pin] = merged[pins[pin]] * ratio_far
            result.append(delays)
        return result

    def network(self, net, trial=None):
        """The RC network of a net, joined across every buffer already removed on it."""
        if trial is not None and net in trial.networks:
            return trial.networks[net]
        if net in self.networks:
            return self.networks[net]
        return self.spef.net(self.design.net_names[net])

    def _wire_ratio(self, k, sinks, elmore, trial):
        names = self.design.pin_names
        exported = sum(self.value(self.WD, trial.WD if trial else None, k, p) for p in sinks)
        computed = sum(elmore.get(names[p], 0.0) for p in sinks)
        if computed <= 1e-9 or exported <= 1e-9:
            return 1.0
        return exported / computed

    def _propagate(self, trial, seeds):
        heap = [(self.level[inst], inst) for inst in seeds if inst not in trial.removed]
        heapq.heapify(heap)
        queued = {inst for _, inst in heap}
        for driver in trial.forced:
            self._fan_out(trial, driver, heap, queued)
        while heap:
            _, inst = heapq.heappop(heap)
            trial.evaluated += 1
            for output in self._evaluate_cell(trial, inst):
                self._fan_out(trial, output, heap, queued)

    def _evaluate_cell(self, trial, inst):
        """Recompute the outputs of one cell; return the output pins that changed."""
        master = self.master_of(inst, trial)
        late_k, early_k = self.settings.derate_late, self.settings.derate_early
        epsilon = self.settings.epsilon_ps
        changed = []
        arcs = self.inst_arcs[inst]
        for k in range(len(self.scenarios)):
            offsets = self._offsets(k, inst)
            S_trial, A_trial, a_trial = trial.S[k], trial.A[k], trial.a[k]
            S_base, A_base, a_base = self.S[k], self.A[k], self.a[k]
            L_trial, L_base = trial.L[k], self.L[k]

            def slew(pin):
                value = S_trial.get(pin)
                return S_base[pin] if value is None else value

            def load(pin):
                net = self.net_of(pin, trial)
                if net < 0:
                    return 0.0
                value = L_trial.get(net)
                return L_base[net] if value is None else value

            if inst in trial.dirty:
                values = self.arc_values(k, inst, master, slew, load)
                trial.arc_cache[k][inst] = values
            else:
                values = self.arc_cache[k].get(inst)
                if values is None:
                    values = self.arc_values(k, inst, master, slew, load)
                    self.arc_cache[k][inst] = values
            best, least, out_slew = {}, {}, {}
            for (source, target), (late, early, slew_value) in zip(arcs, values):
                arrival = A_trial.get(source)
                arrival = A_base[source] if arrival is None else arrival
                early_arrival = a_trial.get(source)
                early_arrival = a_base[source] if early_arrival is None else early_arrival
                best[target] = max(best.get(target, -INF), arrival + late_k * late)
                least[target] = min(least.get(target, INF), early_arrival + early_k * early)
                out_slew[target] = max(out_slew.get(target, -INF), slew_value)
            for target, (off_late, off_early, off_slew) in offsets.items():
                new_late = A_base[target] if off_late is None else best[target] + off_late
                new_early = a_base[target] if off_early is None else least[target] + off_early
                new_slew = out_slew[target] + off_slew
                old_late = A_trial.get(target, A_base[target])
                old_early = a_trial.get(target, a_base[target])
                old_slew = S_trial.get(target, S_base[target])
                moved = False
                if abs(new_late - old_late) > epsilon:
                    A_trial[target] = new_late
                    moved = True
                if abs(new_early - old_early) > epsilon:
                    a_trial[target] = new_early
                    moved = True
                if abs(new_slew - old_slew) > epsilon:
                    S_trial[target] = new_slew
                    moved = True
                if moved:
                    trial.outputs.add(target)
                    if target not in changed:
                        changed.append(target)
        return changed

    def _fan_out(self, trial, driver, heap, queued):
        net = trial.pin_net.get(driver, self.pin_net[driver])
        if net < 0:
            return
        epsilon = self.settings.epsilon_ps
        moved_pins = trial.pin_net
        endpoint_pins = self.endpoint_pins
        for sink in trial.net_sinks.get(net, self.net_sinks[net]):
            moved = slewed = False
            for k in range(len(self.scenarios)):
                A_trial, a_trial, S_trial = trial.A[k], trial.a[k], trial.S[k]
                A_base, a_base, S_base = self.A[k], self.a[k], self.S[k]
                wire = trial.WD[k].get(sink)
                if wire is None:
                    wire = self.WD[k][sink]
                if sink in moved_pins:
                    late_off = early_off = 0.0
                    slew_off = trial.moved_slew[k][sink]
                else:
                    late_off = self.woff_max[k].get(sink, 0.0)
                    early_off = self.woff_min[k].get(sink, 0.0)
                    slew_off = self.woff_slew[k].get(sink, 0.0)
                drive_late = A_trial.get(driver, A_base[driver])
                drive_early = a_trial.get(driver, a_base[driver])
                drive_slew = S_trial.get(driver, S_base[driver])
                new_late = drive_late + wire + late_off if drive_late != -INF else A_base[sink]
                new_early = drive_early + wire + early_off if drive_early != INF else a_base[sink]
                new_slew = drive_slew + slew_off
                if abs(new_late - A_trial.get(sink, A_base[sink])) > epsilon:
                    A_trial[sink] = new_late
                    moved = True
                if abs(new_early - a_trial.get(sink, a_base[sink])) > epsilon:
                    a_trial[sink] = new_early
                    moved = True
                if abs(new_slew - S_trial.get(sink, S_base[sink])) > epsilon:
                    S_trial[sink] = new_slew
                    moved = slewed = True
            if not moved:
                continue
            if sink in endpoint_pins:
                trial.endpoints.add(sink)
            owner = self.pin_inst[sink]
            if owner < 0 or owner in trial.removed or owner in self.removed:
                continue
            if self.is_sequential[owner]:
                for pin in self.design.inst_pins[owner]:
                    if pin in endpoint_pins:
                        trial.endpoints.add(pin)
            if sink in self.arc_inputs[owner]:
                if slewed:
                    trial.dirty.add(owner)
                if owner not in queued:
                    queued.add(owner)
                    heapq.heappush(heap, (self.level[owner], owner))

    def _endpoint_slacks(self, trial):
        count = len(self.scenarios)
        trial.setup = [dict() for _ in range(count)]
        trial.hold = [dict() for _ in range(count)]
        for pin in trial.endpoints:
            owner = self.pin_inst[pin]
            for k in range(count):
                base_setup = self.base_setup[k].get(pin)
                if base_setup is None:
                    continue
                setup, hold = self._slack(k, pin, owner, trial)
                trial.setup[k][pin] = setup
                trial.hold[k][pin] = hold

    def _slack(self, k, pin, owner, trial=None):
        """Setup and hold slack of one endpoint, from its base slack and the arrival changes."""
        A_trial = trial.A if trial else None
        a_trial = trial.a if trial else None
        late_shift = self.value(self.A, A_trial, k, pin) - self.A0[k][pin]
        early_shift = self.value(self.a, a_trial, k, pin) - self.a0[k][pin]
        if late_shift != late_shift or abs(late_shift) == INF:
            late_shift = 0.0
        if early_shift != early_shift or abs(early_shift) == INF:
            early_shift = 0.0
        setup = self.base_setup[k][pin] - late_shift
        hold = self.base_hold[k][pin] + early_shift
        if owner >= 0 and owner in self.clock_pin:
            clock = self.clock_pin[owner]
            clock_late = self.value(self.A, A_trial, k, clock) - self.A0[k][clock]
            clock_early = self.value(self.a, a_trial, k, clock) - self.a0[k][clock]
            if clock_early == clock_early and abs(clock_early) != INF:
                setup += clock_early
            if clock_late == clock_late and abs(clock_late) != INF:
                hold -= clock_late
            setup_change, hold_change = self._constraint_change(k, pin, owner, clock, trial)
            setup -= setup_change
            hold -= hold_change
        return setup, hold

    def _constraint_change(self, k, pin, owner, clock, trial):
        master = self.master_of(owner, trial)
        base = self.base_masters[owner]
        data_slew = self.value(self.S, trial.S if trial else None, k, pin)
        clock_slew = self.value(self.S, trial.S if trial else None, k, clock)
        if master == base and abs(data_slew - self.S0[k][pin]) < 1e-9 and \
                abs(clock_slew - self.S0[k][clock]) < 1e-9:
            return 0.0, 0.0
        corner = self.corners[k]
        data, clock_name = self.pin_short[pin], self.pin_short[clock]
        lib = self.cache.lib
        try:
            setup = (lib.setup_time(master, data, clock_name, corner, data_slew, clock_slew)
                     - lib.setup_time(base, data, clock_name, corner, self.S0[k][pin], self.S0[k][clock]))
            hold = (lib.hold_time(master, data, clock_name, corner, data_slew, clock_slew)
                    - lib.hold_time(base, data, clock_name, corner, self.S0[k][pin], self.S0[k][clock]))
        except (KeyError, LookupError, ValueError):
            return 0.0, 0.0
        return setup or 0.0, hold or 0.0

    def _electrical(self, trial):
        """Record every pin or net that the trial takes over its slew or capacitance limit.

        A pin on a net with a removed buffer is held to its limit less the
        merged-net margin, under the tighter of its own start net's limit
        and the merged net's. Only a pin that the trial makes worse counts,
        so a pin that already failed at the start may not get worse either.
        """
        margin = 1.0 - self.settings.slew_margin
        merged_margin = 1.0 - max(self.settings.merged_slew_margin, self.settings.slew_margin)
        epsilon = self.settings.epsilon_ps
        start_net = self.design.pin_net
        for k in range(len(self.scenarios)):
            limits, base = self.net_max_slew[k], self.S0[k]
            for pin, value in trial.S[k].items():
                net = self.net_of(pin, trial)
                if net < 0:
                    continue
                limit = limits[net]
                own = int(start_net[pin])
                if own >= 0 and own != net:
                    limit = min(limit, limits[own])
                merged = net in trial.merged or net in self.merged_nets
                allowed = limit * (merged_margin if merged else margin)
                if value > allowed and value > max(base[pin], self.S[k][pin]) + epsilon:
                    trial.electrical.append((k, "slew", pin, net, value, limit))
            cap_limits = self.net_max_cap[k]
            for net, value in trial.L[k].items():
                limit = cap_limits[net]
                merged = net in trial.merged or net in self.merged_nets
                allowed = limit * (merged_margin if merged else 1.0)
                if value > allowed and value > max(self.L0[k][net], self.L[k][net]) + 1e-6:
                    trial.electrical.append((k, "cap", -1, net, value, limit))

    # commit
    def commit(self, trial):
        """Make a trial's values the timer's state."""
        for inst, master in trial.masters.items():
            self.masters[inst] = master
        for inst in trial.removed:
            self.removed.add(inst)
        self.networks.update(trial.networks)
        self.merged_nets.update(trial.merged)
        # a moved sink now hangs on the driver's net with both wires' slew degradation
        for pin, net in trial.pin_net.items():
            self.pin_net[pin] = net
            for k in range(len(self.scenarios)):
                self.woff_max[k][pin] = 0.0
                self.woff_min[k][pin] = 0.0
                self.woff_slew[k][pin] = trial.moved_slew[k][pin]
        for net, sinks in trial.net_sinks.items():
            self.net_sinks[net] = list(sinks)
        for k in range(len(self.scenarios)):
            for table, changes in ((self.A, trial.A), (self.a, trial.a), (self.S, trial.S),
                                   (self.WD, trial.WD)):
                row = table[k]
                for index, value in changes[k].items():
                    row[index] = value
                    self.touched_pins.add(index)
            for net, value in trial.L[k].items():
                self.L[k][net] = value
            cache = self.arc_cache[k]
            for inst in trial.dirty:
                cache.pop(inst, None)
            cache.update(trial.arc_cache[k])
            for pin, value in trial.setup[k].items():
                self.setup[k][pin] = value
            for pin, value in trial.hold[k].items():
                self.hold[k][pin] = value
        for inst in trial.removed:
            for pin in self.design.inst_pins[inst]:
                for k in range(len(self.scenarios)):
                    self.setup[k].pop(pin, None)
                    self.hold[k].pop(pin, None)

    # queries
    def slacks(self, k):
        """Current {endpoint: (setup, hold)} of scenario k."""
        return {pin: (self.setup[k][pin], self.hold[k][pin]) for pin in self.setup[k]}

    def summary(self):
        """Worst and total negative setup and hold slack per scenario."""
        result = {}
        for k, name in enumerate(self.scenarios):
            setups = [v for v in self.setup[k].values() if v == v]
            holds = [v for v in self.hold[k].values() if v == v]
            result[name] = {
                "setup_wns": min(setups, default=0.0),
                "setup_tns": sum(v for v in setups if v < 0),
                "hold_wns": min(holds, default=0.0),
                "hold_tns": sum(v for v in holds if v < 0),
            }
        return result

    def load_of(self, k, net, trial=None):
        return self.value(self.L, trial.L if trial else None, k, net)

    def slew_of(self, k, pin, trial=None):
        return self.value(self.S, trial.S if trial else None, k, pin)

    def fanin_cone(self, endpoint, limit=4000):
        """Instances in the combinational fan-in cone of an endpoint, up to its launching registers."""
        insts, seen_pins, seen_insts = [], set(), set()
        stack = [endpoint]
        while stack and len(insts) < limit:
            pin = stack.pop()
            if pin in seen_pins:
                continue
            seen_pins.add(pin)
            net = self.pin_net[pin]
            if net < 0:
                continue
            driver = self.net_driver[net]
            if driver < 0:
                continue
            owner = self.pin_inst[driver]
            if owner < 0 or owner in seen_insts:
                continue
            seen_insts.add(owner)
            insts.append(owner)
            if self.is_sequential[owner]:
                continue
            for source, target in self.inst_arcs[owner]:
                if target == driver:
                    stack.append(source)
        return insts

    def fanin_path(self, k, endpoint, check="setup"):
        """Instances and nets on the worst path into an endpoint, walking back from it."""
        insts, nets = [], []
        pin = endpoint
        seen = set()
        late = check == "setup"
        while pin >= 0 and pin not in seen:
            seen.add(pin)
            net = self.pin_net[pin]
            if net < 0:
                break
            nets.append(net)
            driver = self.net_driver[net]
            if driver < 0:
                break
            owner = self.pin_inst[driver]
            if owner < 0:
                break
            insts.append(owner)
            if self.is_sequential[owner]:
                break
            best_pin, best_value = -1, None
            for source, target in self.inst_arcs[owner]:
                if target != driver:
                    continue
                value = self.A[k][source] if late else -self.a[k][source]
                if best_value is None or value > best_value:
                    best_pin, best_value = source, value
            pin = best_pin
        return insts, nets
