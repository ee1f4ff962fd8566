#!/usr/bin/env python3
# Pass summary and CI gate

"""Print a pass's figures and the bar table of the result it delivered, and gate CI on it.

Every bar of the delivered result must be met, except those named with
--allow-miss, which are printed as listed misses. A bar table that is
missing, unreadable or lacks a bar family fails, and so does a dont-touch
instance of the start that the delivered layout no longer holds as it was,
or a pass record that names no delivered change list.
"""

import argparse
import csv
import json
import sys
from pathlib import Path

COLUMNS = ["bar", "scenario", "base", "result", "met", "note"]

# bars that every comparison must hold, each found by any of its words
REQUIRED = {
    "area": ("area",),
    "setup WNS": ("setup wns",),
    "setup TNS": ("setup tns",),
    "passing endpoints": ("passing endpoint",),
    "hold": ("hold",),
    "slew": ("slew",),
    "capacitance": ("capacitance",),
    "fanout": ("fanout",),
    "routing": ("router", "routing"),
}


class GateError(Exception):
    pass


def read_bars(path):
    """Rows of a bars.tsv as dicts; raise GateError on any line that does not parse."""
    path = Path(path)
    if not path.is_file():
        raise GateError(f"{path} is missing")
    with open(path, encoding="utf-8", newline="") as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise GateError(f"{path}: header is not {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[4] not in ("yes", "no") or not fields[0]:
            raise GateError(f"{path}:{number}: cannot read {line!r}")
        rows.append(dict(zip(COLUMNS, fields)))
    if not rows:
        raise GateError(f"{path}: no bars")
    return rows


def judge_bars(rows, allow_miss):
    """(misses allowed, failures) of a bar table; a failure is a missed bar or a missing family."""
    allowed, failures = [], []
    for row in rows:
        if row["met"] == "yes":
            continue
        label = f"{row['bar']} ({row['scenario']}): {row['base']} -> {row['result']} {row['note']}".rstrip()
        if any(row["bar"].startswith(prefix) for prefix in allow_miss):
            allowed.append(label)
        else:
            failures.append(label)
    names = [row["bar"].lower() for row in rows]
    for family, words in REQUIRED.items():
        if not any(word in name for word in words for name in names):
            failures.append(f"no {family} bar in the table")
    return allowed, failures


def read_components(def_path):
    """Instance name to (master, x, y) of a DEF's COMPONENTS section."""
    components = {}
    inside = False
    statement = ""
    with open(def_path, encoding="utf-8") as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            tokens = statement.split()
            statement = ""
            if len(tokens) < 3 or tokens[0] != "-":
                continue
            place = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and index + 3 < len(tokens):
                    place = (tokens[index + 2], tokens[index + 3])
                    break
            components[tokens[1].replace("\\", "")] = (tokens[2], place)
    if not components:
        raise GateError(f"{def_path}: no COMPONENTS section")
    return components


def judge_dont_touch(start_cells, start_def, result_def):
    """Failures for dont-touch instances of the start that the result lost, resized or moved."""
    held = []
    with open(start_cells, encoding="utf-8") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames is None or "dont_touch" not in reader.fieldnames:
            raise GateError(f"{start_cells}: no dont_touch column")
        held = [row["inst"].replace("\\", "") for row in reader if row["dont_touch"] == "1"]
    start = read_components(start_def)
    result = read_components(result_def)
    failures = []
    for name in held:
        if name not in start:
            failures.append(f"dont-touch {name} is not in the start layout {start_def}")
        elif name not in result:
            failures.append(f"dont-touch {name} was removed")
        elif result[name] != start[name]:
            failures.append(f"dont-touch {name} changed from {start[name]} to {result[name]}")
    return held, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("work", help="the pass's work folder, with pass.json")
    parser.add_argument("--gate", action="store_true", help="exit 1 unless every bar not allowed to miss is met")
    parser.add_argument("--allow-miss", action="append", default=[],
                        help="start of a bar name that may be missed and is listed")
    parser.add_argument("--bars", help="judge this bars.tsv instead of the delivered result's")
    parser.add_argument("--start-def", help="DEF of the start layout, for the dont-touch check")
    args = parser.parse_args()

    work = Path(args.work)
    failures = []
    try:
        if args.bars:
            bars_path = Path(args.bars)
        else:
            pass_json = work / "pass.json"
            if not pass_json.is_file():
                raise GateError(f"{pass_json} is missing")
            figures = json.loads(pass_json.read_text())
            delivered = work / figures["delivered"]
            bars_path = delivered / "compare" / "bars.tsv"
            report = delivered / "compare" / "report.txt"
            print(f"pass: {figures['design']}, delivered {figures['delivered']}, "
                  f"bars {'met' if figures['met'] else 'MISSED'}, {figures['wall_seconds'] / 60:.1f} min")
            print(f"pass: edits {figures['edits']}, guard band {figures['guard_band_ps']} ps")

            # the one list from the start that rebuilds the delivered result
            listed = figures.get("delivered_changes")
            if not listed or not (work / listed["path"]).is_file():
                failures.append(f"{pass_json} names no delivered change list, or it is missing")
            else:
                print(f"pass: delivered list {work / listed['path']}, edits {listed['edits']}, "
                      f"masters of {listed['instances_matched']} instances matched")
            for step, seconds in figures["steps"].items():
                print(f"pass: step {step:<24} {seconds / 60:6.1f} min")
            if report.is_file():
                print(report.read_text())
            else:
                failures.append(f"{report} is missing")
        rows = read_bars(bars_path)
        allowed, missed = judge_bars(rows, args.allow_miss)
        failures += missed
        print(f"gate: {len(rows)} bars read from {bars_path}")
        for label in allowed:
            print(f"gate: listed miss: {label}")

        # dont-touch instances of the start, held in the delivered layout
        if args.start_def:
            held, lost = judge_dont_touch(work / "export" / "typical" / "cells.tsv", args.start_def,
                                          work / "result.def")
            failures += lost
            print(f"gate: {len(held)} dont-touch instances checked, {len(lost)} changed")
    except (GateError, OSError, KeyError, ValueError) as error:
        failures.append(str(error))

    for label in failures:
        print(f"gate: FAIL: {label}")
    if failures:
        print(f"gate: {len(failures)} failures")
        return 1 if args.gate else 0
    print("gate: every bar that must hold is met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
