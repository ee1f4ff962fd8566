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


def _scenario(name, settings_dir, odb, spef, corner, mode, out_dir, leakage, timeout):
    settings_file = settings_dir / f"{name}.tcl"
    result_json = settings_dir / f"{name}.json"
    endpoints = out_dir / f"endpoints_{name}.tsv"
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
        "endpoints_tsv": str(endpoints),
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
    except (OSError, ValueError) as error:
        raise JudgeError(f"scenario {name} wrote no readable figures: {error}") from None
    if not leakage and not endpoints.is_file():
        raise JudgeError(f"scenario {name} wrote no endpoint file")
    figures["mode"] = mode["name"]
    figures["corner"] = corner["name"]
    figures["seconds"] = round(time.monotonic() - started, 1)
    if not leakage:
        figures["endpoint_file"] = endpoints.name
    return figures


def judge(odb, spef, config, out_dir, jobs=None, timeout=None):
    """Time a routed database on its parasitics, one OpenROAD process per scenario.

    Writes out_dir/judge.json and endpoints_MODE_CORNER.tsv for every
    timing scenario, and returns the figures.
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

    # one timing process per mode and corner, one typical process
    work = []
    for mode in settings["modes"]:
        for role in TIMING_ROLES:
            corner = settings["corners"][role]
            work.append((f"{mode['name']}_{corner['name']}", corner, mode, False))
    work.append(("typical", settings["corners"]["typical"], settings["modes"][0], True))
    log("judge", f"{len(work)} processes on {odb.name} with {spef.name}")

    settings_dir = out_dir / "settings"
    settings_dir.mkdir(exist_ok=True)
    results = {}
    errors = []
    with ThreadPoolExecutor(max_workers=jobs or len(work)) as pool:
        futures = {name: pool.submit(_scenario, name, settings_dir, odb, spef, corner, mode, out_dir, leakage,
                                     timeout)
                   for name, corner, mode, leakage in work}
        for name, future in futures.items():
            try:
                results[name] = future.result()
            except (JudgeError, ReplayError, OSError) as error:
                errors.append(str(error))
    if errors:
        raise JudgeError("\n".join(errors))

    typical = results.pop("typical")
    figures = {
        "odb": str(odb),
        "spef": str(spef),
        "scenarios": results,
        "leakage": typical,
        "seconds": round(time.monotonic() - started, 1),
    }
    with open(out_dir / "judge.json", "w", encoding="utf-8") as stream:
        json.dump(figures, stream, indent=2)
        stream.write("\n")
    log("judge", f"standard-cell leakage {typical.get('stdcell_leakage_pw')} pW, "
                 f"SRAM leakage {typical.get('block_leakage_pw')} pW, in {figures['seconds']} s")
    for name, scenario in results.items():
        log("judge", f"{name}: setup WNS {scenario.get('setup_wns_ps')} ps TNS {scenario.get('setup_tns_ps')} ps, "
                     f"hold WNS {scenario.get('hold_wns_ps')} ps, {scenario.get('hold_violations')} hold violations")
    return figures


def main(argv=None):
    import argparse

    parser = argparse.ArgumentParser(prog="pwrec judge")
    parser.add_argument("config")
    parser.add_argument("odb")
    parser.add_argument("spef")
    parser.add_argument("out")
    arguments = parser.parse_args(argv)
    try:
        judge(arguments.odb, arguments.spef, arguments.config, arguments.out)
    except JudgeError as error:
        print(f"pwrec judge: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
