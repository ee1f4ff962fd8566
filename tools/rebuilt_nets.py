#!/usr/bin/env python3
# Merged nets, joined and routed

"""Compare each merged net's joined start networks with the net the router built.

Every group of removed buffers is joined from the start SPEF as the engine
joins it, and the routed net is found in the routed SPEF by the group's
driver pin. Both are timed with the same sink pin capacitances, so the
ratio of their Elmore delays measures the wire alone.
"""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from pwrec.changes import ChangeListError, read_changes  # noqa: E402
from pwrec.spef import SpefError, join_at_buffer, read_spef, unescape  # noqa: E402

PERCENTILES = (1, 5, 10, 50, 90, 95, 99)
RATIO_FLOOR_PS = 0.05
FANOUT_CLASSES = (("1-2", 1, 2), ("3-5", 3, 5), ("6-15", 6, 15), ("16-30", 16, 30),
                  ("over 30", 31, None))
COLUMNS = ("net", "buffers", "sinks", "pin", "joined_elmore_ps", "routed_elmore_ps",
           "joined_path_ohm", "routed_path_ohm")


class MeasureError(Exception):
    pass


def say(message):
    print(f"rebuilt_nets: {message}", flush=True)


def read_pin_caps(path):
    """Input pin capacitance (fF) of every pin of the table that has one."""
    path = Path(path)
    if not path.is_file():
        raise MeasureError(f"{path}: file not found")
    caps = {}
    with open(path, encoding="utf-8") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for column in ("pin", "dir", "cap"):
            if column not in header:
                raise MeasureError(f"{path}:1: no column '{column}' in the header")
        pin_column, dir_column, cap_column = (header.index(name) for name in ("pin", "dir", "cap"))
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise MeasureError(f"{path}:{number}: expected {len(header)} fields, "
                                   f"found {len(fields)}")
            if fields[dir_column] != "in" or fields[cap_column] == "-":
                continue
            try:
                caps[unescape(fields[pin_column])] = float(fields[cap_column])
            except ValueError:
                raise MeasureError(f"{path}:{number}: cannot read cap "
                                   f"'{fields[cap_column]}'") from None
    return caps


def buffer_pins(spef, removed):
    """Input pin, input net, output pin and output net of every removed buffer."""
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for name in spef.net_names():
        network = spef.net(name)
        if network.driver is not None:
            owner = network.driver.rpartition("/")[0]
            if owner in removed:
                outputs[owner].append((network.driver, name))
        for sink in network.sinks:
            owner = sink.rpartition("/")[0]
            if owner in removed:
                inputs[owner].append((sink, name))

    pins = {}
    for buffer in removed:
        if len(inputs[buffer]) != 1 or len(outputs[buffer]) != 1:
            raise MeasureError(f"removed buffer {buffer} has {len(inputs[buffer])} input and "
                               f"{len(outputs[buffer])} output pins on nets of {spef.path}, "
                               f"expected one each")
        (in_pin, in_net), = inputs[buffer]
        (out_pin, out_net), = outputs[buffer]
        pins[buffer] = (in_pin, in_net, out_pin, out_net)
    return pins


def merged_groups(pins):
    """Removed buffers by the input net of the first buffer of their chain, each with its depth."""
    driven_by = {out_net: buffer for buffer, (_, _, _, out_net) in pins.items()}
    groups = defaultdict(list)
    for buffer, (_, in_net, _, _) in pins.items():
        net, depth = in_net, 0
        while net in driven_by:
            net = pins[driven_by[net]][1]
            depth += 1
            if depth > len(pins):
                raise MeasureError(f"removed buffers around {buffer} form a loop")
        groups[net].append((depth, buffer))
    return {net: [buffer for _, buffer in sorted(members)] for net, members in groups.items()}


def join_group(spef, root, buffers, pins):
    """Join the start networks of a group buffer by buffer, nearest the driver first."""
    joined = spef.net(root)
    for buffer in buffers:
        in_pin, _, out_pin, out_net = pins[buffer]
        joined = join_at_buffer(joined, spef.net(out_net), in_pin, out_pin)
    return joined


