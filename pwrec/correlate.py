# Engine and OpenSTA slack correlation

from __future__ import annotations

import dataclasses
import json
import sys
import time
from pathlib import Path

# An endpoint that the engine leaves at its floor is reverted by the timer
# check once OpenSTA puts it more than this below, so this is the largest
# engine error that the check lets through (see the specification, section
# Timer correlation).
TOLERANCE_PS = 1.0
OFFENDERS = 10


def progress(message):
    print(f"pwrec correlate: {message}", file=sys.stderr, flush=True)


def probe_edits(session, design, every=3):
    """A change list of the engine's own kind when none is given.

    Every third movable cell in name order takes its lowest-leakage candidate
    of the same size, and every fifteenth its lowest-leakage candidate of any
    size, which moves the load of its drivers too.
    """
    from .changes import Edit
    edits = []
    names = sorted(session.movable, key=lambda inst: design.inst_names[inst])
    for index, inst in enumerate(names):
        if index % every:
            continue
        start = design.masters[inst]
        options = session.candidates[inst]
        same_size = [m for m in options if not session.is_size_change(start, m)]
        if index % (every * 5) == 0:
            target = options[0]
        else:
            target = same_size[0] if same_size else start
        if target == start:
            continue
        kind = "size" if session.is_size_change(start, target) else "vt"
        edits.append(Edit(kind, design.inst_names[inst], start, target))
    return edits


def compare_slacks(timer, opensta, scenario, trial=None):
    """(pin index, check, engine slack, OpenSTA slack) of every endpoint both time."""
    design = timer.design
    k = timer.scenarios.index(scenario)
    rows = []
    for name, (setup, hold) in opensta.items():
        pin = design.pin_index.get(name)
        if pin is None or pin not in timer.setup[k]:
            continue
        for check, sta_value, table, changed in (
                ("setup", setup, timer.setup[k], trial.setup[k] if trial else {}),
                ("hold", hold, timer.hold[k], trial.hold[k] if trial else {})):
            engine_value = changed.get(pin, table.get(pin))
            if sta_value is None or engine_value is None or engine_value != engine_value:
                continue
            rows.append((pin, check, engine_value, sta_value))
    return rows


def summarize(rows, tolerance=TOLERANCE_PS):
    errors = [abs(engine - sta) for _, _, engine, sta in rows]
    return {
        "endpoints": len({pin for pin, _, _, _ in rows}),
        "checks": len(rows),
        "mean_abs_ps": round(sum(errors) / len(errors), 4) if errors else 0.0,
        "max_abs_ps": round(max(errors, default=0.0), 4),
        "above": sum(1 for error in errors if error > tolerance),
        "optimistic": sum(1 for _, _, engine, sta in rows if engine - sta > tolerance),
    }


