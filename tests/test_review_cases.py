# Back-out and unclosable-path passes on the reduced block

import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import pytest

from conftest import CASES, ROOT, openroad_binary, require

REVIEW = CASES / "review"
PASS_TIMEOUT = 2 * 3600
LEAKAGE_BAR = "standard-cell leakage"


def report(message):
    print(f"review cases: {message}", flush=True)


def load_config(name):
    from pwrec import config as config_module
    return config_module.load(require(REVIEW / f"{name}.toml"))


def run_pass(name):
    """Run one whole pass on a case configuration and return its config, work folder, pass.json and log."""
    config = load_config(name)
    require(config.database)
    work = config.work

    # keep only the baseline judgement and the empty list's route, both keyed by their inputs
    if work.exists():
        for path in work.iterdir():
            if path.name not in ("base", "null", "cache"):
                shutil.rmtree(path) if path.is_dir() else path.unlink()
    work.mkdir(parents=True, exist_ok=True)
    for sibling in sorted(work.parent.iterdir()):
        for kept in ("base", "null"):
            if sibling != work and (sibling / kept).is_dir() and not (work / kept).exists():
                shutil.copytree(sibling / kept, work / kept)

    log_path = work.parent / f"{name}.log"
    environment = dict(os.environ)
    environment["PYTHONPATH"] = str(ROOT) + os.pathsep + environment.get("PYTHONPATH", "")
    report(f"{name}: pwrec run {config.path}, log in {log_path}")
    started = time.monotonic()
    with open(log_path, "w", encoding="utf-8") as log:
        process = subprocess.Popen([sys.executable, "-m", "pwrec", "run", str(config.path)], cwd=ROOT,
                                   env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            log.flush()
            if line.startswith("pwrec: ") or "back-out" in line:
                report(f"{name}: {line.rstrip()}")
        status = process.wait(timeout=PASS_TIMEOUT)
    minutes = (time.monotonic() - started) / 60
    report(f"{name}: pass ended with code {status} after {minutes:.1f} min")
    assert status in (0, 1), f"pwrec run failed with code {status}, see {log_path}"
    figures = json.loads(require(work / "pass.json").read_text())
    return config, work, figures, log_path.read_text()


def masters(database, names):
    """Master of each named instance in a database, or None for one that is gone."""
    script = f"read_db {{{database}}}\n" + "".join(
        f"set inst [[ord::get_db_block] findInst {{{name}}}]\n"
        f"if {{$inst eq \"NULL\"}} {{ puts \"master {name} -\" }} "
        f"else {{ puts \"master {name} [[$inst getMaster] getName]\" }}\n" for name in names)
    completed = subprocess.run([openroad_binary(), "-no_init", "-no_splash", "-exit"], input=script, text=True,
                               capture_output=True, timeout=600)
    found = dict(re.findall(r"^master (\S+) (\S+)$", completed.stdout, re.M))
    assert set(found) == set(names), f"could not read masters from {database}:\n{completed.stdout[-2000:]}"
    return {name: None if master == "-" else master for name, master in found.items()}


def read_changes_edits(path):
    from pwrec.changes import read_changes
    return read_changes(require(path)).edits


def list_instances(path):
    return {edit.inst: edit for edit in read_changes_edits(path)}


def missed(summary, leakage=True):
    return [f"{row['bar']} ({row['scenario']})" for row in summary["bars"]
            if not row["met"] and (leakage or not row["bar"].startswith(LEAKAGE_BAR))]


def setup_missed_at_slow(summary):
    return [row for row in summary["bars"] if not row["met"] and "setup" in row["bar"]
            and row["scenario"].endswith("_SS")]


def with_forced(folder, entries):
    path = folder / "forced.toml"
    text = (folder / "good.toml").read_text()
    path.write_text(text.replace("[optimize]\n", f"[optimize]\nforced_edits = {json.dumps(entries)}\n"))
    return path


def run_tool(arguments, timeout=3600):
    """Run a pwrec command or tool from the top folder, with its output echoed; return code and output."""
    environment = dict(os.environ)
    environment["PYTHONPATH"] = str(ROOT) + os.pathsep + environment.get("PYTHONPATH", "")
    completed = subprocess.run([sys.executable, *map(str, arguments)], cwd=ROOT, env=environment,
                               capture_output=True, text=True, timeout=timeout)
    output = completed.stdout + completed.stderr
    for line in output.splitlines():
        if line.startswith(("compare_masters:", "pwrec replay:", "pwrec judge:")) or "every bar" in line:
            report(line)
    return completed.returncode, output


def def_nets(path):
    """{net name: its DEF statement} from the NETS section of a DEF."""
    text = Path(path).read_text()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("END NETS", start.end()) if start else -1
    assert start and end > 0, f"{path}: no NETS section"
    nets = {}
    for statement in text[start.end():end].split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            nets[words[1]] = " ".join(words)
    return nets


def show_rounds(figures):
    for key in ("round1", "round2", "closed", "vt_only"):
        if key in figures:
            report(f"{key}: missed {missed(figures[key]) or 'nothing'}")
    report(f"delivered {figures.get('delivered')}, steps {figures.get('steps')}")


# Forced-edit key, checked in the unit suite

def test_forced_edits_load_as_edits(case_copy):
    from pwrec.changes import Edit
    from pwrec.config import load

    report("forced edits load in the order given")
    folder = case_copy("config")
    config = load(with_forced(folder, ["remove buf7 BUFx2_ASAP7_75t_R -",
                                       "size  u_a/_12_   NAND2x2_ASAP7_75t_SL  NAND2x1_ASAP7_75t_SL"]))
    assert config.optimize.forced_edits == [Edit("remove", "buf7", "BUFx2_ASAP7_75t_R", "-"),
                                            Edit("size", "u_a/_12_", "NAND2x2_ASAP7_75t_SL", "NAND2x1_ASAP7_75t_SL")]
    assert load(folder / "good.toml").optimize.forced_edits == []


@pytest.mark.parametrize("entries, words", [
    (["size _12_ NAND2x2_ASAP7_75t_SL"], ["entry 1", "expected kind"]),
    (["swap _12_ NAND2x2_ASAP7_75t_SL NAND2x1_ASAP7_75t_SL"], ["entry 1", "unknown edit kind"]),
    (["remove buf7 BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L"], ["entry 1", "'-'"]),
    (["vt _12_ NAND2x2_ASAP7_75t_SL NAND2x1_ASAP7_75t_R"], ["entry 1", "changes more than the flavor"]),
    (["vt _12_ NAND2x2_ASAP7_75t_SL NAND2x2_ASAP7_75t_R", "remove _12_ NAND2x2_ASAP7_75t_SL -"],
     ["entry 2", "already edited"]),
    ("size _12_ NAND2x2_ASAP7_75t_SL NAND2x1_ASAP7_75t_SL", ["must be a list"]),
])
def test_bad_forced_edit_is_refused(case_copy, entries, words):
    from pwrec.config import ConfigError, load

    report(f"bad forced edit {entries!r}")
    folder = case_copy("config")
    with pytest.raises(ConfigError) as error:
        load(with_forced(folder, entries))
    for word in words:
        assert word in str(error.value)


@pytest.fixture(scope="module")
def backout_pass():
    return run_pass("backout")


# Review finding 3. The downsizing of _2968_ (INVx3 to INVx1, SLVT), which drives
# place240 and through it every cur_word register of the line store, is added
# after the OpenSTA check, so it reaches the route unchecked. On the start
# parasitics it puts 17 cur_word endpoints up to 10.8 ps below zero, far outside
# the reduced block's reroute spread of under 1 ps, so the round goes to the
# back-out, not the in-place closure. The back-out must name it on the first
# round's extraction and drop it from the second route, and the pass must stop
# there with the timing bars met. The leakage cut is left out of the assertion, since
# it is a goal rather than a safety bar and the forced edit and its repair spend
# part of it.
@pytest.mark.review_cases
def test_backout_reverts_forced_downsizing_within_two_rounds(backout_pass):
    config, work, figures, log = backout_pass
    forced = config.optimize.forced_edits[0]
    show_rounds(figures)

    # the forced edit was routed and broke setup after the route
    assert list_instances(work / "changes.txt").get(forced.inst) == forced
    assert figures["stats"]["forced_edits"] == [forced.line()]
    assert setup_missed_at_slow(figures["round1"]), f"round 1 met setup: {missed(figures['round1'])}"

    # the back-out named it, and the second route left it out
    name = re.compile(r"(^|[\s'\"(])" + re.escape(forced.inst) + r"($|[\s'\",):])")
    named = [line for line in log.splitlines() if re.search(r"back-?out", line) and name.search(line)]
    assert named, "the back-out never named the forced edit"
    report(f"back-out named it: {named[0].strip()}")
    assert masters(require(work / "round2" / "result.odb"), [forced.inst])[forced.inst] == forced.from_master
    for path in sorted(work.glob("changes_round*.txt")):
        assert forced.inst not in list_instances(path), f"{path.name} still holds {forced.inst}"

    # two routed rounds at most
    rounds = sorted(path.name for path in work.glob("round*") if path.is_dir())
    assert rounds == ["round1", "round2"], rounds
    assert not any(key.startswith("round") and key not in ("round1", "round2") for key in figures)

    # the delivered result keeps the start master and meets every bar but the leakage cut
    delivered = figures["delivered"]
    assert delivered in ("round2", "closed", "vt_only"), delivered
    assert masters(work / "result.odb", [forced.inst])[forced.inst] == forced.from_master
    assert missed(figures[delivered], leakage=False) == [], missed(figures[delivered])


def check_rebuild(name, config, work, figures):
    """Replay a pass's delivered list on the start, match masters and removals, judge it; return the bar rows."""
    from pwrec.changes import read_changes, sha256_file
    from tools.pass_summary import read_bars

    listed = figures["delivered_changes"]
    path = require(work / listed["path"])
    report(f"{name}: delivered {figures['delivered']}, list {path.name} with {listed['edits']}")
    changes = read_changes(path, expected_sha256=sha256_file(config.database))

    # replay it on the start with its route
    rebuilt = work.parent / f"{name}_rebuild"
    if rebuilt.exists():
        shutil.rmtree(rebuilt)
    started = time.monotonic()
    code, output = run_tool(["-m", "pwrec", "replay", config.path, path, config.database, rebuilt])
    assert code == 0, output[-3000:]
    report(f"{name}: replay took {(time.monotonic() - started) / 60:.1f} min")

    # the same masters and removals as the delivered database, and the start differs from both
    compare = ROOT / "tools" / "compare_masters.py"
    code, output = run_tool([compare, work / "result.odb", rebuilt / "result.odb", "--start", config.database])
    assert code == 0, output
    code, output = run_tool([compare, config.database, work / "result.odb"])
    assert code == 1, f"the start and the delivered database compared equal:\n{output}"

    # the wires, which a second route may lay differently
    delivered_nets, rebuilt_nets = def_nets(work / "result.def"), def_nets(rebuilt / "result.def")
    moved = sorted(net for net in set(delivered_nets) | set(rebuilt_nets)
                   if delivered_nets.get(net) != rebuilt_nets.get(net))
    report(f"{name}: {len(moved)} of {len(delivered_nets)} nets routed differently ({', '.join(moved[:5])})")

    # judged again
    code, output = run_tool(["-m", "pwrec", "judge", config.path, rebuilt / "result.odb", rebuilt / "result.spef",
                             rebuilt / "judge"])
    assert code == 0, output[-3000:]
    code, output = run_tool(["-m", "pwrec", "compare", config.path, work / "base" / "judge", rebuilt / "judge"])
    assert code in (0, 1), output[-3000:]
    rows = read_bars(rebuilt / "judge" / "compare" / "bars.tsv")
    for row in rows:
        if row["bar"].startswith(LEAKAGE_BAR) or row["met"] != "yes":
            report(f"{name} rebuilt: {row['bar']} ({row['scenario']}): {row['base']} -> {row['result']} "
                   f"{row['met']} {row['note']}")
    return changes, rows


def safety_misses(rows):
    return [f"{row['bar']} ({row['scenario']})" for row in rows
            if row["met"] != "yes" and not row["bar"].startswith(LEAKAGE_BAR)]


# Review finding 30. The forced back-out above delivers a result whose route
# replayed the first list less the back-out's reverts. Its delivered list,
# replayed on a fresh copy of the start with its own route, must give the
# same masters and removed instances, fill aside, and the rebuilt result,
# judged again, must hold every safety bar.
@pytest.mark.review_cases
def test_delivered_list_rebuilds_the_backout_result(backout_pass):
    config, work, figures, log = backout_pass
    changes, rows = check_rebuild("backout", config, work, figures)

    # one list from the start, without the reverted forced edit
    forced = config.optimize.forced_edits[0]
    assert forced.inst not in {edit.inst for edit in changes.edits}
    if figures["delivered"] == "round2":
        assert changes.edits == read_changes_edits(work / "changes_round2.txt")
    assert safety_misses(rows) == [], f"the rebuilt result misses {safety_misses(rows)}"


# Review finding 30, closed in place. A Vt raise of _3889_ (NOR2x1, SLVT to
# RVT), which drives the select input of twelve AO32 cells in front of stage
# 0's window registers, is forced past the OpenSTA check, and the case
# allows one routed round. The route leaves those endpoints failing setup,
# no back-out follows, and the in-place closure must close them with Vt
# changes in the timers on the routed database. The delivered list must
# compose those changes onto the first list, and rebuild the closed result.
@pytest.mark.review_cases
def test_delivered_list_rebuilds_a_closed_result():
    config, work, figures, log = run_pass("closure")
    forced = config.optimize.forced_edits[0]
    show_rounds(figures)
    assert setup_missed_at_slow(figures["round1"]), f"round 1 met setup: {missed(figures['round1'])}"
    assert figures.get("closure_swaps", 0) > 0, "the closure made no Vt change"
    assert figures["delivered"] == "closed", (
        f"delivered {figures['delivered']}, which missed {missed(figures[figures['delivered']])}")

    changes, rows = check_rebuild("closure", config, work, figures)

    # the closure's changes are in the list, each as one edit from the start master
    first = {edit.inst: edit for edit in read_changes_edits(work / "changes.txt")}
    composed = [edit for edit in changes.edits if first.get(edit.inst) != edit]
    gone = sorted(set(first) - {edit.inst for edit in changes.edits})
    report(f"closure: {figures['closure_swaps']} in-place changes gave {len(composed)} edits that changes.txt "
           f"lacks or has otherwise, and took {len(gone)} cells back to their start masters "
           f"({', '.join(gone[:5])})")
    assert composed or gone, "the delivered list is the first list, without the closure"
    final = {edit.inst: edit for edit in changes.edits}
    report(f"closure: {forced.inst} is {final[forced.inst].line() if forced.inst in final else 'at its start master'}")
    assert safety_misses(rows) == [], f"the rebuilt result misses {safety_misses(rows)}"

# Review finding 11. _2968_ is downsized as in the case above and place240, the
# buffer that splits its load, is removed, so the INVx1 drives every cur_word
# trunk load. On the start parasitics 33 endpoints fall up to 74 ps below zero.
# With one routed round the removal cannot be undone, since the timers on the
# routed result no longer hold the buffer and no route is left. The Vt steps
# left on those paths (two RVT registers and an RVT XNOR2 on an otherwise SLVT
# path) are worth a few ps each, so the in-place closure cannot close it either,
# and the pass must deliver the Vt-only list on the start layout. The first
# forced edit is the one the assertions follow, because the engine leaves
# _2968_ alone and the Vt-only list may change place240's Vt.
@pytest.mark.review_cases
def test_unclosable_path_delivers_vt_only_list():
    config, work, figures, log = run_pass("unclosable")
    forced = config.optimize.forced_edits[0]
    show_rounds(figures)

    # the forced downsizing was routed, kept out of the Vt-only list, and broke setup
    assert list_instances(work / "changes.txt").get(forced.inst) == forced
    assert forced.inst not in list_instances(work / "changes_vt.txt")
    assert config.route.max_rounds == 1 and "round2" not in figures
    assert setup_missed_at_slow(figures["round1"]), f"round 1 met setup: {missed(figures['round1'])}"

    # the closure left a setup failure, and pass.json shows it
    assert "closure_swaps" in figures
    if "closed" in figures:
        assert setup_missed_at_slow(figures["closed"]), "the closure closed the forced failure"

    # the Vt-only list was delivered, with the buffer in place and the timing bars met
    assert "vt_only" in figures, "the Vt-only list was never judged"
    assert missed(figures["vt_only"], leakage=False) == [], missed(figures["vt_only"])
    assert figures["delivered"] == "vt_only", (
        f"delivered {figures['delivered']}, which missed {missed(figures[figures['delivered']])}")
    assert masters(work / "result.odb", [forced.inst])[forced.inst] == forced.from_master

    # the delivered list is the Vt-only list itself
    assert list_instances(work / figures["delivered_changes"]["path"]) == list_instances(work / "changes_vt.txt")