def path_resistance(network):
    """Resistance (ohm) between the driver and every sink, the effective one where wires loop."""
    index = {node: position for position, node in enumerate(network.nodes)}
    neighbours = [[] for _ in network.nodes]
    for first, second, ohms in network.resistors:
        neighbours[index[first]].append((index[second], ohms))
        neighbours[index[second]].append((index[first], ohms))

    # walk from the driver, summing resistance down the first path found
    root = index[network.driver]
    distance = {root: 0.0}
    order = [root]
    for node in order:
        for other, ohms in neighbours[node]:
            if other not in distance:
                distance[other] = distance[node] + ohms
                order.append(other)
    for sink in network.sinks:
        if index[sink] not in distance:
            raise MeasureError(f"sink {sink} of net {network.name} has no wire to its driver")
    edges = sum(len(neighbours[node]) for node in order) // 2
    if edges == len(order) - 1:
        return {sink: distance[index[sink]] for sink in network.sinks}

    # solve the conductance matrix with the driver as ground
    others = order[1:]
    position = {node: k for k, node in enumerate(others)}
    conductance = np.zeros((len(others), len(others)))
    for node in others:
        for other, ohms in neighbours[node]:
            if ohms <= 0.0:
                raise MeasureError(f"net {network.name} has a loop with a resistor of zero ohm")
            conductance[position[node], position[node]] += 1.0 / ohms
            if other in position:
                conductance[position[node], position[other]] -= 1.0 / ohms
    columns = [position[index[sink]] for sink in network.sinks]
    unit = np.zeros((len(others), len(columns)))
    unit[columns, range(len(columns))] = 1.0
    solved = np.linalg.solve(conductance, unit)
    return {sink: float(solved[column, k]) for k, (sink, column)
            in enumerate(zip(network.sinks, columns))}


def measure(start_path, routed_path, changes_path, pins_path):
    """One row per sink of every merged net, and the number of groups."""
    for path in (start_path, routed_path, changes_path, pins_path):
        if not Path(path).is_file():
            raise MeasureError(f"{path}: file not found")

    # read the removals and pin loads
    changes = read_changes(changes_path)
    removed = {unescape(edit.inst) for edit in changes.removals()}
    if not removed:
        raise MeasureError(f"{changes_path}: the change list removes no buffer, nothing to measure")
    say(f"{len(removed)} removed buffers in {changes_path}")
    pin_caps = read_pin_caps(pins_path)
    say(f"{len(pin_caps)} input pin capacitances in {pins_path}")

    # find each buffer's nets and group the chains
    start = read_spef(start_path)
    pins = buffer_pins(start, removed)
    groups = merged_groups(pins)
    say(f"{len(groups)} merged nets in {start_path}")

    # index the routed nets by driver pin
    routed = read_spef(routed_path)
    by_driver = {}
    for name in routed.net_names():
        driver = routed.net(name).driver
        if driver is not None:
            by_driver[driver] = name
    say(f"{len(by_driver)} driven nets in {routed_path}")

    rows = []
    for root in sorted(groups):
        buffers = groups[root]
        joined = join_group(start, root, buffers, pins)
        if joined.driver is None:
            raise MeasureError(f"merged net {root} has no driver in {start_path}")
        routed_name = by_driver.get(joined.driver)
        if routed_name is None:
            raise MeasureError(f"no net of {routed_path} is driven by {joined.driver}, "
                               f"the driver of merged net {root}")
        rebuilt = routed.net(routed_name)

        # both networks must load exactly the same pins
        if sorted(joined.sinks) != sorted(rebuilt.sinks):
            only_joined = sorted(set(joined.sinks) - set(rebuilt.sinks))
            only_routed = sorted(set(rebuilt.sinks) - set(joined.sinks))
            raise MeasureError(f"merged net {root} and routed net {routed_name} differ in sinks "
                               f"(joined only: {', '.join(only_joined[:5]) or '-'}; "
                               f"routed only: {', '.join(only_routed[:5]) or '-'})")
        missing = [sink for sink in joined.sinks if sink not in pin_caps]
        if missing:
            raise MeasureError(f"{pins_path} gives no capacitance for sink "
                               f"{missing[0]} of merged net {root}")
        loads = {sink: pin_caps[sink] for sink in joined.sinks}

        joined_delay = joined.elmore(loads)
        routed_delay = rebuilt.elmore(loads)
        joined_ohms = path_resistance(joined)
        routed_ohms = path_resistance(rebuilt)
        for sink in joined.sinks:
            rows.append((root, len(buffers), len(joined.sinks), sink, joined_delay[sink],
                         routed_delay[sink], joined_ohms[sink], routed_ohms[sink]))
    return rows, len(groups)


