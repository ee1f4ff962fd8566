# Judge command, pass log, endpoint changes and configured dont-touch

import json
import os
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

import pytest

from conftest import CASES, ROOT, require, run_pwrec, tree

from pwrec import dont_touch
from pwrec.replay import write_tcl_settings


def progress(message):
    print(f"tool gaps test: {message}", flush=True)


def config_case(folder):
    """A copy of the configuration cases with an empty stand-in for the start database."""
    target = Path(folder) / "config"
    shutil.copytree(require(CASES / "config"), target)
    (target / "start.odb").write_bytes(b"")
    return target


# pwrec judge on bad input

def routed_files(folder, odb=True, spef=True):
    folder.mkdir(parents=True, exist_ok=True)
    if odb:
        (folder / "result.odb").write_bytes(b"")
    if spef:
        (folder / "result.spef").write_text("*SPEF \"IEEE 1481-1998\"\n")
    return folder / "result.odb", folder / "result.spef"


def judge_refused(arguments, cwd, named):
    before = tree(cwd)
    completed = run_pwrec(["judge", *arguments], cwd=cwd)
    progress(f"judge {' '.join(arguments[1:])}: exit {completed.returncode}, {completed.stderr.strip()[:200]}")
    assert completed.returncode == 2, completed.stdout + completed.stderr
    assert completed.stderr.startswith("pwrec judge: "), completed.stderr
    assert named in completed.stderr
    assert tree(cwd) == before
    return completed


def test_judge_on_missing_configuration(tmp_path):
    odb, spef = routed_files(tmp_path / "round1")
    judge_refused(["absent.toml", str(odb), str(spef), str(tmp_path / "judge")], tmp_path, "absent.toml")
    assert not (tmp_path / "judge").exists()


def test_judge_on_missing_database(tmp_path):
    cases = config_case(tmp_path)
    odb, spef = routed_files(tmp_path / "round1", odb=False)
    judge_refused([str(cases / "good.toml"), str(odb), str(spef), str(tmp_path / "judge")], tmp_path, "result.odb")
    assert not (tmp_path / "judge").exists()


def test_judge_on_missing_parasitics(tmp_path):
    cases = config_case(tmp_path)
    odb, spef = routed_files(tmp_path / "round1", spef=False)
    judge_refused([str(cases / "good.toml"), str(odb), str(spef), str(tmp_path / "judge")], tmp_path, "result.spef")
    assert not (tmp_path / "judge").exists()


@pytest.mark.parametrize("spelling", ["absolute", "relative"])
def test_judge_into_the_database_folder(tmp_path, spelling):
    cases = config_case(tmp_path)
    odb, spef = routed_files(tmp_path / "round1")
    out = str(odb.parent) if spelling == "absolute" else "./round1/."
    judge_refused([str(cases / "good.toml"), str(odb), str(spef), out], tmp_path, "round1")
    assert sorted(path.name for path in odb.parent.iterdir()) == ["result.odb", "result.spef"]


# pwrec run and its pass log

# Stands in for the input checks and stops the pass at its first step,
# so that the pass runs as far as it can without a routed block.
STOPPED_PASS = """\
import runpy
import sys

from pwrec import run


def inputs_checked(config, changes_path=None):
    return {}


def baseline(config, work, clock):
    print("pwrec: stand-in baseline on standard output", flush=True)
    print("pwrec: stand-in baseline on standard error", file=sys.stderr, flush=True)
    raise RuntimeError("stand-in baseline stopped the pass")


run.check = inputs_checked
run._baseline = baseline
sys.argv = ["pwrec", "run", sys.argv[1]]
runpy.run_module("pwrec", run_name="__main__", alter_sys=True)
"""


def run_stopped_pass(cases):
    script = cases.parent / "stopped_pass.py"
    script.write_text(STOPPED_PASS)
    environment = dict(os.environ)
    environment["PYTHONPATH"] = str(ROOT) + os.pathsep + environment.get("PYTHONPATH", "")
    completed = subprocess.run([sys.executable, str(script), "good.toml"], cwd=cases, env=environment,
                               capture_output=True, text=True, timeout=120)
    progress(f"stopped pass: exit {completed.returncode}, {len(completed.stdout.splitlines())} lines on "
             f"standard output, {len(completed.stderr.splitlines())} on standard error")
    return completed


