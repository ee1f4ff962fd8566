# Timing graph and delta timer

from __future__ import annotations

import heapq
import math
from dataclasses import dataclass, field

import numpy as np

from .dmp import DriverWave, pi_model

INF = math.inf
EDGE_NAMES = ("rise", "fall")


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
    # The rebuilt net's wires differ from the two start nets joined at the
    # buffer's pins. Late timing of a merged net scales the joined network's
    # resistance by rebuilt_net_late and early timing by rebuilt_net_early
    # (1 keeps the joined network, as OpenSTA times it on the start).
    rebuilt_net_late: float = 1.0
    rebuilt_net_early: float = 1.0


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

    def edge(self, master, corner, from_pin, to_pin, edge_in, slew, load, early):
        """{output edge (0 rise, 1 fall): (delay, slew)} of one input edge (0 rise, 1 fall)."""
        key = (master, corner, from_pin, to_pin, edge_in, round(slew, 3), round(load, 5), early)
        value = self.memo.get(key)
        if value is None:
            value = self._edge(key)
        return value

    def _edge(self, key):
        master, corner, from_pin, to_pin, edge_in, slew, load, early = key
        self.lookups += 1
        found = self.lib.edge_delays(master, corner, from_pin, to_pin, EDGE_NAMES[edge_in],
                                     slew, load, early=early)
        value = {EDGE_NAMES.index(name): pair for name, pair in found.items()}
        self.memo[key] = value
        return value

    def pin_cap(self, master, pin, corner, early=False):
        key = (master, pin, corner, early)
        value = self.cap_memo.get(key)
        if value is None:
            value = float(self.lib.pin_cap(master, pin, corner, early=True) if early
                          else self.lib.pin_cap(master, pin, corner))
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


