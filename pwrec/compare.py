# Comparison of two judged databases

from __future__ import annotations

import json
import math
import sys
from pathlib import Path

LEAKAGE_CUT = 0.15
ELECTRICAL = (("max_slew_violations", "slew violations"),
              ("max_cap_violations", "capacitance violations"),
              ("max_fanout_violations", "fanout violations"))


class CompareError(ValueError):
    pass


def _load_judgement(folder):
    path = Path(folder) / "judge.json"
    try:
        with open(path, encoding="utf-8") as stream:
            figures = json.load(stream)
    except FileNotFoundError:
        raise CompareError(f"{path} not found") from None
    except (OSError, ValueError) as error:
        raise CompareError(f"{path} is unreadable: {error}") from None
    if not isinstance(figures.get("scenarios"), dict) or not isinstance(figures.get("leakage"), dict):
        raise CompareError(f"{path} lacks its scenarios or leakage section")
    return figures


def _read_endpoints(path):
    """{pin: (setup slack, hold slack)} in ps, infinite where unconstrained."""
    slacks = {}
    with open(path, encoding="utf-8") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:3] != ["pin", "setup_slack", "hold_slack"]:
            raise CompareError(f"{path}: unexpected header {header}")
        for number, raw in enumerate(stream, start=2):
            fields = raw.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise CompareError(f"{path}:{number}: expected 3 fields")
            try:
                slacks[fields[0]] = tuple(math.inf if text == "-" else float(text) for text in fields[1:])
            except ValueError:
                raise CompareError(f"{path}:{number}: slack is not a number") from None
    return slacks


def _router_violations(source, what):
    """Router violation count from an int, a route.json or a folder holding one."""
    if isinstance(source, int) and not isinstance(source, bool):
        return source
    if source is None:
        raise CompareError(f"no {what} given")
    path = Path(source)
    if path.is_dir():
        candidates = [path / "route.json", path.parent / "route.json"]
        path = next((candidate for candidate in candidates if candidate.is_file()), candidates[0])
    try:
        with open(path, encoding="utf-8") as stream:
            value = json.load(stream)["router_violations"]
    except FileNotFoundError:
        raise CompareError(f"{what} {path} not found") from None
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CompareError(f"{what} {path} is unreadable: {error}") from None
    if not isinstance(value, int):
        raise CompareError(f"{what} {path} has no integer router_violations")
    return value


def _rerouted(result_dir):
    """False when the replay kept every wire of the start, else True or None."""
    for path in (Path(result_dir) / "route.json", Path(result_dir).parent / "route.json"):
        if path.is_file():
            try:
                return json.loads(path.read_text()).get("rerouted")
            except ValueError:
                return None
    return None


def _finite(value):
    return value if isinstance(value, float) and math.isfinite(value) else None


def _fails(slack):
    return slack is not None and slack < 0


def _endpoint_changes(scenario, base, result):
    """Rows for every endpoint and check that passes on one side and fails on the other.

    Slack is None where the endpoint is missing or unconstrained. An
    endpoint that passes in the base and is missing from the result counts
    as failing there, as in the setup bar. One that fails in the result and
    is missing from the base is listed too.
    """
    changes = []
    for pin in sorted(set(base) | set(result)):
        for index, check in enumerate(("setup", "hold")):
            before = _finite(base[pin][index]) if pin in base else None
            after = _finite(result[pin][index]) if pin in result else None
            if pin not in base:
                changed = _fails(after)
            elif pin not in result:
                changed = not _fails(before)
            else:
                changed = _fails(before) != _fails(after)
            if changed:
                changes.append({"scenario": scenario, "check": check, "pin": pin,
                                "base_slack": before, "result_slack": after,
                                "fails": pin not in result or _fails(after)})
    return changes


def _number(figures, key, where):
    value = figures.get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise CompareError(f"{where} has no figure {key}")
    return value


