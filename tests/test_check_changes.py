# Change-list check on the routed reduced block

import re

from conftest import ROOT, require, run_pwrec

from pwrec.changes import sha256_file

CONFIG = ROOT / "blocks/imgpipe/pwrec/reduced.toml"
FLOW = ROOT / "build/imgpipe_reduced/rvt/results/asap7/imgpipe_reduced/base"


def _plain_cell():
    """An RVT NAND2 of the routed block, read from its DEF."""
    text = require(FLOW / "6_final.def").read_text()
    found = re.search(r"^\s*-\s+(\S+)\s+(NAND2x1_ASAP7_75t_R)\b", text, re.M)
    assert found, "no RVT NAND2x1 in the reduced block's DEF"
    return found.group(1), found.group(2)


def _write(path, database, lines):
    header = ["# pwrec changes 1", f"# start {sha256_file(database)} {database}", "# design imgpipe_reduced"]
    path.write_text("\n".join(header + lines) + "\n")
    return path


def test_check_refuses_a_wrong_from_master(tmp_path):
    database = require(FLOW / "6_final.odb")
    inst, master = _plain_cell()
    print(f"check a list whose from-master for {inst} is wrong")
    wrong = master.replace("_R", "_L")
    bad = _write(tmp_path / "bad.txt", database, [f"vt\t{inst}\t{wrong}\t{master}"])
    completed = run_pwrec(["check", str(CONFIG), str(bad)], cwd=tmp_path, timeout=300)
    assert completed.returncode == 2, completed.stdout + completed.stderr
    assert f"has master {master}, not {wrong}" in completed.stderr
    assert sorted(path.name for path in tmp_path.iterdir()) == ["bad.txt"]


def test_check_accepts_the_empty_list(tmp_path):
    database = require(FLOW / "6_final.odb")
    print("check the empty change list")
    empty = _write(tmp_path / "empty.txt", database, [])
    completed = run_pwrec(["check", str(CONFIG), str(empty)], cwd=tmp_path, timeout=300)
    assert completed.returncode == 0, completed.stdout + completed.stderr