def effective_cap(network, pin_caps, transition):
    """Capacitance in fF that a driver with the given output transition (ps) sees on a net.

    The driving-point admittance of the RC tree is reduced to its pi model
    (near capacitance, resistance, far capacitance) from its first three
    moments, and the far capacitance is charged through the resistance
    during one transition, as in the usual effective-capacitance
    approximation. A net with resistor loops or no driver gives its total.
    """
    from .spef import unescape
    caps = {unescape(pin): cap for pin, cap in pin_caps.items()}
    index = {node: position for position, node in enumerate(network.nodes)}
    load = [network.caps.get(node, 0.0) for node in network.nodes]
    for pin, cap in caps.items():
        if pin in index:
            load[index[pin]] += cap
    total = sum(load)
    if network.driver is None or network.driver not in index or not network.resistors:
        return total
    neighbours = [[] for _ in network.nodes]
    for first, second, ohms in network.resistors:
        neighbours[index[first]].append((index[second], ohms))
        neighbours[index[second]].append((index[first], ohms))
    root = index[network.driver]
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, ohms in neighbours[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
            elif parent[node][0] != other:
                return total

    # first and second voltage moments, in ps and ps squared
    def moments(weights):
        downstream = {node: weights[node] for node in order}
        for node in reversed(order[1:]):
            downstream[parent[node][0]] += downstream[node]
        result = {root: 0.0}
        for node in order[1:]:
            above, ohms = parent[node]
            result[node] = result[above] + ohms * downstream[node] * 1e-3
        return result

    first = moments(load)
    second = moments([load[node] * first.get(node, 0.0) for node in range(len(load))])
    y2 = sum(load[node] * first[node] for node in order)
    y3 = sum(load[node] * second[node] for node in order)
    if y2 <= 1e-12 or y3 <= 1e-12:
        return total
    far = y2 * y2 / y3
    resistance = y3 * y3 / (y2 ** 3)
    near = max(total - far, 0.0)
    tau = resistance * far
    if transition <= 1e-9 or tau <= 1e-12:
        return total
    return near + far * (1.0 - tau / transition * (1.0 - math.exp(-transition / tau)))


def _clean(values, fallback):
    return [fallback if v != v else float(v) for v in values.tolist()]


@dataclass
class Trial:
    """Uncommitted changes and the values they produce, layered over the timer's state."""

    swaps: dict = field(default_factory=dict)
    removals: list = field(default_factory=list)
    masters: dict = field(default_factory=dict)
    removed: set = field(default_factory=set)
    XL: list = None
    XE: list = None
    TL: list = None
    TE: list = None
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
    moved_slew_early: list = None
    shield: list = None
    moved_late: list = None
    moved_early: list = None
    dirty: set = field(default_factory=set)
    edge_cache: list = None
    networks: dict = field(default_factory=dict)
    merged: set = field(default_factory=set)
    visited: set = field(default_factory=set)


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
        self.constraint_memo = {}
        self.networks = {}
        self.merged_nets = set()
        self._build_arcs()
        self._levelize()
        self._clock_network()
        self._endpoint_tables()
        self.rebase()

    # structure
    def _build_arcs(self):
        design = self.design
        self.inst_arcs = []
        self.arc_inputs = []
        self.inst_outputs = []
        self.clock_pin = {}
        self.clock_edge = {}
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
                clocks = [pins[name] for name in getattr(cell, "clocks", ()) if name in pins]
                clock = clocks[0] if clocks else arcs[0][0]
                self.clock_pin[inst] = clock
                self.clock_edge[inst] = self._active_edge(master, design.pin_short[clock], arcs)

    def _active_edge(self, master, clock_name, arcs):
        """0 for a register that captures on the rising clock edge, 1 for the falling one."""
        short = self.design.pin_short
        for source, target in arcs:
            if short[source] != clock_name:
                continue
            try:
                tables = self.lib.edge_tables(master, "slow", clock_name, short[target])
            except (AttributeError, KeyError, LookupError, ValueError):
                return 0
            return 0 if "rise" in tables or "fall" not in tables else 1
        return 0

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

    def _clock_network(self):
        """Pins of the clock network, from every register clock pin back to the clock ports."""
        pins = set()
        stack = list(self.clock_pin.values())
        while stack:
            pin = stack.pop()
            if pin in pins:
                continue
            pins.add(pin)
            net = self.pin_net[pin]
            if net < 0:
                continue
            pins.update(self.net_sinks[net])
            driver = self.net_driver[net]
            if driver < 0 or driver in pins:
                continue
            stack.append(driver)
            owner = self.pin_inst[driver]
            if owner >= 0 and not self.is_sequential[owner]:
                stack.extend(source for source, target in self.inst_arcs[owner] if target == driver)
        self.clock_pins = pins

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
        """Take the design's timing and the current masters as the new base.

        Every pin has a value for each edge (index 2 * pin for rise, one more
        for fall). A data pin's value is its worst slack on that edge,
        negated for setup, so that paths launched by different clocks or
        under different exceptions are compared by slack and never by
        arrival. Clock-network pins, and edges without a required time, keep
        their arrival.
        """
        if self.removed:
            raise TimingGraphError("the timer cannot rebase after a buffer removal")
        design = self.design
        default_slew = self.settings.default_slew_ps
        self.base_masters = list(self.masters)
        count = len(self.pin_inst)
        clock_mask = np.zeros(count, dtype=bool)
        if self.clock_pins:
            clock_mask[list(self.clock_pins)] = True
        self.XL0, self.XE0, self.RL0, self.RE0, self.TL0, self.TE0 = [], [], [], [], [], []
        self.kind_late, self.kind_early = [], []
        self.slack_late0, self.slack_early0 = [], []
        self.S0, self.L0, self.WD0 = [], [], []
        self.net_max_slew, self.net_max_cap = [], []

        def interleave(rise, fall, missing):
            both = np.empty(2 * count)
            both[0::2], both[1::2] = rise, fall
            both[np.isnan(both)] = missing
            return both.tolist()

        for name in self.scenarios:
            timing = design.timing[name]
            edges = timing.edges
            columns = {}
            edge_slacks = {}
            for check, arrival_name, slack_name in (("late", "arr_max", "slack_max"),
                                                    ("early", "arr_min", "slack_min")):
                pseudo, arrivals, kinds = [], [], []
                for edge in ("rise", "fall"):
                    arrival = edges[f"{arrival_name}_{edge}"]
                    slack = edges[f"{slack_name}_{edge}"]
                    kind = ~np.isnan(arrival) & ~np.isnan(slack) & ~clock_mask
                    edge_slacks.setdefault(check, []).append(slack)
                    if check == "late":
                        value = np.where(kind, -slack, arrival)
                    else:
                        value = np.where(kind, slack, arrival)
                    pseudo.append(value)
                    arrivals.append(arrival)
                    kinds.append(kind)
                missing = -INF if check == "late" else INF
                columns[check] = (interleave(pseudo[0], pseudo[1], missing),
                                  interleave(arrivals[0], arrivals[1], missing),
                                  bytearray(np.ravel(np.column_stack(kinds)).astype(np.uint8).tobytes()))
            self.slack_late0.append(interleave(edge_slacks["late"][0], edge_slacks["late"][1], INF))
            self.slack_early0.append(interleave(edge_slacks["early"][0], edge_slacks["early"][1], INF))
            self.XL0.append(columns["late"][0])
            self.RL0.append(columns["late"][1])
            self.kind_late.append(columns["late"][2])
            self.XE0.append(columns["early"][0])
            self.RE0.append(columns["early"][1])
            self.kind_early.append(columns["early"][2])
            self.TL0.append(interleave(edges["slew_max_rise"], edges["slew_max_fall"], default_slew))
            self.TE0.append(interleave(edges["slew_min_rise"], edges["slew_min_fall"], default_slew))
            self.S0.append(_clean(timing.slew, default_slew))
            self.L0.append(_clean(timing.total_cap, 0.0))
            self.WD0.append(_clean(timing.wire_delay, 0.0))
            self.net_max_slew.append(_clean(timing.max_slew, INF))
            self.net_max_cap.append(_clean(timing.max_cap, INF))
        self.XL = [list(v) for v in self.XL0]
        self.XE = [list(v) for v in self.XE0]
        self.TL = [list(v) for v in self.TL0]
        self.TE = [list(v) for v in self.TE0]
        self.S = [list(v) for v in self.S0]
        self.L = [list(v) for v in self.L0]
        self.WD = [list(v) for v in self.WD0]
        self._wire_offsets()
        self.cell_offsets = [dict() for _ in self.scenarios]
        self.cell_plans = [dict() for _ in self.scenarios]
        self.quiet_memo = [dict() for _ in self.scenarios]
        self.edge_cache = [dict() for _ in self.scenarios]
        self.arc_cache = [dict() for _ in self.scenarios]
        self.shield = [dict() for _ in self.scenarios]
        self.setup = [dict(v) for v in self.base_setup]
        self.hold = [dict(v) for v in self.base_hold]
        self.touched_pins = set()

    def refresh_endpoints(self):
        """Reload endpoint slacks from the design after a re-export."""
        self._endpoint_tables()
        self.setup = [dict(v) for v in self.base_setup]
        self.hold = [dict(v) for v in self.base_hold]

    def _wire_offsets(self):
        late_k, early_k = self.settings.derate_late, self.settings.derate_early
        self.woff_late, self.woff_early, self.woff_slew, self.woff_slew_early = [], [], [], []
        for k in range(len(self.scenarios)):
            XL0, XE0, TL0, TE0, WD0 = self.XL0[k], self.XE0[k], self.TL0[k], self.TE0[k], self.WD0[k]
            late_offsets, early_offsets, slew_offsets, early_slew_offsets = {}, {}, {}, {}
            for net, sinks in enumerate(self.net_sinks):
                driver = self.net_driver[net]
                if driver < 0:
                    continue
                for sink in sinks:
                    for edge in (0, 1):
                        i, d = 2 * sink + edge, 2 * driver + edge
                        late = XL0[i] - XL0[d] - late_k * WD0[sink]
                        early = XE0[i] - XE0[d] - early_k * WD0[sink]
                        late_offsets[i] = late if late == late and abs(late) != INF else (
                            -INF if XL0[i] == -INF else 0.0)
                        early_offsets[i] = early if early == early and abs(early) != INF else (
                            INF if XE0[i] == INF else 0.0)
                        slew_offsets[i] = TL0[i] - TL0[d]
                        early_slew_offsets[i] = TE0[i] - TE0[d]
            self.woff_late.append(late_offsets)
            self.woff_early.append(early_offsets)
            self.woff_slew.append(slew_offsets)
            self.woff_slew_early.append(early_slew_offsets)

    # per-cell delay arithmetic
    def arc_values(self, k, inst, master, slews, load):
        """Liberty (late delay, early delay, slew) of every arc of inst as master, edges folded."""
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

    def edge_values(self, k, inst, master, late_slew, early_slew, load):
        """Per arc and input edge, ({output edge: (delay, slew)} late, the same early)."""
        corner = self.corners[k]
        short = self.pin_short
        cache = self.cache
        memo = cache.memo
        values = []
        for source, target in self.inst_arcs[inst]:
            capacitance = round(load(target), 5)
            source_name, target_name = short[source], short[target]
            per_edge = []
            for edge in (0, 1):
                index = 2 * source + edge
                key = (master, corner, source_name, target_name, edge, round(late_slew(index), 3),
                       capacitance, False)
                late = memo.get(key)
                if late is None:
                    late = cache._edge(key)
                key = (master, corner, source_name, target_name, edge, round(early_slew(index), 3),
                       capacitance, True)
                early = memo.get(key)
                if early is None:
                    early = cache._edge(key)
                per_edge.append((late, early))
            values.append(per_edge)
        return values

    def _offsets(self, k, inst):
        """Base gaps and delays of every arc and edge pair of inst, and its slew offsets.

        An arc's gap is how far the worst path through it stands from the
        worst path through its target edge. Between two slack values it is
        the difference of slacks, never below zero; otherwise it is the
        difference of arrivals. A later value of the target is its base
        value moved by the largest of its arcs' shifts less their gaps.
        """
        offsets = self.cell_offsets[k].get(inst)
        if offsets is not None:
            return offsets
        XL0, XE0, RL0, RE0 = self.XL0[k], self.XE0[k], self.RL0[k], self.RE0[k]
        kind_late, kind_early = self.kind_late[k], self.kind_early[k]
        L0 = self.L0[k]
        clock_pins = self.clock_pins
        pin_net = self.pin_net
        arcs = self.inst_arcs[inst]
        values = self.edge_values(k, inst, self.base_masters[inst], self.TL0[k].__getitem__,
                                  self.TE0[k].__getitem__,
                                  lambda pin: L0[pin_net[pin]] if pin_net[pin] >= 0 else 0.0)
        late_k, early_k = self.settings.derate_late, self.settings.derate_early

        # worst base arrival and slews of each target edge
        best, least, slew_late, slew_early = {}, {}, {}, {}
        for (source, target), per_edge in zip(arcs, values):
            for edge_in, (late_map, early_map) in enumerate(per_edge):
                s = 2 * source + edge_in
                for edge_out, (delay, slew) in late_map.items():
                    t = 2 * target + edge_out
                    if RL0[s] != -INF:
                        best[t] = max(best.get(t, -INF), RL0[s] + late_k * delay)
                    slew_late[t] = max(slew_late.get(t, -INF), slew)
                for edge_out, (delay, slew) in early_map.items():
                    t = 2 * target + edge_out
                    if RE0[s] != INF:
                        least[t] = min(least.get(t, INF), RE0[s] + early_k * delay)
                    slew_early[t] = min(slew_early.get(t, INF), slew)

        # gaps per arc and edge pair
        rows = []
        for (source, target), per_edge in zip(arcs, values):
            row = {}
            data_into_clock = target in clock_pins and source not in clock_pins
            for edge_in, (late_map, early_map) in enumerate(per_edge):
                s = 2 * source + edge_in
                for edge_out in set(late_map) | set(early_map):
                    t = 2 * target + edge_out
                    late_delay = late_map[edge_out][0] if edge_out in late_map else 0.0
                    early_delay = early_map[edge_out][0] if edge_out in early_map else 0.0
                    late_gap = early_gap = INF
                    if not data_into_clock and edge_out in late_map and XL0[s] != -INF and XL0[t] != -INF:
                        if kind_late[s] and kind_late[t]:
                            late_gap = max(0.0, XL0[t] - XL0[s])
                        elif RL0[s] != -INF and t in best:
                            late_gap = best[t] - (RL0[s] + late_k * late_delay)
                    if not data_into_clock and edge_out in early_map and XE0[s] != INF and XE0[t] != INF:
                        if kind_early[s] and kind_early[t]:
                            early_gap = max(0.0, XE0[s] - XE0[t])
                        elif RE0[s] != INF and t in least:
                            early_gap = (RE0[s] + early_k * early_delay) - least[t]
                    row[edge_in, edge_out] = [late_gap, early_gap, late_delay, early_delay]
            rows.append(row)

        # the worst arc into each target edge has no gap, so the base is reproduced
        low_late, low_early = {}, {}
        for (source, target), row in zip(arcs, rows):
            for (edge_in, edge_out), entry in row.items():
                t = 2 * target + edge_out
                low_late[t] = min(low_late.get(t, INF), entry[0])
                low_early[t] = min(low_early.get(t, INF), entry[1])
        for (source, target), row in zip(arcs, rows):
            for (edge_in, edge_out), entry in row.items():
                t = 2 * target + edge_out
                if entry[0] != INF:
                    entry[0] -= low_late[t]
                if entry[1] != INF:
                    entry[1] -= low_early[t]
        late_offsets = {t: self.TL0[k][t] - value for t, value in slew_late.items()}
        early_offsets = {t: self.TE0[k][t] - value for t, value in slew_early.items()}
        offsets = (rows, late_offsets, early_offsets)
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

        def tables():
            return [{} for _ in range(count)]

        return Trial(XL=tables(), XE=tables(), TL=tables(), TE=tables(), S=tables(), L=tables(),
                     WD=tables(), moved_late=tables(), moved_early=tables(), moved_slew=tables(),
                     moved_slew_early=tables(), edge_cache=tables(), shield=tables())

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

        # keep the driver's effective load before this removal and the near network
        previous = [self.value(self.L, trial.L, k, net_in)
                    + trial.shield[k].get(net_in, self.shield[k].get(net_in, 0.0))
                    for k in range(len(self.corners))]
        near = self.network(net_in, trial) if self.spef is not None else None
        delays = self.joined_wire_delays(inst, net_in, net_out, buffer_in, buffer_out,
                                         sinks_in, sinks_out, trial)
        for k, corner in enumerate(self.corners):
            buffer_cap = self.cache.pin_cap(self.master_of(inst, trial), self.pin_short[buffer_in], corner)
            trial.L[k][net_in] = (self.value(self.L, trial.L, k, net_in) - buffer_cap
                                  + self.value(self.L, trial.L, k, net_out))
            for pin in sinks_in + sinks_out:
                trial.WD[k][pin] = delays[k][pin]
        self._shielding(trial, driver, net_in, near, trial.networks.get(net_in), previous,
                        buffer_in, sinks_in, sinks_out)

        # a chain's later buffer adds its wires to the slew already moved in this trial
        for k in range(len(self.corners)):
            XL0, XE0, RL0, RE0 = self.XL0[k], self.XE0[k], self.RL0[k], self.RE0[k]
            late_slew, early_slew = trial.moved_slew[k], trial.moved_slew_early[k]
            for pin in sinks_out:
                for edge in (0, 1):
                    i, b, d = 2 * pin + edge, 2 * buffer_in + edge, 2 * driver + edge
                    late_slew[i] = (late_slew.get(b, self.woff_slew[k].get(b, 0.0))
                                    + late_slew.get(i, self.woff_slew[k].get(i, 0.0)))
                    early_slew[i] = (early_slew.get(b, self.woff_slew_early[k].get(b, 0.0))
                                     + early_slew.get(i, self.woff_slew_early[k].get(i, 0.0)))

                    # carry the sink's slack over the old path's arrival difference
                    late = (XL0[i] - XL0[d]) - (RL0[i] - RL0[d])
                    early = (XE0[i] - XE0[d]) - (RE0[i] - RE0[d])
                    trial.moved_late[k][i] = late if late == late and abs(late) != INF else 0.0
                    trial.moved_early[k][i] = early if early == early and abs(early) != INF else 0.0
        self._merged_waveforms(trial, driver, net_in, sinks_in + sinks_out)
        driver_inst = self.pin_inst[driver]
        if driver_inst >= 0:
            seeds.add(driver_inst)
            trial.dirty.add(driver_inst)
        trial.forced.add(driver)

    def _merged_waveforms(self, trial, driver, net, sinks):
        """Time every sink of a merged net from its driver's waveform on the joined network.

        The far wire sits behind the near wire's resistance, so neither the
        sum of the two nets' slew degradations nor the driver's table slew
        holds on the joined net. OpenSTA takes the driver's waveform into
        the joined net's pi model and filters it by each sink's Elmore
        delay, and so does this. Each sink then hangs on the driver with
        its own per-edge wire delay and slew, as an offset from the
        driver's slew, and keeps the slack offset of its start path. The
        driver's delay grows as the table delay does between the effective
        capacitances of its waveforms on the start net and on the joined one.
        """
        network = trial.networks.get(net)
        owner = self.pin_inst[driver]
        if network is None or owner < 0:
            return
        names, short = self.design.pin_names, self.pin_short
        arcs = [arc for arc in self.inst_arcs[owner] if arc[1] == driver]
        master = self.master_of(owner, trial)
        late_k, early_k = self.settings.derate_late, self.settings.derate_early
        for k, corner in enumerate(self.corners):
            # early timing takes the low end of every pin's capacitance range, as OpenSTA does
            caps, early_caps, start_caps, early_start_caps = {}, {}, {}, {}
            for table, masters, pins, early in ((caps, None, sinks, False), (early_caps, None, sinks, True),
                                                (start_caps, self.base_masters, self.design.net_sinks[net], False),
                                                (early_start_caps, self.base_masters, self.design.net_sinks[net],
                                                 True)):
                for pin in pins:
                    sink_owner = self.pin_inst[pin]
                    if sink_owner >= 0:
                        sink_master = masters[sink_owner] if masters else self.master_of(sink_owner, trial)
                        value = self.cache.pin_cap(sink_master, short[pin], corner, early)
                    else:
                        value = self.design.timing[self.scenarios[k]].cap[pin]
                    table[names[pin]] = value if value == value else 0.0
            try:
                start_net = self.spef.net(self.design.net_names[net])
                late_network = network.scaled(self.settings.rebuilt_net_late)
                early_network = network.scaled(self.settings.rebuilt_net_early)
                elmore = late_network.elmore(caps)
                early_elmore = early_network.elmore(early_caps)
                waves = self._driver_waves(k, owner, master, arcs, pi_model(late_network, caps),
                                           pi_model(early_network, early_caps), trial)
                before = self._driver_waves(k, owner, master, arcs, pi_model(start_net, start_caps),
                                            pi_model(start_net, early_start_caps), trial)
            except (KeyError, LookupError, ValueError, ArithmeticError):
                continue

            # Look the driver up at the load whose table delay grows as much
            # as it does between the two waveforms' effective capacitances.
            start_load = self.L0[k][net]
            load = start_load
            for edge, wave in waves[0].items():
                if edge not in before[0]:
                    continue
                growth = wave.table(wave.ceff)[0] - wave.table(before[0][edge].ceff)[0]
                low, high = 0.0, 4.0 * (start_load + self.value(self.L, trial.L, k, net)) + 100.0
                base = wave.table(start_load)[0]
                for _ in range(40):
                    middle = 0.5 * (low + high)
                    if wave.table(middle)[0] - base < growth:
                        low = middle
                    else:
                        high = middle
                load = max(load, 0.5 * (low + high))
            trial.shield[k][net] = load - self.value(self.L, trial.L, k, net)

            # The early lookup shares that load, but the low pin capacitances
            # give a smaller growth, so the sinks take the difference back.
            early_excess = {}
            for edge, wave in waves[1].items():
                if edge in before[1]:
                    early_excess[edge] = early_k * (
                        wave.table(load)[0] - wave.table(start_load)[0]
                        - (wave.table(wave.ceff)[0] - wave.table(before[1][edge].ceff)[0]))

            XL0, XE0, RL0, RE0 = self.XL0[k], self.XE0[k], self.RL0[k], self.RE0[k]
            predicted = self._predicted_slews(k, owner, master, driver, trial)
            for pin in sinks:
                timed = {}
                for early, table, delays in ((False, waves[0], elmore), (True, waves[1], early_elmore)):
                    for edge, wave in table.items():
                        timed[early, edge] = wave.load(delays.get(names[pin], 0.0))
                if len(timed) < 4:
                    continue
                wire = max(timed[False, 0][0], timed[False, 1][0])
                trial.WD[k][pin] = wire
                trial.pin_net[pin] = net
                for edge in (0, 1):
                    i, d = 2 * pin + edge, 2 * driver + edge
                    late = (XL0[i] - XL0[d]) - (RL0[i] - RL0[d])
                    early = (XE0[i] - XE0[d]) - (RE0[i] - RE0[d])
                    late = late if late == late and abs(late) != INF else 0.0
                    early = early if early == early and abs(early) != INF else 0.0
                    trial.moved_late[k][i] = late + late_k * (timed[False, edge][0] - wire)
                    trial.moved_early[k][i] = (early + early_k * (timed[True, edge][0] - wire)
                                               - early_excess.get(edge, 0.0))
                    trial.moved_slew[k][i] = timed[False, edge][1] - predicted[0][edge]
                    trial.moved_slew_early[k][i] = timed[True, edge][1] - predicted[1][edge]

    def _driver_waves(self, k, owner, master, arcs, late_pi, early_pi, trial):
        """({output edge: late wave}, {output edge: early wave}) of a driver, slowest and fastest."""
        corner, short = self.corners[k], self.pin_short
        late, early = {}, {}
        for source, target in arcs:
            for edge_in in (0, 1):
                index = 2 * source + edge_in
                for is_early, table, slews, (near, resistance, far) in (
                        (False, late, (trial.TL[k], self.TL[k]), late_pi),
                        (True, early, (trial.TE[k], self.TE[k]), early_pi)):
                    slew = slews[0].get(index, slews[1][index])
                    outputs = self.cache.edge(master, corner, short[source], short[target], edge_in,
                                              slew, near + far, is_early)
                    for edge_out in outputs:
                        def lookup(cap, edge_in=edge_in, edge_out=edge_out, slew=slew, source=source,
                                   target=target, is_early=is_early):
                            return self.cache.edge(master, corner, short[source], short[target], edge_in,
                                                   slew, cap, is_early)[edge_out]
                        wave = DriverWave.solve(lookup, near, resistance, far)
                        known = table.get(edge_out)
                        if known is None or (wave.slew < known.slew if is_early else wave.slew > known.slew):
                            table[edge_out] = wave
        return late, early

    def _predicted_slews(self, k, owner, master, driver, trial):
        """Late and early slew per edge that the driver will get from its own evaluation."""
        _, late_offsets, early_offsets = self._offsets(k, owner)
        L_trial, L_base = trial.L[k], self.L[k]
        shield_trial, shield = trial.shield[k], self.shield[k]

        def load(pin):
            net = self.net_of(pin, trial)
            if net < 0:
                return 0.0
            value = L_trial.get(net, L_base[net])
            return value + shield_trial.get(net, shield.get(net, 0.0))

        values = self.edge_values(k, owner, master,
                                  lambda index: trial.TL[k].get(index, self.TL[k][index]),
                                  lambda index: trial.TE[k].get(index, self.TE[k][index]), load)
        late, early = {0: -INF, 1: -INF}, {0: INF, 1: INF}
        for (source, target), per_edge in zip(self.inst_arcs[owner], values):
            if target != driver:
                continue
            for late_map, early_map in per_edge:
                for edge_out, (_, slew) in late_map.items():
                    late[edge_out] = max(late[edge_out], slew)
                for edge_out, (_, slew) in early_map.items():
                    early[edge_out] = min(early[edge_out], slew)
        for edge in (0, 1):
            t = 2 * driver + edge
            late[edge] = late[edge] + late_offsets.get(t, 0.0) if late[edge] != -INF else self.TL[k][t]
            early[edge] = early[edge] + early_offsets.get(t, 0.0) if early[edge] != INF else self.TE[k][t]
        return late, early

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
            merged = joined.scaled(self.settings.rebuilt_net_late).elmore(
                {pins[p]: caps[pins[p]] for p in sinks_in + sinks_out})
            ratio_near = self._wire_ratio(k, sinks_in + [buffer_in], base_near, trial)
            ratio_far = self._wire_ratio(k, sinks_out, base_far, trial)
            for pin in sinks_in:
                delays[pin] = merged[pins[pin]] * ratio_near
            for pin in sinks_out:
                delays[pin] = merged[pins[pin]] * ratio_far
            result.append(delays)
        return result

    def _shielding(self, trial, driver, net_in, near, joined, previous, buffer_in, sinks_in, sinks_out):
        """Record how much less than the merged net's total load its driver sees.

        The driver's delay is looked up at its effective load before the
        removal plus the growth of the effective capacitance, because the far
        wire's resistance shields most of its capacitance from the driver.
        Near is the driver's network before this removal, already joined
        across any buffer removed before it, so a chain grows step by step.
        """
        if near is None or joined is None:
            return
        pins = self.design.pin_names
        for k, corner in enumerate(self.corners):
            caps = {}
            for pin in sinks_in + sinks_out + [buffer_in]:
                owner = self.pin_inst[pin]
                value = (self.cache.pin_cap(self.master_of(owner, trial), self.pin_short[pin], corner)
                         if owner >= 0 else self.design.timing[self.scenarios[k]].cap[pin])
                caps[pins[pin]] = value if value == value else 0.0
            near_caps = {pins[p]: caps[pins[p]] for p in sinks_in + [buffer_in]}
            joined_caps = {pins[p]: caps[pins[p]] for p in sinks_in + sinks_out}
            before = self._settled_cap(k, driver, near, near_caps, trial)
            after = self._settled_cap(k, driver, joined.scaled(self.settings.rebuilt_net_late), joined_caps, trial)
            total = self.value(self.L, trial.L, k, net_in)
            shift = previous[k] + after - before - total
            trial.shield[k][net_in] = min(shift, 0.0)

    def _settled_cap(self, k, driver, network, pin_caps, trial):
        """Effective capacitance at the driver's own output transition, found by iteration."""
        owner = self.pin_inst[driver]
        load = sum(network.caps.values()) + sum(pin_caps.values())
        arcs = [arc for arc in self.inst_arcs[owner] if arc[1] == driver] if owner >= 0 else []
        if not arcs:
            return effective_cap(network, pin_caps, max(self.value(self.S, trial.S, k, driver), 1.0))
        source = arcs[0][0]
        master = self.master_of(owner, trial)
        corner = self.corners[k]
        for _ in range(3):
            try:
                _, slew = self.cache.delay(master, corner, self.pin_short[source], self.pin_short[driver],
                                           self.value(self.S, trial.S, k, source), load, False)
            except (KeyError, LookupError, ValueError):
                break
            # a 10 to 90 percent transition is four fifths of the full ramp
            load = effective_cap(network, pin_caps, max(slew / 0.8, 1.0))
        return load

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
        trial.visited = queued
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
        dirty = inst in trial.dirty
        for k in range(len(self.scenarios)):
            plan, targets, late_offsets, early_offsets = self._plan(k, inst)
            XL_trial, XE_trial, TL_trial, TE_trial = trial.XL[k], trial.XE[k], trial.TL[k], trial.TE[k]
            XL, XE, TL, TE = self.XL[k], self.XE[k], self.TL[k], self.TE[k]

            if dirty:
                values = self._trial_edge_values(trial, k, inst, master)
                trial.edge_cache[k][inst] = values
            else:
                values = self.edge_cache[k].get(inst)
                if values is None:
                    values = self._trial_edge_values(trial, k, inst, master)
                    self.edge_cache[k][inst] = values

            # A cell whose inputs this trial has not moved in this scenario
            # gives what it gave the last time from the same committed values.
            quiet = not dirty
            if quiet:
                for source, _, _ in plan:
                    if source in XL_trial or source in XE_trial or \
                            source + 1 in XL_trial or source + 1 in XE_trial:
                        quiet = False
                        break
            news = None
            if quiet:
                found = self.quiet_memo[k].get(inst)
                if found is not None and found[0] is values:
                    news = found[1]
            if news is None:
                news = self._cell_values(k, plan, targets, late_offsets, early_offsets, values,
                                         XL_trial, XE_trial, late_k, early_k)
                if quiet:
                    self.quiet_memo[k][inst] = (values, news)

            # new values of each target edge
            moved_pins = set()
            for t, late, early, slew, early_slew in news:
                moved = False
                if late is not None and abs(late - XL_trial.get(t, XL[t])) > epsilon:
                    XL_trial[t] = late
                    moved = True
                if early is not None and abs(early - XE_trial.get(t, XE[t])) > epsilon:
                    XE_trial[t] = early
                    moved = True
                if slew is not None and abs(slew - TL_trial.get(t, TL[t])) > epsilon:
                    TL_trial[t] = slew
                    moved = True
                if early_slew is not None and abs(early_slew - TE_trial.get(t, TE[t])) > epsilon:
                    TE_trial[t] = early_slew
                    moved = True
                if moved:
                    moved_pins.add(t // 2)
            for target in moved_pins:
                self._fold_slew(trial, k, target)
                trial.outputs.add(target)
                if target not in changed:
                    changed.append(target)
        return changed

    def _cell_values(self, k, plan, targets, late_offsets, early_offsets, values, XL_trial, XE_trial,
                     late_k, early_k):
        """[(target edge, late value, early value, late slew, early slew)] of one cell, None where unset."""
        XL, XE, XL0, XE0 = self.XL[k], self.XE[k], self.XL0[k], self.XE0[k]

        # the largest shift of each target edge over its arcs
        best, least, slew_late, slew_early = {}, {}, {}, {}
        for (s, t, entries), per_edge in zip(plan, values):
            for late_map, early_map in per_edge:
                late_value = XL_trial.get(s)
                late_shift = (XL[s] if late_value is None else late_value) - XL0[s]
                early_value = XE_trial.get(s)
                early_shift = (XE[s] if early_value is None else early_value) - XE0[s]
                row = entries[s & 1]
                for edge_out, (delay, slew) in late_map.items():
                    target = t + edge_out
                    entry = row[edge_out]
                    if entry is not None and entry[0] != INF:
                        shift = late_shift + late_k * (delay - entry[2]) - entry[0]
                        if shift > best.get(target, -INF):
                            best[target] = shift
                    if slew > slew_late.get(target, -INF):
                        slew_late[target] = slew
                for edge_out, (delay, slew) in early_map.items():
                    target = t + edge_out
                    entry = row[edge_out]
                    if entry is not None and entry[1] != INF:
                        shift = early_shift + early_k * (delay - entry[3]) + entry[1]
                        if shift < least.get(target, INF):
                            least[target] = shift
                    if slew < slew_early.get(target, INF):
                        slew_early[target] = slew
                s += 1

        news = []
        for t in targets:
            late = XL0[t] + best[t] if t in best else None
            early = XE0[t] + least[t] if t in least else None
            slew = slew_late[t] + late_offsets[t] if t in late_offsets and t in slew_late else None
            early_slew = slew_early[t] + early_offsets[t] if t in early_offsets and t in slew_early else None
            news.append((t, late, early, slew, early_slew))
        return news

    def _trial_edge_values(self, trial, k, inst, master):
        TL_trial, TE_trial, TL, TE = trial.TL[k], trial.TE[k], self.TL[k], self.TE[k]
        L_trial, L_base = trial.L[k], self.L[k]
        shield_trial, shield = trial.shield[k], self.shield[k]

        def late_slew(index):
            value = TL_trial.get(index)
            return TL[index] if value is None else value

        def early_slew(index):
            value = TE_trial.get(index)
            return TE[index] if value is None else value

        def load(pin):
            net = self.net_of(pin, trial)
            if net < 0:
                return 0.0
            value = L_trial.get(net)
            value = L_base[net] if value is None else value
            return value + shield_trial.get(net, shield.get(net, 0.0))

        return self.edge_values(k, inst, master, late_slew, early_slew, load)

    def _plan(self, k, inst):
        """The offsets of inst laid out for _evaluate_cell, with its target edges in a fixed order.

        Each arc gives (rise index of its source, rise index of its target,
        the base entry of every input and output edge pair or None).
        """
        found = self.cell_plans[k].get(inst)
        if found is not None:
            return found
        rows, late_offsets, early_offsets = self._offsets(k, inst)
        plan = []
        for (source, target), row in zip(self.inst_arcs[inst], rows):
            entries = tuple(tuple(row.get((edge_in, edge_out)) for edge_out in (0, 1)) for edge_in in (0, 1))
            plan.append((2 * source, 2 * target, entries))
        found = (plan, list(set(late_offsets) | set(early_offsets)), late_offsets, early_offsets)
        self.cell_plans[k][inst] = found
        return found

    def _fold_slew(self, trial, k, pin):
        TL_trial, TL = trial.TL[k], self.TL[k]
        rise, fall = 2 * pin, 2 * pin + 1
        value = max(TL_trial.get(rise, TL[rise]), TL_trial.get(fall, TL[fall]))
        if abs(value - self.S[k][pin]) > 1e-9 or pin in trial.S[k]:
            trial.S[k][pin] = value

    def _fan_out(self, trial, driver, heap, queued):
        net = trial.pin_net.get(driver, self.pin_net[driver])
        if net < 0:
            return
        epsilon = self.settings.epsilon_ps
        late_k, early_k = self.settings.derate_late, self.settings.derate_early
        moved_pins = trial.pin_net
        endpoint_pins = self.endpoint_pins
        scenarios = [(k, trial.XL[k], trial.XE[k], trial.TL[k], trial.TE[k], self.XL[k], self.XE[k],
                      self.TL[k], self.TE[k], trial.WD[k], self.WD[k])
                     for k in range(len(self.scenarios))]
        d_rise, d_fall = 2 * driver, 2 * driver + 1
        for sink in trial.net_sinks.get(net, self.net_sinks[net]):
            moved = slewed = False
            on_moved = sink in moved_pins
            for k, XL_trial, XE_trial, TL_trial, TE_trial, XL, XE, TL, TE, WD_trial, WD in scenarios:
                wire = WD_trial.get(sink)
                if wire is None:
                    wire = WD[sink]
                if on_moved:
                    offsets = (trial.moved_late[k], trial.moved_early[k], trial.moved_slew[k],
                               trial.moved_slew_early[k])
                else:
                    offsets = (self.woff_late[k], self.woff_early[k], self.woff_slew[k],
                               self.woff_slew_early[k])
                late_offsets, early_offsets, slew_offsets, early_slew_offsets = offsets
                pin_moved = False
                i = 2 * sink
                for d in (d_rise, d_fall):
                    late_off = late_offsets.get(i, 0.0)
                    early_off = early_offsets.get(i, 0.0)
                    slew_off = slew_offsets.get(i, 0.0)
                    early_slew_off = early_slew_offsets.get(i, 0.0)
                    drive_late = XL_trial.get(d, XL[d])
                    drive_early = XE_trial.get(d, XE[d])
                    new_late = drive_late + late_k * wire + late_off if drive_late != -INF else XL[i]
                    new_early = drive_early + early_k * wire + early_off if drive_early != INF else XE[i]
                    if new_late != new_late:
                        new_late = XL[i]
                    if new_early != new_early:
                        new_early = XE[i]
                    new_slew = TL_trial.get(d, TL[d]) + slew_off
                    new_early_slew = TE_trial.get(d, TE[d]) + early_slew_off
                    if abs(new_late - XL_trial.get(i, XL[i])) > epsilon:
                        XL_trial[i] = new_late
                        pin_moved = True
                    if abs(new_early - XE_trial.get(i, XE[i])) > epsilon:
                        XE_trial[i] = new_early
                        pin_moved = True
                    if abs(new_slew - TL_trial.get(i, TL[i])) > epsilon:
                        TL_trial[i] = new_slew
                        pin_moved = slewed = True
                    if abs(new_early_slew - TE_trial.get(i, TE[i])) > epsilon:
                        TE_trial[i] = new_early_slew
                        pin_moved = slewed = True
                    i += 1
                if pin_moved:
                    moved = True
                    self._fold_slew(trial, k, sink)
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

    def _edge_change(self, current, base, slacks, pin, late, extra=(0.0, 0.0)):
        """Change of an endpoint's worst slack from the changes of its edges' values.

        extra holds a further slack change of each edge, such as that of its
        setup or hold time.
        """
        news, olds, shifts = [], [], []
        for edge in (0, 1):
            i = 2 * pin + edge
            now, then = current(i), base[i]
            if abs(now) == INF or abs(then) == INF or now != now:
                continue
            shift = (then - now if late else now - then) + extra[edge]
            if slacks[i] != INF:
                news.append(slacks[i] + shift)
                olds.append(slacks[i])
            else:
                shifts.append(shift)
        if olds:
            return min(news) - min(olds)
        return min(shifts) if shifts else 0.0

    def _slack(self, k, pin, owner, trial=None):
        """Setup and hold slack of one endpoint, from its base slack and its edges' changes."""
        XL_trial = trial.XL[k] if trial else {}
        XE_trial = trial.XE[k] if trial else {}
        XL, XE = self.XL[k], self.XE[k]

        def late(index):
            value = XL_trial.get(index)
            return XL[index] if value is None else value

        def early(index):
            value = XE_trial.get(index)
            return XE[index] if value is None else value

        setup_extra = hold_extra = (0.0, 0.0)
        clock_setup = clock_hold = 0.0
        if owner >= 0 and owner in self.clock_pin:
            clock = self.clock_pin[owner]
            index = 2 * clock + self.clock_edge.get(owner, 0)
            clock_late = late(index) - self.XL0[k][index]
            clock_early = early(index) - self.XE0[k][index]
            if clock_early == clock_early and abs(clock_early) != INF:
                clock_setup = clock_early
            if clock_late == clock_late and abs(clock_late) != INF:
                clock_hold = -clock_late
            setup_extra, hold_extra = self._constraint_change(k, pin, owner, clock, index, trial)
        setup = (self.base_setup[k][pin] + clock_setup
                 + self._edge_change(late, self.XL0[k], self.slack_late0[k], pin, True, setup_extra))
        hold = (self.base_hold[k][pin] + clock_hold
                + self._edge_change(early, self.XE0[k], self.slack_early0[k], pin, False, hold_extra))
        return setup, hold

    def _constraint_change(self, k, pin, owner, clock, clock_index, trial):
        """Slack change of each data edge from the register's setup and hold times."""
        master = self.master_of(owner, trial)
        base = self.base_masters[owner]
        TL_trial = trial.TL[k] if trial else {}
        TE_trial = trial.TE[k] if trial else {}
        TL, TE, TL0, TE0 = self.TL[k], self.TE[k], self.TL0[k], self.TE0[k]
        late_now = tuple(TL_trial.get(2 * pin + edge, TL[2 * pin + edge]) for edge in (0, 1))
        early_now = tuple(TE_trial.get(2 * pin + edge, TE[2 * pin + edge]) for edge in (0, 1))
        late_then = (TL0[2 * pin], TL0[2 * pin + 1])
        early_then = (TE0[2 * pin], TE0[2 * pin + 1])
        clock_late = TL_trial.get(clock_index, TL[clock_index])
        clock_early = TE_trial.get(clock_index, TE[clock_index])
        if master == base and late_now == late_then and early_now == early_then and \
                clock_late == TL0[clock_index] and clock_early == TE0[clock_index]:
            return (0.0, 0.0), (0.0, 0.0)
        corner = self.corners[k]
        data, clock_name = self.pin_short[pin], self.pin_short[clock]
        constraint = self._constraint_edges
        try:
            setup_new = constraint(master, data, clock_name, corner, late_now, clock_early, True)
            setup_old = constraint(base, data, clock_name, corner, late_then, TE0[clock_index], True)
            hold_new = constraint(master, data, clock_name, corner, early_now, clock_late, False)
            hold_old = constraint(base, data, clock_name, corner, early_then, TL0[clock_index], False)
        except (AttributeError, KeyError, LookupError, ValueError):
            return (0.0, 0.0), (0.0, 0.0)
        setup = tuple(setup_old.get(name, 0.0) - setup_new.get(name, 0.0) for name in EDGE_NAMES)
        hold = tuple(hold_old.get(name, 0.0) - hold_new.get(name, 0.0) for name in EDGE_NAMES)
        return setup, hold

    def _constraint_edges(self, master, data, clock_name, corner, data_slews, clock_slew, setup):
        key = (master, data, clock_name, corner, data_slews, clock_slew, setup)
        found = self.constraint_memo.get(key)
        if found is None:
            if len(self.constraint_memo) > 1000000:
                self.constraint_memo.clear()
            found = self.cache.lib.constraint_edges(master, data, clock_name, corner, data_slews, clock_slew,
                                                    setup)
            self.constraint_memo[key] = found
        return found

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

    # footprints of trials
    def reads(self, trial):
        """(pins, nets, instances) whose committed values a trial was timed from.

        The sets are taken wide: every pin and net of each cell the trial
        evaluated, each driver it fanned out with all sinks of its net, and
        each endpoint with its register and clock pin.
        """
        design = self.design
        pins, nets, insts = set(), set(), set(trial.visited)
        insts.update(trial.masters)
        for inst in trial.visited:
            for pin in design.inst_pins[inst]:
                pins.add(pin)
                net = self.net_of(pin, trial)
                if net >= 0:
                    nets.add(net)
        for driver in list(trial.outputs) + list(trial.forced):
            pins.add(driver)
            net = self.net_of(driver, trial)
            if net >= 0:
                nets.add(net)
                pins.update(self.sinks_of(net, trial))
        for k in range(len(self.scenarios)):
            nets.update(trial.L[k])
            nets.update(trial.shield[k])
        for pin in trial.endpoints:
            pins.add(pin)
            owner = self.pin_inst[pin]
            if owner >= 0:
                insts.add(owner)
                if owner in self.clock_pin:
                    pins.add(self.clock_pin[owner])
        return pins, nets, insts

    def writes(self, trial):
        """(pins, nets, instances) whose committed values committing a trial changes."""
        pins, nets, insts = set(trial.pin_net), set(trial.net_sinks), set(trial.masters)
        insts.update(trial.dirty)
        insts.update(trial.removed)
        for k in range(len(self.scenarios)):
            for table in (trial.XL[k], trial.XE[k], trial.TL[k], trial.TE[k]):
                pins.update(index // 2 for index in table)
            pins.update(trial.S[k])
            pins.update(trial.WD[k])
            nets.update(trial.L[k])
            nets.update(trial.shield[k])
            insts.update(trial.edge_cache[k])
        return pins, nets, insts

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
                for edge in (0, 1):
                    i = 2 * pin + edge
                    self.woff_late[k][i] = trial.moved_late[k].get(i, 0.0)
                    self.woff_early[k][i] = trial.moved_early[k].get(i, 0.0)
                    self.woff_slew[k][i] = trial.moved_slew[k].get(i, 0.0)
                    self.woff_slew_early[k][i] = trial.moved_slew_early[k].get(i, 0.0)
        for net, sinks in trial.net_sinks.items():
            self.net_sinks[net] = list(sinks)
        pin_inst = self.pin_inst
        for k in range(len(self.scenarios)):
            quiet = self.quiet_memo[k]
            for changes in (trial.XL, trial.XE):
                for index in changes[k]:
                    quiet.pop(pin_inst[index // 2], None)
            for table, changes in ((self.XL, trial.XL), (self.XE, trial.XE), (self.TL, trial.TL),
                                   (self.TE, trial.TE)):
                row = table[k]
                for index, value in changes[k].items():
                    row[index] = value
                    self.touched_pins.add(index // 2)
            for table, changes in ((self.S, trial.S), (self.WD, trial.WD)):
                row = table[k]
                for index, value in changes[k].items():
                    row[index] = value
                    self.touched_pins.add(index)
            for net, value in trial.L[k].items():
                self.L[k][net] = value
            self.shield[k].update(trial.shield[k])
            for cache in (self.edge_cache[k], self.arc_cache[k]):
                for inst in trial.dirty:
                    cache.pop(inst, None)
            self.edge_cache[k].update(trial.edge_cache[k])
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

    def arc_gaps(self, k, inst, values=None):
        """(late gap, early gap) of every arc of inst in the committed state, in ps.

        A gap is how far the worst path through the arc stands from the worst
        path through its target edge, the smaller of its edge pairs; the
        critical arc has none.
        """
        rows, _, _ = self._offsets(k, inst)
        values = self.edge_cache[k].get(inst)
        if values is None:
            pin_net = self.pin_net
            values = self.edge_values(k, inst, self.masters[inst], self.TL[k].__getitem__,
                                      self.TE[k].__getitem__,
                                      lambda pin: self.L[k][pin_net[pin]] if pin_net[pin] >= 0 else 0.0)
            self.edge_cache[k][inst] = values
        late_k, early_k = self.settings.derate_late, self.settings.derate_early
        XL, XE, XL0, XE0 = self.XL[k], self.XE[k], self.XL0[k], self.XE0[k]
        result = []
        for (source, target), per_edge, row in zip(self.inst_arcs[inst], values, rows):
            late_gap = early_gap = INF
            for edge_in, (late_map, early_map) in enumerate(per_edge):
                s = 2 * source + edge_in
                for edge_out, (delay, _) in late_map.items():
                    t = 2 * target + edge_out
                    entry = row.get((edge_in, edge_out))
                    if entry is None or entry[0] == INF:
                        continue
                    shift = XL[s] - XL0[s] + late_k * (delay - entry[2]) - entry[0]
                    late_gap = min(late_gap, (XL[t] - XL0[t]) - shift)
                for edge_out, (delay, _) in early_map.items():
                    t = 2 * target + edge_out
                    entry = row.get((edge_in, edge_out))
                    if entry is None or entry[1] == INF:
                        continue
                    shift = XE[s] - XE0[s] + early_k * (delay - entry[3]) + entry[1]
                    early_gap = min(early_gap, shift - (XE[t] - XE0[t]))
            result.append((max(late_gap, 0.0), max(early_gap, 0.0)))
        return result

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
            best_pin, best_gap = -1, None
            for (source, target), gaps in zip(self.inst_arcs[owner], self.arc_gaps(k, owner)):
                if target != driver:
                    continue
                gap = gaps[0] if late else gaps[1]
                if best_gap is None or gap < best_gap:
                    best_pin, best_gap = source, gap
            pin = best_pin
        return insts, nets