def compare(base_judge_dir, result_judge_dir, route_reference=None, dont_touch=()):
    """Judge a result against its base, one row per bar.

    Every row has bar, scenario, base, result, met and note. A file that
    is missing or unreadable makes its row fail. failing_endpoints lists
    the endpoints that passed setup in the base and fail in the result,
    and every endpoint that fails hold in the result. endpoint_changes
    holds the rows of endpoint_changes.tsv. dont_touch takes the instance
    patterns of the configuration, which the dont-touch row adds to the
    flags of the databases and the constraints.
    """
    rows = []

    def row(bar, scenario, base, result, met, note=""):
        rows.append({"bar": bar, "scenario": scenario, "base": base, "result": result,
                     "met": bool(met), "note": note})

    base_dir = Path(base_judge_dir)
    result_dir = Path(result_judge_dir)
    try:
        base = _load_judgement(base_dir)
        result = _load_judgement(result_dir)
    except CompareError as error:
        row("judgements readable", "-", "-", "-", False, str(error))
        return _finish(rows, {}, [])

    # leakage and area
    try:
        base_leakage = _number(base["leakage"], "stdcell_leakage_pw", "base leakage")
        result_leakage = _number(result["leakage"], "stdcell_leakage_pw", "result leakage")
        cut = (base_leakage - result_leakage) / base_leakage if base_leakage > 0 else 0.0
        row(f"standard-cell leakage at least {LEAKAGE_CUT:.0%} below base", "typical",
            base_leakage, result_leakage, base_leakage > 0 and cut >= LEAKAGE_CUT, f"cut {cut:.2%}")
    except CompareError as error:
        row(f"standard-cell leakage at least {LEAKAGE_CUT:.0%} below base", "typical", "-", "-", False, str(error))

    # SRAM leakage, reported beside the bar and outside it
    try:
        base_block = _number(base["leakage"], "block_leakage_pw", "base leakage")
        result_block = _number(result["leakage"], "block_leakage_pw", "result leakage")
        row("SRAM leakage unchanged (excluded from the leakage bar)", "typical", base_block, result_block,
            abs(result_block - base_block) <= 1e-6 * max(base_block, 1.0))
    except CompareError as error:
        row("SRAM leakage unchanged (excluded from the leakage bar)", "typical", "-", "-", False, str(error))
    try:
        base_area = _number(base["leakage"], "stdcell_area_um2", "base leakage")
        result_area = _number(result["leakage"], "stdcell_area_um2", "result leakage")
        row("standard-cell area no larger", "typical", base_area, result_area, result_area <= base_area)
    except CompareError as error:
        row("standard-cell area no larger", "typical", "-", "-", False, str(error))

    # timing and electrical, per scenario
    endpoint_changes = []
    failing_endpoints = []
    scenarios = sorted(set(base["scenarios"]) | set(result["scenarios"]))
    for name in scenarios:
        if name not in base["scenarios"] or name not in result["scenarios"]:
            side = "result" if name in base["scenarios"] else "base"
            row("scenario judged on both sides", name, "-", "-", False, f"missing from the {side}")
            continue
        before, after = base["scenarios"][name], result["scenarios"][name]
        for key, bar in (("setup_wns_ps", "setup WNS no worse"), ("setup_tns_ps", "setup TNS no worse")):
            try:
                old, new = _number(before, key, f"base {name}"), _number(after, key, f"result {name}")
                row(bar, name, old, new, new >= old)
            except CompareError as error:
                row(bar, name, "-", "-", False, str(error))

        # passing endpoints that fail
        bar = "no passing endpoint fails setup"
        try:
            old_slacks = _read_endpoints(base_dir / before.get("endpoint_file", f"endpoints_{name}.tsv"))
            new_slacks = _read_endpoints(result_dir / after.get("endpoint_file", f"endpoints_{name}.tsv"))
            changes = _endpoint_changes(name, old_slacks, new_slacks)
            endpoint_changes += changes
            failing = [item for item in changes
                       if item["check"] == "setup" and item["fails"] and item["pin"] in old_slacks]
            for item in failing:
                failing_endpoints.append({key: item[key] for key in ("scenario", "pin", "check", "base_slack",
                                                                      "result_slack")})
            for pin, (setup, hold) in sorted(new_slacks.items()):
                if hold < 0:
                    failing_endpoints.append({"scenario": name, "pin": pin, "check": "hold",
                                              "base_slack": _finite(old_slacks.get(pin, (None, None))[1]),
                                              "result_slack": hold})
            passed = sum(1 for setup, hold in old_slacks.values() if setup >= 0)
            note = "" if not failing else f"{len(failing)} endpoints, first {failing[0]['pin']}"
            row(bar, name, f"{passed} pass", f"{len(failing)} fail", not failing, note)
        except (CompareError, OSError) as error:
            row(bar, name, "-", "-", False, str(error))

        try:
            count = _number(after, "hold_violations", f"result {name}")
            row("no hold violation", name, _number(before, "hold_violations", f"base {name}"), count, count == 0)
        except CompareError as error:
            row("no hold violation", name, "-", "-", False, str(error))

    # electrical, per mode and corner, typical included
    electrical = {}
    for side, judgement in (("base", base), ("result", result)):
        electrical[side] = dict(judgement["scenarios"])
        if isinstance(judgement.get("typical"), dict):
            electrical[side].update(judgement["typical"])
        else:
            row("electrical limits judged at the typical corner", "-", "-", "-", False,
                f"the {side} judgement has no typical section")
    for name in sorted(set(electrical["base"]) | set(electrical["result"])):
        for key, label in ELECTRICAL:
            if name not in electrical["base"] or name not in electrical["result"]:
                side = "result" if name in electrical["base"] else "base"
                row(f"{label} no more than base", name, "-", "-", False, f"missing from the {side}")
                continue
            try:
                old = _number(electrical["base"][name], key, f"base {name}")
                new = _number(electrical["result"][name], key, f"result {name}")
                row(f"{label} no more than base", name, old, new, new <= old)
            except CompareError as error:
                row(f"{label} no more than base", name, "-", "-", False, str(error))

    # parasitics: an open or unrouted net leaves its driver without them
    for name in scenarios:
        if name not in base["scenarios"] or name not in result["scenarios"]:
            continue
        before = base["scenarios"][name].get("unannotated_drivers")
        after = result["scenarios"][name].get("unannotated_drivers")
        if not isinstance(before, int) or not isinstance(after, int):
            row("drivers without parasitics no more than base", name, "-", "-", False,
                "no unannotated_drivers figure")
        else:
            row("drivers without parasitics no more than base", name, before, after, after <= before)

    # routing against the no-edit rerun
    try:
        reference = _router_violations(route_reference, "router reference")
        if _rerouted(result_dir) is False:
            row("router violations within the no-edit rerun", "-", reference, "-", True,
                "no wire changed since the start")
        else:
            violations = _router_violations(result_dir, "result route figures")
            row("router violations within the no-edit rerun", "-", reference, violations, violations <= reference)
    except CompareError as error:
        row("router violations within the no-edit rerun", "-", "-", "-", False, str(error))

    # dont-touch nets and cells, read afresh from both databases
    from pwrec import dont_touch as held
    try:
        row(held.BAR, "-", *held.check(base_dir, result_dir, patterns=list(dont_touch)))
    except (held.DontTouchError, OSError) as error:
        row(held.BAR, "-", "-", "-", False, str(error))

    return _finish(rows, endpoint_changes, failing_endpoints)