def correlate(config, changes_path=None, out=None, tolerance=TOLERANCE_PS, offenders=OFFENDERS):
    """Compare the engine's endpoint slack with OpenSTA's, on the start and after a change list."""
    from .changes import ChangeList, read_changes, sha256_file, write_changes
    from .design import Design
    from .engine import EngineSettings, Session
    from .run import _library
    from .spef import read_spef
    from .timer import TimerPool, extract_spef

    started = time.monotonic()
    out = Path(out).resolve() if out else config.work / "correlate"
    out.mkdir(parents=True, exist_ok=True)
    digest = sha256_file(config.database)
    changes = None
    if changes_path is not None:
        changes = read_changes(changes_path, expected_sha256=digest)

    # load the start in both timers
    spef_path = extract_spef(config, out / "start.spef", out / "logs")
    library = _library(config, cache_dir=config.work / "cache")
    report = {"tolerance_ps": tolerance, "stages": {}}
    with TimerPool(config, spef_path, out / "timers") as pool:
        pool.export(out / "export")
        design = Design.load(out / "export", pool.scenarios)
        # OpenSTA times a merged net on the joined start parasitics, so the
        # comparison takes the engine without its allowance for the rebuilt net
        settings = dataclasses.replace(EngineSettings.from_config(config), rebuilt_net_late=1.0,
                                       rebuilt_net_early=1.0)
        session = Session(design, library, read_spef(spef_path), settings, log=lambda message: None)
        timer = session.timer

        # the unedited start
        opensta = pool.endpoints()
        stages = [("start", opensta, None, [])]

        # the change list, in the engine and in OpenSTA
        if changes is None:
            edits = probe_edits(session, design)
            changes_path = out / "probe.txt"
            write_changes(changes_path, ChangeList(digest, str(config.database), config.name, edits))
            progress(f"no change list given, probing with {len(edits)} edits in {changes_path}")
        else:
            edits = list(changes.edits)
        swaps = {design.inst_of(e.inst): e.to_master for e in edits if e.kind != "remove"}
        removals = [design.inst_of(e.inst) for e in edits if e.kind == "remove"]
        clock = time.monotonic()
        trial = timer.evaluate(swaps=swaps, removals=removals)
        progress(f"engine timed {len(edits)} edits in {time.monotonic() - clock:.1f} s, "
                 f"{trial.evaluated} cell evaluations")
        pool.apply(changes_path)
        stages.append(("edited", pool.endpoints(), trial, edits))

        # tabulate each stage and scenario
        lines = []
        offender_rows = []
        all_rows = []
        for stage, sta, stage_trial, stage_edits in stages:
            edited = {e.inst: e for e in stage_edits}
            report["stages"][stage] = {}
            for scenario in pool.scenarios:
                rows = compare_slacks(timer, sta[scenario], scenario, stage_trial)
                figures = summarize(rows, tolerance)
                report["stages"][stage][scenario] = figures
                lines.append(f"{stage:7s} {scenario:10s} {figures['endpoints']:6d} {figures['checks']:7d} "
                             f"{figures['mean_abs_ps']:9.3f} {figures['max_abs_ps']:9.3f} "
                             f"{figures['above']:6d} {figures['optimistic']:6d}")
                for pin, check, engine_value, sta_value in rows:
                    all_rows.append((stage, scenario, design.pin_names[pin], check, engine_value, sta_value))

                # the largest errors either way, then the most optimistic
                worst = sorted(rows, key=lambda row: -abs(row[2] - row[3]))[:offenders]
                optimistic = sorted(rows, key=lambda row: row[3] - row[2])[:offenders]
                worst += [row for row in optimistic if row not in worst]
                for pin, check, engine_value, sta_value in worst:
                    if abs(engine_value - sta_value) <= tolerance:
                        continue
                    name = design.pin_names[pin]
                    cells, _ = pool_path(pool, scenario, name, check)
                    path = " ".join(f"{cell}*" if cell in edited else cell for cell in cells)
                    offender_rows.append((stage, scenario, name, check, engine_value, sta_value, path))
        pool.revert(changes_path)

    # write the table
    header = (f"{'stage':7s} {'scenario':10s} {'ends':>6s} {'checks':>7s} {'mean_ps':>9s} "
              f"{'max_ps':>9s} {'above':>6s} {'optim':>6s}")
    text = [f"tolerance {tolerance:.2f} ps, change list {changes_path} ({len(edits)} edits)", header] + lines
    if offender_rows:
        text.append("")
        text.append("worst offenders (engine minus OpenSTA above the tolerance; * marks an edited cell)")
        for stage, scenario, name, check, engine_value, sta_value, path in offender_rows:
            text.append(f"{stage} {scenario} {check} {name}: engine {engine_value:.2f} OpenSTA "
                        f"{sta_value:.2f} ({engine_value - sta_value:+.2f}) path {path}")
    with open(out / "offenders.tsv", "w", encoding="utf-8") as stream:
        stream.write("stage\tscenario\tpin\tcheck\tengine_ps\topensta_ps\tpath\n")
        for stage, scenario, name, check, engine_value, sta_value, path in offender_rows:
            stream.write(f"{stage}\t{scenario}\t{name}\t{check}\t{engine_value:.4f}\t{sta_value:.4f}\t{path}\n")
    with open(out / "endpoints.tsv", "w", encoding="utf-8") as stream:
        stream.write("stage\tscenario\tpin\tcheck\tengine_ps\topensta_ps\n")
        for stage, scenario, name, check, engine_value, sta_value in all_rows:
            stream.write(f"{stage}\t{scenario}\t{name}\t{check}\t{engine_value:.4f}\t{sta_value:.4f}\n")
    report["changes"] = str(changes_path)
    report["edits"] = len(edits)
    report["seconds"] = round(time.monotonic() - started, 1)
    report["above"] = sum(figures["above"] for stage in report["stages"].values() for figures in stage.values())
    (out / "correlation.json").write_text(json.dumps(report, indent=2) + "\n", encoding="utf-8")
    (out / "correlation.txt").write_text("\n".join(text) + "\n", encoding="utf-8")
    text.append(f"{report['above']} checks above the tolerance, {report['seconds']} s")
    return report, "\n".join(text)


def pool_path(pool, scenario, pin, check):
    reply = pool.command("path_cells", pin, check, names=[scenario])[scenario]
    return list(reply.get("cells", [])), list(reply.get("side", []))