def test_pass_log_copies_both_streams(tmp_path):
    cases = config_case(tmp_path)
    completed = run_stopped_pass(cases)
    assert completed.returncode == 3, completed.stdout + completed.stderr
    assert "stand-in baseline on standard output" in completed.stdout
    assert "stand-in baseline on standard error" in completed.stderr

    # every line printed, from both streams, and nothing else
    log = cases / "work" / "pass.log"
    assert log.is_file(), f"no {log} after a pass that stopped with exit 3"
    logged = log.read_text().splitlines()
    printed = completed.stdout.splitlines() + completed.stderr.splitlines()
    progress(f"pass.log has {len(logged)} lines, {len(printed)} were printed")
    assert Counter(logged) == Counter(printed)
    assert any("stand-in baseline stopped the pass" in line for line in logged)


def test_pass_log_holds_only_the_latest_pass(tmp_path):
    cases = config_case(tmp_path)
    (cases / "work").mkdir()
    (cases / "work" / "pass.log").write_text("pwrec: a line from an earlier pass\n")
    completed = run_stopped_pass(cases)
    assert completed.returncode == 3, completed.stdout + completed.stderr
    logged = (cases / "work" / "pass.log").read_text()
    progress(f"pass.log after a second pass: {len(logged.splitlines())} lines")
    assert "a line from an earlier pass" not in logged
    assert "stand-in baseline on standard output" in logged


def test_bad_configuration_writes_no_pass_log(tmp_path):
    cases = config_case(tmp_path)
    (cases / "start.odb").unlink()
    (cases / "work").mkdir()
    before = tree(cases)

    # the start database is missing, so the input checks stop the pass
    completed = run_pwrec(["run", "good.toml"], cwd=cases)
    progress(f"run without its database: exit {completed.returncode}, {completed.stderr.strip()[:160]}")
    assert completed.returncode == 2
    assert completed.stderr.startswith("pwrec run: ")
    assert "start.odb" in completed.stderr
    assert not (cases / "work" / "pass.log").exists()
    assert tree(cases) == before

    # the same folder still takes the log of a pass that gets past its checks
    completed = run_stopped_pass(cases)
    assert completed.returncode == 3
    log = cases / "work" / "pass.log"
    assert log.is_file(), f"no {log} after a pass that stopped with exit 3"
    assert "does not exist" not in log.read_text()


# endpoint_changes.tsv of compare

# (setup slack, hold slack) in ps, None where unconstrained, per scenario
BASE_ENDPOINTS = {
    "func_SS": {
        "u_core/r_steady_reg/D": (30.0, 5.0),
        "u_core/r_late_reg/D": (-4.0, 8.0),
        "u_core/r_setup_reg/D": (12.5, 20.0),
        "u_core/r_both_reg/D": (5.0, 2.0),
        "u_core/r_open_reg/D": (None, 9.0),
    },
    "func_FF": {
        "u_core/r_hold_reg/D": (None, 3.0),
        "u_core/r_fixed_reg/D": (None, -2.5),
        "u_core/r_short_reg/D": (None, -0.75),
        "u_core/r_steady_reg/D": (None, 4.0),
    },
    "test_SS": {
        "u_core/r_setup_reg/D": (0.0, 10.0),
        "u_core/r_zero_reg/D": (-0.25, 10.0),
    },
}
RESULT_ENDPOINTS = {
    "func_SS": {
        "u_core/r_steady_reg/D": (28.0, 6.0),
        "u_core/r_late_reg/D": (-5.5, 8.0),
        "u_core/r_setup_reg/D": (-3.25, 20.0),
        "u_core/r_both_reg/D": (-1.0, -2.0),
        "u_core/r_open_reg/D": (-0.5, 9.0),
        "u_core/r_added_reg/D": (-7.0, None),
        "u_core/r_added_ok_reg/D": (15.0, 3.0),
    },
    "func_FF": {
        "u_core/r_hold_reg/D": (None, -1.2346),
        "u_core/r_fixed_reg/D": (None, 1.25),
        "u_core/r_short_reg/D": (None, -0.5),
        "u_core/r_steady_reg/D": (None, 4.0),
        "u_core/r_added_hold_reg/D": (None, -0.125),
    },
    "test_SS": {
        "u_core/r_setup_reg/D": (-0.001, 10.0),
        "u_core/r_zero_reg/D": (0.0, 10.0),
    },
}
EXPECTED_CHANGES = [
    ("func_SS", "setup", "u_core/r_setup_reg/D", "12.500", "-3.250"),
    ("func_SS", "setup", "u_core/r_both_reg/D", "5.000", "-1.000"),
    ("func_SS", "hold", "u_core/r_both_reg/D", "2.000", "-2.000"),
    ("func_SS", "setup", "u_core/r_open_reg/D", "-", "-0.500"),
    ("func_SS", "setup", "u_core/r_added_reg/D", "-", "-7.000"),
    ("func_FF", "hold", "u_core/r_hold_reg/D", "3.000", "-1.235"),
    ("func_FF", "hold", "u_core/r_fixed_reg/D", "-2.500", "1.250"),
    ("func_FF", "hold", "u_core/r_added_hold_reg/D", "-", "-0.125"),
    ("test_SS", "setup", "u_core/r_setup_reg/D", "0.000", "-0.001"),
    ("test_SS", "setup", "u_core/r_zero_reg/D", "-0.250", "0.000"),
]
COLUMNS = ["scenario", "check", "pin", "base_slack", "result_slack"]