def _finish(rows, endpoint_changes, failing_endpoints):
    endpoint_changes = sorted(endpoint_changes, key=lambda item: (item["scenario"], item["check"], item["pin"]))
    return {"met": bool(rows) and all(item["met"] for item in rows), "bars": rows,
            "failing_endpoints": failing_endpoints, "endpoint_changes": endpoint_changes,
            "text": format_report(rows, endpoint_changes)}


def write_tables(comparison, out_dir):
    """Write bars.tsv and endpoint_changes.tsv of a comparison."""
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    with open(out_dir / "bars.tsv", "w", encoding="utf-8") as stream:
        stream.write("bar\tscenario\tbase\tresult\tmet\tnote\n")
        for item in comparison["bars"]:
            stream.write("\t".join([item["bar"], item["scenario"], _cell(item["base"]), _cell(item["result"]),
                                     "yes" if item["met"] else "no", item["note"]]) + "\n")
    with open(out_dir / "endpoint_changes.tsv", "w", encoding="utf-8") as stream:
        stream.write("scenario\tcheck\tpin\tbase_slack\tresult_slack\n")
        for item in comparison.get("endpoint_changes", []):
            stream.write("\t".join([item["scenario"], item["check"], item["pin"], _slack(item["base_slack"]),
                                     _slack(item["result_slack"])]) + "\n")


