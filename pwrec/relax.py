# Lagrangian relaxation over Vt and size

from __future__ import annotations

import math
import time
from pathlib import Path

CRITICALITY_PS = 5.0
SLEW_STEP_PS = 2.0


def corner_scenarios(timer, corner):
    return [k for k, name in enumerate(timer.corners) if name == corner]


def price_unit(session):
    """Typical leakage saved per ps of delay by one step of a movable cell, in pW/ps."""
    timer, leakage = session.timer, session.leakage
    slow = corner_scenarios(timer, "slow")
    if not slow:
        return 1.0
    k = slow[0]
    ratios = []
    for inst in session.movable[:: max(1, len(session.movable) // 500)]:
        current = timer.masters[inst]
        lower = [m for m in session.candidates[inst] if leakage(m) < leakage(current) - 1e-9]
        if not lower:
            continue
        step = max(lower, key=leakage)
        try:
            cost = _worst_delay(timer, k, inst, step) - _worst_delay(timer, k, inst, current)
        except (KeyError, LookupError, ValueError):
            continue
        ratios.append((leakage(current) - leakage(step)) / max(cost, 0.5))
    if not ratios:
        return 1.0
    ratios.sort()
    return max(ratios[len(ratios) // 2], 1e-3)


def _worst_delay(timer, k, inst, master):
    values = _arc_values(timer, k, inst, master)
    return max((late for late, _, _ in values), default=0.0)


def _arc_values(timer, k, inst, master, load_change=None):
    pin_net = timer.pin_net
    loads = timer.L[k]

    def load(pin):
        net = pin_net[pin]
        if net < 0:
            return 0.0
        return loads[net] + (load_change or 0.0)

    return timer.arc_values(k, inst, master, timer.S[k].__getitem__, load)


class Multipliers:
    """Endpoint multipliers and their flow onto the arcs of the timing graph."""

    def __init__(self, session, unit):
        self.session = session
        self.unit = unit
        timer = session.timer
        self.slow = corner_scenarios(timer, "slow")
        self.fast = corner_scenarios(timer, "fast")
        self.setup = {k: {} for k in self.slow}
        self.hold = {k: {} for k in self.fast}
        self.window = 3.0 * max(max(session.settings.guard_band.values()), 1.0)

    def start(self):
        """Price every endpoint that stands near its floor at one unit, fading to zero over the window."""
        ledger = self.session.ledger
        timer = self.session.timer
        for k in self.slow:
            for pin, floor in ledger.floor_setup[k].items():
                room = timer.setup[k][pin] - floor
                self.setup[k][pin] = self.unit * max(0.0, 1.0 - room / self.window)
        for k in self.fast:
            for pin, floor in ledger.floor_hold[k].items():
                room = timer.hold[k][pin] - floor
                self.hold[k][pin] = self.unit * max(0.0, 1.0 - room / self.window)

    def update(self, iteration):
        """Subgradient step: raise the multiplier of an endpoint below its floor, lower the others."""
        ledger = self.session.ledger
        timer = self.session.timer
        step = self.unit / self.window / math.sqrt(iteration + 1.0)
        window = self.window

        # Clip the shortfall to one window. After the first iteration a path can
        # stand hundreds of ps below its floor, and an unclipped step would then
        # price its endpoint at many units at once.
        for k in self.slow:
            values = self.setup[k]
            for pin, floor in ledger.floor_setup[k].items():
                shortfall = min(window, max(-window, floor + 0.25 * window - timer.setup[k][pin]))
                values[pin] = max(0.0, values.get(pin, 0.0) + step * shortfall)
        for k in self.fast:
            values = self.hold[k]
            for pin, floor in ledger.floor_hold[k].items():
                shortfall = min(window, max(-window, floor + 0.25 * window - timer.hold[k][pin]))
                values[pin] = max(0.0, values.get(pin, 0.0) + step * shortfall)

    def snapshot(self):
        table = {("setup", k): dict(values) for k, values in self.setup.items()}
        table.update((("hold", k), dict(values)) for k, values in self.hold.items())
        return table

    def statistics(self, previous=None):
        """Endpoint multipliers in price units: how many are priced, their sum and largest, and the change."""
        unit = self.unit or 1.0
        figures = {}
        for check, table in (("setup", self.setup), ("hold", self.hold)):
            values = [value for k in table for value in table[k].values()]
            figures[f"{check}_priced"] = sum(1 for value in values if value > 0.0)
            figures[f"{check}_sum"] = sum(values) / unit
            figures[f"{check}_max"] = max(values, default=0.0) / unit
        figures["multiplier_change"] = _relative_change(self.snapshot(), previous)
        return figures

    def distribute(self):
        """Arc weights {inst: [late weight, early weight] per arc} and slew sensitivities.

        Each output pin's multiplier, the sum over its net's sinks, is split
        over the arcs into it by their criticality, so the flow into every
        node equals the flow out of it. A register's clock-to-output arcs
        take the flow of its outputs, and it ends there. The slew sensitivity
        of an input pin is the multiplier-weighted change of downstream delay
        per ps of its slew, propagated back one arc at a time.
        """
        timer = self.session.timer
        weights = {}
        sense = {}
        for late, scenarios, table in ((True, self.slow, self.setup), (False, self.fast, self.hold)):
            for k in scenarios:
                self._flow(timer, k, table[k], late, weights, sense)
        return weights, sense

    def _flow(self, timer, k, endpoint_values, late, weights, sense):
        flow = {pin: value for pin, value in endpoint_values.items() if value > 0.0}
        slope = {}
        if not flow:
            return
        column = 0 if late else 1
        for inst in reversed(timer.order):
            outputs = timer.inst_outputs[inst]
            if not outputs or inst in timer.removed:
                continue
            register = timer.is_sequential[inst]
            out_flow, out_slope = {}, {}
            for output in outputs:
                net = timer.pin_net[output]
                if net < 0:
                    continue
                total = sum(flow.get(sink, 0.0) for sink in timer.net_sinks[net])
                if total > 0.0:
                    out_flow[output] = total
                total_slope = sum(slope.get(sink, 0.0) for sink in timer.net_sinks[net])
                if total_slope != 0.0:
                    out_slope[output] = total_slope
            if not out_flow and not out_slope:
                continue
            arcs = timer.inst_arcs[inst]
            values = timer.arc_cache[k].get(inst)
            if values is None:
                values = _arc_values(timer, k, inst, timer.masters[inst])
                timer.arc_cache[k][inst] = values
            share = [0.0] * len(arcs)
            gaps = timer.arc_gaps(k, inst, values)
            for output, total in out_flow.items():
                ends = []
                for index, (source, target) in enumerate(arcs):
                    if target != output:
                        continue
                    gap = gaps[index][column]
                    if gap != gap or gap == math.inf:
                        gap = 1e9
                    ends.append((index, math.exp(-max(gap, 0.0) / CRITICALITY_PS)))
                norm = sum(weight for _, weight in ends)
                if norm <= 0.0:
                    continue
                for index, weight in ends:
                    share[index] = total * weight / norm
            row = weights.setdefault(inst, [[0.0, 0.0] for _ in arcs])
            master = timer.masters[inst]
            for index, ((source, target), (d_late, d_early, s_out)) in enumerate(zip(arcs, values)):
                row[index][column] += share[index]
                if register:
                    continue
                flow[source] = flow.get(source, 0.0) + share[index]
                downstream = out_slope.get(target, 0.0)
                if share[index] == 0.0 and downstream == 0.0:
                    continue
                # finite difference of delay and slew against input slew
                slew = timer.S[k][source]
                net = timer.pin_net[target]
                load = timer.L[k][net] if net >= 0 else 0.0
                corner = timer.corners[k]
                names = timer.pin_short
                try:
                    bumped, bumped_slew = timer.cache.delay(master, corner, names[source], names[target],
                                                            slew + SLEW_STEP_PS, load, not late)
                except (KeyError, LookupError, ValueError):
                    continue
                d_now = d_late if late else d_early
                gradient = share[index] * (bumped - d_now) / SLEW_STEP_PS
                gradient += downstream * (bumped_slew - s_out) / SLEW_STEP_PS
                slope[source] = slope.get(source, 0.0) + gradient
        for pin, value in slope.items():
            entry = sense.setdefault(pin, [0.0, 0.0])
            entry[column] += value


def blend(mean, weights, sense, share):
    """Move the mean arc weights and slew sensitivities the given share of the way to a new distribution.

    A mean of distributions that each conserve flow conserves it too.
    """
    if mean is None:
        return ({inst: [list(pair) for pair in row] for inst, row in weights.items()},
                {pin: list(pair) for pin, pair in sense.items()})
    mean_weights, mean_sense = mean
    keep = 1.0 - share
    for inst in set(mean_weights) | set(weights):
        new = weights.get(inst)
        old = mean_weights.get(inst)
        if old is None:
            mean_weights[inst] = [[share * late, share * early] for late, early in new]
        elif new is None:
            mean_weights[inst] = [[keep * late, keep * early] for late, early in old]
        else:
            mean_weights[inst] = [[keep * a + share * b, keep * c + share * d]
                                  for (a, c), (b, d) in zip(old, new)]
    for pin in set(mean_sense) | set(sense):
        late, early = mean_sense.get(pin, (0.0, 0.0))
        new_late, new_early = sense.get(pin, (0.0, 0.0))
        mean_sense[pin] = [keep * late + share * new_late, keep * early + share * new_early]
    return mean_weights, mean_sense


def _relative_change(now, before):
    """Sum of absolute changes over the sum of the new values, of two {key: {item: value}} tables."""
    if before is None:
        return None
    moved = total = 0.0
    for key, values in now.items():
        old = before.get(key, {})
        for item, value in values.items():
            moved += abs(value - old.get(item, 0.0))
            total += abs(value)
        for item, value in old.items():
            if item not in values:
                moved += abs(value)
    return moved / total if total > 0.0 else (0.0 if moved == 0.0 else None)


def _flat_weights(weights):
    return {"arcs": {(inst, index, column): value for inst, row in weights.items()
                     for index, pair in enumerate(row) for column, value in enumerate(pair) if value}}


def local_choice(session, inst, weights, sense, slow_k, fast_k, sizes_allowed):
    """The candidate of inst with the least leakage plus multiplier-weighted delay."""
    timer, leakage = session.timer, session.leakage
    current = timer.masters[inst]
    options = session.candidates[inst]
    if not sizes_allowed:
        options = [m for m in options if not session.is_size_change(session.start_masters[inst], m)]
    own = weights.get(inst)
    fanin = []
    for pin in session.design.inst_pins[inst]:
        if timer.pin_is_output[pin]:
            continue
        net = timer.pin_net[pin]
        if net < 0:
            continue
        driver = timer.net_driver[net]
        owner = timer.pin_inst[driver] if driver >= 0 else -1
        if owner >= 0 and owner in weights:
            fanin.append((pin, owner, driver))
    slopes = [(pin, sense[pin]) for pin in timer.inst_outputs[inst] if pin in sense]
    if own is None and not fanin and not slopes:
        return min(options, key=lambda m: (leakage(m) + _size_price(session, inst, m), m))

    # price each candidate at the current operating point
    best, best_cost = current, None
    base_slow = _arc_values(timer, slow_k, inst, current) if slow_k is not None else None
    base_fast = _arc_values(timer, fast_k, inst, current) if fast_k is not None else None
    driver_values = {}
    for master in options:
        cost = leakage(master) + _size_price(session, inst, master)
        if master == current:
            late_values, early_values = base_slow, base_fast
        else:
            late_values = _arc_values(timer, slow_k, inst, master) if slow_k is not None else None
            early_values = _arc_values(timer, fast_k, inst, master) if fast_k is not None else None
        if own is not None:
            for index, (w_late, w_early) in enumerate(own):
                if w_late and late_values:
                    cost += w_late * late_values[index][0]
                if w_early and early_values:
                    cost -= w_early * early_values[index][1]
        for pin, owner, driver in fanin:
            short = timer.pin_short[pin]
            for k, column in ((slow_k, 0), (fast_k, 1)):
                if k is None:
                    continue
                corner = timer.corners[k]
                change = (timer.cache.pin_cap(master, short, corner)
                          - timer.cache.pin_cap(current, short, corner))
                if change == 0.0:
                    continue
                row = weights[owner]
                now = driver_values.get((owner, k))
                if now is None:
                    now = driver_values[owner, k] = _arc_values(timer, k, owner, timer.masters[owner])
                then = driver_values.get((owner, k, change))
                if then is None:
                    then = driver_values[owner, k, change] = _arc_values(timer, k, owner, timer.masters[owner],
                                                                         load_change=change)
                for index, (source, target) in enumerate(timer.inst_arcs[owner]):
                    if target != driver or not row[index][column]:
                        continue
                    delta = then[index][column] - now[index][column]
                    cost += row[index][column] * delta if column == 0 else -row[index][column] * delta
        for pin, (s_late, s_early) in slopes:
            for k, values, base, sign, gradient in ((slow_k, late_values, base_slow, 1.0, s_late),
                                                    (fast_k, early_values, base_fast, -1.0, s_early)):
                if k is None or not gradient:
                    continue
                for index, (source, target) in enumerate(timer.inst_arcs[inst]):
                    if target == pin:
                        cost += sign * gradient * (values[index][2] - base[index][2])
        if best_cost is None or cost < best_cost - 1e-9:
            best, best_cost = master, cost
    return best


def _size_price(session, inst, master):
    nets = session.net_cost(inst, master)
    if nets is None:
        return 0.0
    return session.settings.touched_net_price_pw * len(nets)


def relax(session, config, pool=None):
    """Run the relaxation; the choices are committed in the timer and charged to the ledger."""
    settings = session.settings
    timer, ledger = session.timer, session.ledger
    iterations = settings.max_iterations
    stats = {"iterations": 0, "timer_updates": 0, "changed": 0}
    if iterations == 0 or not session.movable:
        return stats
    unit = price_unit(session)
    multipliers = Multipliers(session, unit)
    multipliers.start()
    slow = corner_scenarios(timer, "slow")
    fast = corner_scenarios(timer, "fast")
    slow_k = slow[0] if slow else None
    fast_k = fast[0] if fast else None
    sizes_allowed = settings.max_touched_nets == 0
    movable = sorted(session.movable, key=timer.level.__getitem__)
    applied = None
    history = []
    earlier = list(timer.masters)
    multipliers_before = weights_before = mean = None
    session.log(f"relaxation: {iterations} iterations, price unit {unit:.1f} pW/ps")
    for iteration in range(iterations):
        started = time.monotonic()
        # Price the cells with the mean of every distribution so far. The flow
        # of an endpoint goes to its worst path of the moment, so a fresh
        # distribution alone leaves the path that was worst before with no
        # weight, its cells fall back to low leakage, and it is worst again in
        # the next iteration.
        mean = blend(mean, *multipliers.distribute(), 1.0 / (iteration + 1.0))
        weights, sense = mean
        figures = multipliers.statistics(multipliers_before)
        arc_weights = _flat_weights(weights)
        figures["weight_change"] = _relative_change(arc_weights, weights_before)
        multipliers_before, weights_before = multipliers.snapshot(), arc_weights

        # choose every cell in topological order
        swaps = {}
        for inst in movable:
            choice = local_choice(session, inst, weights, sense, slow_k, fast_k, sizes_allowed)
            if choice != timer.masters[inst]:
                swaps[inst] = choice

        # count the kinds of change, and the cells that go back to the master they had before
        sized = sum(1 for inst, master in swaps.items() if session.is_size_change(timer.masters[inst], master))
        returned = sum(1 for inst, master in swaps.items() if master == earlier[inst])
        earlier = list(timer.masters)

        # time the batch and take it
        if swaps:
            trial = timer.evaluate(swaps=swaps)
            ledger.commit(("relax", iteration), trial)
        stats["changed"] += len(swaps)
        stats["iterations"] = iteration + 1
        deficit = len(ledger.violations())
        summary = timer.summary()
        worst_setup = min((summary[timer.scenarios[k]]["setup_wns"] for k in slow), default=0.0)
        worst_hold = min((summary[timer.scenarios[k]]["hold_wns"] for k in fast), default=0.0)
        row = {"iteration": iteration + 1, "swaps": len(swaps), "vt_changes": len(swaps) - sized,
               "size_changes": sized, "returned": returned, "below_floor": deficit,
               "leakage_pw": round(session.engine_leakage(), 1),
               "cell_leakage_pw": round(session.engine_leakage(cells_only=True), 1),
               "worst_setup_ps": round(worst_setup, 3), "worst_hold_ps": round(worst_hold, 3)}
        for k in slow:
            row[f"{timer.scenarios[k]}_setup_wns_ps"] = round(summary[timer.scenarios[k]]["setup_wns"], 3)
            row[f"{timer.scenarios[k]}_setup_tns_ps"] = round(summary[timer.scenarios[k]]["setup_tns"], 3)
        for k in fast:
            row[f"{timer.scenarios[k]}_hold_wns_ps"] = round(summary[timer.scenarios[k]]["hold_wns"], 3)
            row[f"{timer.scenarios[k]}_hold_tns_ps"] = round(summary[timer.scenarios[k]]["hold_tns"], 3)
        for key, value in figures.items():
            row[key] = value if value is None or isinstance(value, int) else round(value, 4)
        row["seconds"] = round(time.monotonic() - started, 2)
        row["timer_update"] = 0
        history.append(row)
        session.log(f"relaxation {iteration + 1}: {len(swaps)} swaps ({sized} sizes, {returned} back), "
                    f"{deficit} accounts below floor, cell leakage {row['cell_leakage_pw'] / 1e6:.4f} uW, "
                    f"worst setup {worst_setup:.2f} ps, worst hold {worst_hold:.2f} ps, "
                    f"setup multipliers {figures['setup_priced']} summing to {figures['setup_sum']:.1f} units, "
                    f"{row['seconds']} s")

        # resynchronize with the timer processes
        if pool is not None and ((iteration + 1) % settings.timer_update_every == 0 or
                                 iteration + 1 == iterations):
            applied = timer_update(session, config, pool, applied, iteration + 1)
            stats["timer_updates"] += 1
            rebased = timer.summary()
            row["timer_update"] = 1
            row["rebased_below_floor"] = len(ledger.violations())
            row["rebased_worst_setup_ps"] = round(min((rebased[timer.scenarios[k]]["setup_wns"] for k in slow),
                                                      default=0.0), 3)
        # stop once nothing moves and every account is whole, since the
        # multipliers of an account below its floor still rise
        if not swaps and iteration > 0 and not deficit:
            break
        multipliers.update(iteration)
    stats["history"] = history
    stats["price_unit_pw_per_ps"] = round(unit, 3)
    if pool is not None and applied is not None:
        pool.revert(applied)
    return stats


def write_iterations(path, history):
    """Write the relaxation's record, one row per iteration, as a TSV file."""
    columns = [] if history else ["iteration"]
    for row in history:
        columns.extend(key for key in row if key not in columns)
    lines = ["\t".join(columns)]
    for row in history:
        lines.append("\t".join("-" if row.get(key) is None else str(row[key]) for key in columns))
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return path


def timer_update(session, config, pool, applied, iteration, label=None):
    """Send the choices so far to the timer processes and recalibrate from their re-export."""
    from .changes import ChangeList, sha256_file, write_changes
    from .engine import option
    timer = session.timer
    work = Path(option(config, "work", default="."))
    folder = work / "relax"
    folder.mkdir(parents=True, exist_ok=True)
    database = option(config, "database", default=None)
    sha = option(config, "start_sha256", default=None)
    if sha is None:
        if database is None:
            raise ValueError("the configuration names no start database for timer updates")
        sha = sha256_file(database)
    edits = [edit for edit in session.edits() if edit.kind != "remove"]
    tag = label or f"{iteration:03d}"
    path = folder / f"changes.{tag}.txt"
    write_changes(path, ChangeList(sha, str(database), str(option(config, "name", default="")), edits))
    if applied is not None:
        pool.revert(applied)
    pool.apply(path)

    # Re-export every pin. A change moves the slack of its whole fan-in cone
    # as well as the arrivals downstream, and the engine's base is slack.
    names = list(session.design.pin_names)
    out_root = folder / f"export.{tag}"
    pool.export_pins(names, out_root)
    session.design.refresh(out_root)
    timer.rebase()
    timer.refresh_endpoints()
    session.log(f"timer update after {label or f'iteration {iteration}'}: {len(edits)} edits, "
                f"{len(names)} pins re-exported")
    return path