def judged_folder(folder, endpoints):
    """A judged folder with the endpoint tables and no bar figures."""
    folder.mkdir(parents=True)
    scenarios = {}
    for name, slacks in endpoints.items():
        table = f"endpoints_{name}.tsv"
        lines = ["pin\tsetup_slack\thold_slack"]
        lines += [f"{pin}\t{'-' if setup is None else setup}\t{'-' if hold is None else hold}"
                  for pin, (setup, hold) in slacks.items()]
        (folder / table).write_text("\n".join(lines) + "\n")
        scenarios[name] = {"endpoint_file": table}
    (folder / "judge.json").write_text(json.dumps({"scenarios": scenarios, "leakage": {}}, indent=2) + "\n")
    return folder


@pytest.fixture(scope="module")
def endpoint_changes(tmp_path_factory):
    folder = tmp_path_factory.mktemp("endpoint_changes")
    cases = config_case(folder)
    base = judged_folder(folder / "base", BASE_ENDPOINTS)
    result = judged_folder(folder / "result", RESULT_ENDPOINTS)
    reference = folder / "null_route.json"
    reference.write_text(json.dumps({"router_violations": 0}) + "\n")
    completed = run_pwrec(["compare", str(cases / "good.toml"), str(base), str(result),
                           "--route-reference", str(reference)], cwd=folder)
    progress(f"compare of hand-made judgements: exit {completed.returncode}")
    assert completed.returncode == 1, completed.stdout + completed.stderr

    table = require(result / "compare" / "endpoint_changes.tsv")
    lines = table.read_text().splitlines()
    progress(f"endpoint_changes.tsv: {len(lines) - 1} rows under {lines[0]!r}")
    return lines


def change_rows(lines):
    assert lines[0].split("\t") == COLUMNS
    rows = [tuple(line.split("\t")) for line in lines[1:]]
    assert all(len(row) == len(COLUMNS) for row in rows), rows
    return rows


def test_endpoint_changes_columns(endpoint_changes):
    progress(f"header {endpoint_changes[0]!r}")
    assert endpoint_changes[0].split("\t") == COLUMNS


def test_endpoint_changes_new_setup_failures(endpoint_changes):
    rows = change_rows(endpoint_changes)
    wanted = [row for row in EXPECTED_CHANGES if row[1] == "setup" and row[3] != "-" and float(row[3]) >= 0]
    progress(f"new setup failures: {[row[2] for row in wanted]}")
    for row in wanted:
        assert row in rows


def test_endpoint_changes_hold_rows(endpoint_changes):
    rows = change_rows(endpoint_changes)

    # a new hold failure, one on a pin that also fails setup, and a fixed one
    for row in [row for row in EXPECTED_CHANGES if row[1] == "hold" and row[3] != "-"]:
        progress(f"hold row {row}")
        assert row in rows


def test_endpoint_changes_missing_or_unconstrained_base(endpoint_changes):
    rows = change_rows(endpoint_changes)
    for row in [row for row in EXPECTED_CHANGES if row[3] == "-"]:
        progress(f"row without base slack {row}")
        assert row in rows