def fanout_class(sinks):
    for label, low, high in FANOUT_CLASSES:
        if sinks >= low and (high is None or sinks <= high):
            return label
    raise MeasureError(f"no fanout class for {sinks} sinks")


def percentile_line(label, values, groups, digits):
    cells = [f"{label:<8}", f"{groups:>5}", f"{len(values):>6}"]
    if values:
        cells += [f"{value:>7.{digits}f}" for value in np.percentile(values, PERCENTILES)]
    else:
        cells += [f"{'-':>7}"] * len(PERCENTILES)
    return " ".join(cells)


def summary(rows, measured):
    """The printed tables: ratio and growth percentiles, overall and by fanout class."""
    head = (f"{'class':<8} {'nets':>5} {'sinks':>6} "
            + " ".join(f"{'p' + str(q):>7}" for q in PERCENTILES))
    classes = [("all", rows)] + [(label, [row for row in rows if fanout_class(row[2]) == label])
                                 for label, _, _ in FANOUT_CLASSES]
    lines = [f"{len(rows)} sinks of {measured} merged nets measured "
             f"({sum(1 for row in rows if row[4] > RATIO_FLOOR_PS)} with joined Elmore "
             f"above {RATIO_FLOOR_PS} ps)",
             "",
             f"Ratio of routed to joined Elmore delay, sinks with joined Elmore above "
             f"{RATIO_FLOOR_PS} ps",
             head]
    for label, members in classes:
        timed = [row for row in members if row[4] > RATIO_FLOOR_PS]
        lines.append(percentile_line(label, [row[5] / row[4] for row in timed],
                                     len({row[0] for row in timed}), 2))
    lines += ["", "Elmore growth, routed minus joined (ps), every sink", head]
    for label, members in classes:
        lines.append(percentile_line(label, [row[5] - row[4] for row in members],
                                     len({row[0] for row in members}), 2))
    return "\n".join(lines)


def write_rows(path, rows):
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for net, buffers, sinks, pin, joined_ps, routed_ps, joined_ohm, routed_ohm in rows:
            stream.write(f"{net}\t{buffers}\t{sinks}\t{pin}\t{joined_ps:.4f}\t{routed_ps:.4f}\t"
                         f"{joined_ohm:.2f}\t{routed_ohm:.2f}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start_spef", help="SPEF of the start database")
    parser.add_argument("routed_spef", help="SPEF of the routed, edited design")
    parser.add_argument("changes", help="the change list that was routed")
    parser.add_argument("pins", help="pins.tsv of a timer export of the start")
    parser.add_argument("--out", required=True, help="TSV written with one row per sink")
    args = parser.parse_args(argv)

    try:
        rows, measured = measure(args.start_spef, args.routed_spef, args.changes, args.pins)
    except (MeasureError, SpefError, ChangeListError) as error:
        print(f"rebuilt_nets: error: {error}", file=sys.stderr)
        return 2

    write_rows(args.out, rows)
    say(f"{len(rows)} rows written to {args.out}")
    print(summary(rows, measured), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
