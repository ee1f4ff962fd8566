# Guard band from reroute noise

from __future__ import annotations

import json
import math
from pathlib import Path


def edited_endpoints(design, is_sequential, edited):
    """Names of the endpoints whose timing an edit can reach.

    An edit changes its own arcs and the load on its input nets, so the
    search starts from every net on an edited cell and follows the data
    forward to the registers. A register reached at a pin that is not an
    endpoint (its clock pin) launches new arrivals as well, so the search
    goes on through its outputs.
    """
    endpoints = set(design.endpoint_pins())
    nets = set()
    for name in edited:
        inst = design.inst_index.get(name)
        if inst is not None:
            nets.update(design.inst_nets(inst))
    reached, seen_insts = set(), set()
    stack = list(nets)
    seen_nets = set(stack)
    while stack:
        net = stack.pop()
        for sink in design.net_sinks[net]:
            if sink in endpoints:
                reached.add(sink)
            owner = design.pin_inst[sink]
            if owner < 0 or owner in seen_insts:
                continue
            if is_sequential[owner] and sink in endpoints:
                continue
            seen_insts.add(owner)
            for pin in design.inst_pins[owner]:
                if design.pin_is_output[pin] and design.pin_net[pin] >= 0 and design.pin_net[pin] not in seen_nets:
                    seen_nets.add(design.pin_net[pin])
                    stack.append(design.pin_net[pin])
        driver = design.net_driver[net]
        if driver >= 0 and driver in endpoints:
            reached.add(driver)
    return {design.pin_names[pin] for pin in reached}


def _read_endpoints(path):
    values = {}
    with open(path, encoding="utf-8") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:3] != ["pin", "setup_slack", "hold_slack"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in stream:
            pin, setup, hold = line.rstrip("\n").split("\t")
            values[pin] = (None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    return values


def measure(config, base_judge, result_judge, touched):
    """Slack lost on untouched endpoints after a route, by corner role.

    The figure for a role is the largest loss of setup or hold slack, over
    both modes, on endpoints that no edit reaches; what moved them is the
    route alone. Returns {role: {"spread_ps", "p99_ps", "endpoints"}}.
    """
    roles = {corner.name: corner.role for corner in config.corners}
    losses = {}
    for path in sorted(Path(base_judge).glob("endpoints_*.tsv")):
        other = Path(result_judge) / path.name
        if not other.is_file():
            raise FileNotFoundError(f"{other}: no endpoint table for {path.name}")
        _, _, corner = path.stem.removeprefix("endpoints_").rpartition("_")
        role = roles.get(corner)
        if role is None:
            raise ValueError(f"{path}: corner {corner} is not configured")
        before, after = _read_endpoints(path), _read_endpoints(other)
        for pin, (setup, hold) in before.items():
            if pin in touched or pin not in after:
                continue
            for old, new in ((setup, after[pin][0]), (hold, after[pin][1])):
                if old is not None and new is not None:
                    losses.setdefault(role, []).append(old - new)
    if not losses:
        raise ValueError(f"{base_judge}: no endpoint tables")
    figures = {}
    for role, values in sorted(losses.items()):
        values.sort()
        p99 = values[min(len(values) - 1, math.ceil(0.99 * len(values)) - 1)]
        figures[role] = {"spread_ps": round(max(0.0, values[-1]), 2), "p99_ps": round(max(0.0, p99), 2),
                         "endpoints": len(values)}
    return figures


def write(path, figures, source):
    with open(path, "w", encoding="utf-8") as stream:
        json.dump({"source": source, "roles": figures}, stream, indent=2)
        stream.write("\n")
