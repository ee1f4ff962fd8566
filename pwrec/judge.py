# Judgement on fresh parasitics

from __future__ import annotations

import json
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from pwrec.replay import TCL_DIR, ReplayError, load_settings, log, run_openroad, write_tcl_settings

TIMING_ROLES = ("slow", "fast")


class JudgeError(RuntimeError):
    pass


def _scenario(name, settings_dir, odb, spef, corner, mode, out_dir, timing, leakage, timeout):
    settings_file = settings_dir / f"{name}.tcl"
    result_json = settings_dir / f"{name}.json"
    leakage_json = settings_dir / f"{name}_leakage.json"
    endpoints = out_dir / f"endpoints_{name}.tsv"
    for stale in (result_json, leakage_json, endpoints):
        stale.unlink(missing_ok=True)
    write_tcl_settings(settings_file, {
        "odb": str(odb),
        "spef": str(spef),
        "liberty": corner["liberty"] + corner["macro_liberty"],
        "mode": mode["name"],
        "corner": corner["name"],
        "role": corner["role"],
        "sdc": mode["sdc"],
        "mode_vars": [item for pair in mode["vars"].items() for item in pair],
        "result_json": str(result_json),
        "leakage_json": str(leakage_json),
        "endpoints_tsv": str(endpoints),
        "timing": 1 if timing else 0,
        "leakage": 1 if leakage else 0,
    })
    log_path = out_dir / f"judge_{name}.log"
    started = time.monotonic()
    code = run_openroad("judge", TCL_DIR / "judge.tcl", settings_file, log_path, "pwrec judge:", timeout=timeout)
    if code != 0:
        tail = "".join(log_path.read_text(errors="replace").splitlines(True)[-10:])
        raise JudgeError(f"scenario {name} failed (exit {code}), see {log_path}:\n{tail}")
    try:
        figures = json.loads(result_json.read_text())
        leakage_figures = json.loads(leakage_json.read_text()) if leakage else None
    except (OSError, ValueError) as error:
        raise JudgeError(f"scenario {name} wrote no readable figures: {error}") from None
    if timing and not endpoints.is_file():
        raise JudgeError(f"scenario {name} wrote no endpoint file")
    seconds = round(time.monotonic() - started, 1)
    figures.update(mode=mode["name"], corner=corner["name"], seconds=seconds)
    if timing:
        figures["endpoint_file"] = endpoints.name
    if leakage:
        leakage_figures.update(mode=mode["name"], corner=corner["name"], seconds=seconds)
    return figures, leakage_figures


def judge(odb, spef, config, out_dir, jobs=None, timeout=None):
    """Time a routed database on its parasitics, one OpenROAD process per scenario.

    Writes out_dir/judge.json and endpoints_MODE_CORNER.tsv for every
    timing scenario, and returns the figures. judge.json holds the slow
    and fast scenarios under "scenarios", the electrical checks of each
    mode at the typical corner under "typical", and the leakage.
    """
    started = time.monotonic()
    odb = Path(odb).resolve()
    spef = Path(spef).resolve()
    out_dir = Path(out_dir).resolve()
    try:
        settings = load_settings(config)
    except ReplayError as error:
        raise JudgeError(str(error)) from None
    for path in (odb, spef):
        if not path.is_file():
            raise JudgeError(f"{path} not found")
    out_dir.mkdir(parents=True, exist_ok=True)
    stale = out_dir / "judge.json"
    if stale.exists():
        stale.unlink()

    # Time each mode at the slow and fast corners, and check its electrical
    # limits at the typical corner as sign-off does. The first mode's typical
    # process also sums the leakage.
    work = []
    for index, mode in enumerate(settings["modes"]):
        for role in TIMING_ROLES + ("typical",):
            corner = settings["corners"][role]
            work.append((f"{mode['name']}_{corner['name']}", corner, mode, role != "typical",
                         role == "typical" and index == 0))
    log("judge", f"{len(work)} processes on {odb.name} with {spef.name}")

    settings_dir = out_dir / "settings"
    settings_dir.mkdir(exist_ok=True)
    results = {}
    errors = []
    with ThreadPoolExecutor(max_workers=jobs or len(work)) as pool:
        futures = {name: pool.submit(_scenario, name, settings_dir, odb, spef, corner, mode, out_dir, timing,
                                     leakage, timeout)
                   for name, corner, mode, timing, leakage in work}
        for name, future in futures.items():
            try:
                results[name] = future.result()
            except (JudgeError, ReplayError, OSError) as error:
                errors.append(str(error))
    if errors:
        raise JudgeError("\n".join(errors))

    timed = {name for name, _, _, timing, _ in work if timing}
    leakage = next(figures for _, figures in results.values() if figures is not None)
    figures = {
        "odb": str(odb),
        "spef": str(spef),
        "scenarios": {name: result for name, (result, _) in results.items() if name in timed},
        "typical": {name: result for name, (result, _) in results.items() if name not in timed},
        "leakage": leakage,
        "seconds": round(time.monotonic() - started, 1),
    }
    with open(out_dir / "judge.json", "w", encoding="utf-8") as stream:
        json.dump(figures, stream, indent=2)
        stream.write("\n")
    log("judge", f"standard-cell leakage {leakage.get('stdcell_leakage_pw')} pW, "
                 f"SRAM leakage {leakage.get('block_leakage_pw')} pW, in {figures['seconds']} s")
    for name, scenario in figures["scenarios"].items():
        log("judge", f"{name}: setup WNS {scenario.get('setup_wns_ps')} ps TNS {scenario.get('setup_tns_ps')} ps, "
                     f"hold WNS {scenario.get('hold_wns_ps')} ps, {scenario.get('hold_violations')} hold violations")
    for name, scenario in {**figures["scenarios"], **figures["typical"]}.items():
        log("judge", f"{name}: {scenario.get('max_slew_violations')} slew, {scenario.get('max_cap_violations')} "
                     f"capacitance and {scenario.get('max_fanout_violations')} fanout violations")
    return figures


def main(argv=None):
    from pwrec.cli import main as command_main

    return command_main(["judge"] + list(sys.argv[1:] if argv is None else argv))


if __name__ == "__main__":
    sys.exit(main())