def _slack(value):
    return "-" if value is None else f"{value:.3f}"


def _cell(value):
    if isinstance(value, float):
        return f"{value:.3f}"
    return str(value)


def format_report(rows, endpoint_changes, shown=20):
    table = [("bar", "scenario", "base", "result", "met", "note")]
    table += [(item["bar"], item["scenario"], _cell(item["base"]), _cell(item["result"]),
               "yes" if item["met"] else "NO", item["note"]) for item in rows]
    widths = [max(len(line[column]) for line in table) for column in range(5)]
    lines = []
    for line in table:
        lines.append(("  ".join(text.ljust(width) for text, width in zip(line[:5], widths)) +
                      "  " + line[5]).rstrip())

    # endpoint changes by scenario and check, the first few of each
    groups = {}
    for item in endpoint_changes:
        groups.setdefault((item["scenario"], item["check"]), []).append(item)
    for (scenario, check), items in groups.items():
        failing = sum(1 for item in items if item["fails"])
        lines.append("")
        lines.append(f"endpoints whose {check} changed in {scenario}: {failing} now fail, "
                     f"{len(items) - failing} now pass")
        lines += [f"  {item['pin']}  {_slack(item['base_slack'])} -> {_slack(item['result_slack'])}"
                  for item in items[:shown]]
        if len(items) > shown:
            lines.append(f"  {len(items) - shown} more in endpoint_changes.tsv")
    met = bool(rows) and all(item["met"] for item in rows)
    failed = sum(1 for item in rows if not item["met"])
    lines.append("")
    lines.append("every bar met" if met else f"{failed} of {len(rows)} bars not met")
    return "\n".join(lines)


def main(argv=None):
    import argparse

    parser = argparse.ArgumentParser(prog="pwrec compare")
    parser.add_argument("base")
    parser.add_argument("result")
    parser.add_argument("--route-reference", help="route.json of the no-edit rerun, or its folder")
    parser.add_argument("--config", help="configuration whose dont_touch patterns the dont-touch row adds")
    parser.add_argument("--json", help="also write the comparison to this file")
    arguments = parser.parse_args(argv)
    patterns = []
    if arguments.config:
        from pwrec import config as config_module
        try:
            patterns = config_module.load(arguments.config).dont_touch
        except config_module.ConfigError as error:
            print(f"pwrec compare: {error}", file=sys.stderr)
            return 2
    outcome = compare(arguments.base, arguments.result, arguments.route_reference, dont_touch=patterns)
    print(outcome["text"])
    if arguments.json:
        with open(arguments.json, "w", encoding="utf-8") as stream:
            json.dump({key: value for key, value in outcome.items() if key != "text"}, stream, indent=2)
            stream.write("\n")
    return 0 if outcome["met"] else 1


if __name__ == "__main__":
    sys.exit(main())