def test_endpoint_changes_leave_unchanged_endpoints_out(endpoint_changes):
    rows = change_rows(endpoint_changes)
    listed = {(row[0], row[1], row[2]) for row in rows}

    # passing on both sides, failing on both sides, and new but passing
    for key in [("func_SS", "setup", "u_core/r_steady_reg/D"), ("func_SS", "hold", "u_core/r_steady_reg/D"),
                ("func_SS", "setup", "u_core/r_late_reg/D"), ("func_FF", "hold", "u_core/r_short_reg/D"),
                ("func_FF", "hold", "u_core/r_steady_reg/D"), ("func_SS", "setup", "u_core/r_added_ok_reg/D"),
                ("func_SS", "hold", "u_core/r_added_ok_reg/D"), ("func_SS", "hold", "u_core/r_added_reg/D"),
                ("func_SS", "hold", "u_core/r_setup_reg/D")]:
        progress(f"no row for {key}")
        assert key not in listed


def test_endpoint_changes_exact_and_sorted(endpoint_changes):
    rows = change_rows(endpoint_changes)
    progress(f"{len(rows)} rows, {len(EXPECTED_CHANGES)} expected")
    assert rows == sorted(EXPECTED_CHANGES, key=lambda row: (row[0], row[1], row[2]))


# dont-touch patterns of the configuration in compare

def settings_folder(folder, database, config_dir):
    """A judged folder that carries only the scenario settings the dont-touch bar reads."""
    (folder / "settings").mkdir(parents=True)
    for mode in ("func", "test"):
        write_tcl_settings(folder / "settings" / f"{mode}_TT.tcl", {
            "odb": str(database), "liberty": [], "mode": mode,
            "sdc": [str(config_dir / "func.sdc")], "mode_vars": ["PIX_PERIOD", "400"]})
    (folder / "judge.json").write_text(json.dumps({"odb": str(database), "scenarios": {}, "leakage": {}}) + "\n")
    return folder


def referenced_text(settings_file):
    """The settings file's text with that of every file it names."""
    text = Path(settings_file).read_text()
    found = [text]
    for word in set(re.findall(r"[^\s{}\[\]\"]+", text)):
        path = Path(word)
        if path.is_absolute() and path.is_file() and path.stat().st_size < 100_000:
            found.append(path.read_text(errors="replace"))
    return "\n".join(found)


def test_compare_hands_configured_patterns_to_dont_touch(tmp_path, monkeypatch, capsys):
    from pwrec import cli, replay

    cases = config_case(tmp_path)
    patterns = ["u_sync/*", "u_clkmux_keep*"]
    text = (cases / "good.toml").read_text()
    assert 'dont_touch = ["u_sync/*"]' in text
    (cases / "patterns.toml").write_text(text.replace('dont_touch = ["u_sync/*"]',
                                                      f"dont_touch = {json.dumps(patterns)}"))
    base = settings_folder(tmp_path / "base", tmp_path / "base.odb", cases)
    result = settings_folder(tmp_path / "result", tmp_path / "result.odb", cases)
    reference = tmp_path / "null_route.json"
    reference.write_text(json.dumps({"router_violations": 0}) + "\n")

    # Stands in for OpenROAD: keeps what each dont-touch run was given and
    # writes an empty table, so both sides agree.
    runs = []

    def fake_openroad(tool, script, settings_file, log_path, echo_prefix, timeout=None, cwd=None):
        runs.append((Path(script).name, referenced_text(settings_file)))
        settings_text = Path(settings_file).read_text()
        named = re.search(r"^set table_file \{?(.+?)\}?$", settings_text, re.MULTILINE)
        table = Path(named.group(1).replace("\\ ", " ")) if named else Path(settings_file).with_suffix(".tsv")
        table.write_text("kind\tname\titem\n")
        Path(log_path).write_text("")
        return 0

    monkeypatch.setattr(replay, "run_openroad", fake_openroad)
    monkeypatch.setattr(dont_touch, "run_openroad", fake_openroad)
    code = cli.main(["compare", str(cases / "patterns.toml"), str(base), str(result),
                     "--route-reference", str(reference)])
    output = capsys.readouterr()
    with capsys.disabled():
        progress(f"compare exit {code}, {len(runs)} OpenROAD runs: {[name for name, _ in runs]}")
    assert code in (0, 1), output.err

    # both databases read with the configuration's patterns
    tables = [given for name, given in runs if name == "dont_touch.tcl"]
    assert len(tables) == 2, runs
    for given in tables:
        for pattern in patterns:
            assert pattern in given, f"pattern {pattern} is not in the dont-touch settings:\n{given}"
    bars = (result / "compare" / "bars.tsv").read_text().splitlines()
    row = next(line for line in bars if line.startswith(dont_touch.BAR + "\t"))
    with capsys.disabled():
        progress(f"dont-touch row: {row}")
    assert row.split("\t")[4] == "yes"
