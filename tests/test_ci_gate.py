# CI gate on the reduced pass's bars

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "ci_gate"
GATE = [sys.executable, str(ROOT / "tools" / "pass_summary.py")]
LEAKAGE = "standard-cell leakage"


def gate(work, bars, *extra):
    completed = subprocess.run(GATE + [str(work), "--gate", "--allow-miss", LEAKAGE, "--bars", str(bars), *extra],
                               capture_output=True, text=True, timeout=60)
    return completed.returncode, completed.stdout + completed.stderr


def edited(tmp_path, change):
    lines = (CASE / "bars.tsv").read_text().splitlines()
    lines = change(lines)
    path = tmp_path / "bars.tsv"
    path.write_text("\n".join(lines) + "\n")
    return path


def set_met(lines, bar, scenario, met):
    result = []
    for line in lines:
        fields = line.split("\t")
        if fields[0] == bar and fields[1] == scenario:
            fields[4] = met
        result.append("\t".join(fields))
    return result


def test_leakage_cut_is_the_only_listed_miss(tmp_path):
    status, output = gate(tmp_path, CASE / "bars.tsv")
    assert status == 0, output
    assert "listed miss: standard-cell leakage" in output


def test_leakage_cut_fails_unless_allowed(tmp_path):
    completed = subprocess.run(GATE + [str(tmp_path), "--gate", "--bars", str(CASE / "bars.tsv")],
                               capture_output=True, text=True, timeout=60)
    assert completed.returncode == 1
    assert "FAIL: standard-cell leakage" in completed.stdout


def test_missed_hold_fails(tmp_path):
    bars = edited(tmp_path, lambda lines: set_met(lines, "no hold violation", "func_FF", "no"))
    status, output = gate(tmp_path, bars)
    assert status == 1
    assert "FAIL: no hold violation (func_FF)" in output


def test_every_other_missed_bar_fails(tmp_path):
    for line in (CASE / "bars.tsv").read_text().splitlines()[1:]:
        bar, scenario = line.split("\t")[:2]
        if bar.startswith(LEAKAGE):
            continue
        bars = edited(tmp_path, lambda lines: set_met(lines, bar, scenario, "no"))
        status, output = gate(tmp_path, bars)
        assert status == 1, f"{bar} {scenario}: {output}"


def test_new_bar_kinds_are_held(tmp_path):
    for bar in ("logic equal to the start", "dont-touch nets unchanged"):
        bars = edited(tmp_path, lambda lines: lines + [f"{bar}\t-\t-\t-\tno\tnot proved"])
        status, output = gate(tmp_path, bars)
        assert status == 1
        assert f"FAIL: {bar}" in output


def test_missing_family_fails(tmp_path):
    bars = edited(tmp_path, lambda lines: [line for line in lines if not line.startswith("router")])
    status, output = gate(tmp_path, bars)
    assert status == 1
    assert "no routing bar" in output


def test_unreadable_table_fails(tmp_path):
    bars = edited(tmp_path, lambda lines: set_met(lines, "no hold violation", "func_SS", "maybe"))
    status, output = gate(tmp_path, bars)
    assert status == 1
    assert "cannot read" in output
    status, output = gate(tmp_path, tmp_path / "absent.tsv")
    assert status == 1
    assert "missing" in output
    bars = edited(tmp_path, lambda lines: lines[:1])
    status, output = gate(tmp_path, bars)
    assert status == 1


def dont_touch_case(tmp_path, change):
    work = tmp_path / "work"
    (work / "export" / "typical").mkdir(parents=True)
    shutil.copy(CASE / "cells.tsv", work / "export" / "typical" / "cells.tsv")
    (work / "result.def").write_text(change((CASE / "start.def").read_text()))
    return gate(work, CASE / "bars.tsv", "--start-def", str(CASE / "start.def"))


def test_dont_touch_held(tmp_path):
    # a swap on a free cell is no concern of this check
    status, output = dont_touch_case(tmp_path, lambda text: text.replace("AND2x2_ASAP7_75t_SL", "AND2x2_ASAP7_75t_R"))
    assert status == 0, output
    assert "3 dont-touch instances checked, 0 changed" in output


def test_dont_touch_swap_removal_and_move_fail(tmp_path):
    swapped = lambda text: text.replace("u_clkmux AO22x2_ASAP7_75t_R", "u_clkmux AO22x2_ASAP7_75t_SL")
    status, output = dont_touch_case(tmp_path / "swap", swapped)
    assert status == 1
    assert "dont-touch u_core.u_clkmux changed" in output

    removed = lambda text: "\n".join(line for line in text.splitlines() if "u_ack_sync" not in line)
    status, output = dont_touch_case(tmp_path / "remove", removed)
    assert status == 1
    assert "u_ack_sync.meta$_SDFF_PN0_ was removed" in output

    moved = lambda text: text.replace("( 45468 48330 )", "( 45684 48330 )")
    status, output = dont_touch_case(tmp_path / "move", moved)
    assert status == 1
    assert "u_rd_ptr_sync.meta[0]$_SDFF_PN0_ changed" in output


def pass_folder(work, listed=True):
    """A work folder with a pass record, its delivered folder's bars and, if listed, the delivered list."""
    import json
    (work / "closed" / "compare").mkdir(parents=True)
    shutil.copy(CASE / "bars.tsv", work / "closed" / "compare" / "bars.tsv")
    (work / "closed" / "compare" / "report.txt").write_text("every bar met but the leakage cut\n")
    figures = {"design": "imgpipe_reduced", "delivered": "closed", "met": False, "wall_seconds": 600.0,
               "edits": {"vt": 3, "size": 1, "remove": 2}, "guard_band_ps": {"slow": 7.0, "fast": 7.0},
               "steps": {"optimize": 120.0}}
    if listed:
        figures["delivered_changes"] = {"path": "delivered_changes.txt", "edits": {"vt": 4, "size": 1, "remove": 1},
                                        "instances_matched": 2600}
        (work / "delivered_changes.txt").write_text("# pwrec changes 1\n")
    (work / "pass.json").write_text(json.dumps(figures))
    completed = subprocess.run(GATE + [str(work), "--gate", "--allow-miss", LEAKAGE], capture_output=True,
                               text=True, timeout=60)
    return completed.returncode, completed.stdout + completed.stderr


def test_summary_names_the_delivered_list(tmp_path):
    status, output = pass_folder(tmp_path / "listed")
    assert status == 0, output
    assert "delivered list " in output and "delivered_changes.txt, edits {'vt': 4" in output

    status, output = pass_folder(tmp_path / "unlisted", listed=False)
    assert status == 1, output
    assert "names no delivered change list" in output
