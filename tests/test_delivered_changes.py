# Delivered change list

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from conftest import CASES, PLATFORM, ROOT, openroad_binary, require

from pwrec.changes import ChangeList, ChangeListError, Edit, compose, read_changes, write_changes
from pwrec.instances import InstanceError, apply_edits, differences, parse_table

START_SHA = "e029eaeb127cfb80d75fb98ded75ee5ead1c63489fcb6b6df270dcda1d4b3480"


def report(message):
    print(f"delivered list: {message}", flush=True)


# The first route's list, the back-out's reverts and the closure's swaps of
# one pass, on eight cells
ROUND = [Edit("vt", "u_a", "INVx2_ASAP7_75t_SL", "INVx2_ASAP7_75t_R"),
         Edit("size", "u_b", "NAND2x2_ASAP7_75t_SL", "NAND2x1_ASAP7_75t_L"),
         Edit("vt", "u_c", "NOR2x1_ASAP7_75t_SL", "NOR2x1_ASAP7_75t_L"),
         Edit("vt", "u_d", "AND2x2_ASAP7_75t_SL", "AND2x2_ASAP7_75t_R"),
         Edit("size", "u_e", "INVx3_ASAP7_75t_SL", "INVx1_ASAP7_75t_SL"),
         Edit("remove", "u_f", "BUFx2_ASAP7_75t_L", "-"),
         Edit("remove", "u_g", "BUFx2_ASAP7_75t_SL", "-")]
REVERTED = [ROUND[3], ROUND[4], ROUND[6]]
CLOSURE = [Edit("vt", "u_a", "INVx2_ASAP7_75t_R", "INVx2_ASAP7_75t_L"),
           Edit("vt", "u_b", "NAND2x1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_SL"),
           Edit("vt", "u_c", "NOR2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_SL"),
           Edit("vt", "u_d", "AND2x2_ASAP7_75t_SL", "AND2x2_ASAP7_75t_L"),
           Edit("vt", "u_h", "OR2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_L"),
           Edit("vt", "u_h", "OR2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_SL")]

# each cell's start master and the master that the delivered database has
START_TABLE = {"u_a": "INVx2_ASAP7_75t_SL", "u_b": "NAND2x2_ASAP7_75t_SL", "u_c": "NOR2x1_ASAP7_75t_SL",
               "u_d": "AND2x2_ASAP7_75t_SL", "u_e": "INVx3_ASAP7_75t_SL", "u_f": "BUFx2_ASAP7_75t_L",
               "u_g": "BUFx2_ASAP7_75t_SL", "u_h": "OR2x2_ASAP7_75t_R", "u_k": "DFFHQNx1_ASAP7_75t_R"}
DELIVERED_TABLE = {"u_a": "INVx2_ASAP7_75t_L", "u_b": "NAND2x1_ASAP7_75t_SL", "u_c": "NOR2x1_ASAP7_75t_SL",
                   "u_d": "AND2x2_ASAP7_75t_L", "u_e": "INVx3_ASAP7_75t_SL", "u_g": "BUFx2_ASAP7_75t_SL",
                   "u_h": "OR2x2_ASAP7_75t_SL", "u_k": "DFFHQNx1_ASAP7_75t_R"}


def table(masters, fill=()):
    rows = {name: (master, "CORE") for name, master in masters.items()}
    rows.update((name, (master, "CORE_SPACER")) for name, master in fill)
    return rows


def test_composition_gives_one_edit_per_cell_from_its_start_master():
    report("first route's list, back-out reverts and closure swaps composed on eight cells")
    edits = compose(ROUND, REVERTED, CLOSURE)
    assert edits == [
        # vt edit and a closure step back down: one vt edit from the start
        Edit("vt", "u_a", "INVx2_ASAP7_75t_SL", "INVx2_ASAP7_75t_L"),
        # size edit with a closure vt change on top: one size edit to the final master
        Edit("size", "u_b", "NAND2x2_ASAP7_75t_SL", "NAND2x1_ASAP7_75t_SL"),
        # reverted vt edit, then a closure change from the start master
        Edit("vt", "u_d", "AND2x2_ASAP7_75t_SL", "AND2x2_ASAP7_75t_L"),
        # unedited cell that the closure stepped twice
        Edit("vt", "u_h", "OR2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_SL"),
        # the kept removal, after every swap
        Edit("remove", "u_f", "BUFx2_ASAP7_75t_L", "-")]

    # u_c went back to its start master, u_e's downsizing and u_g's removal were reverted
    assert {edit.inst for edit in edits}.isdisjoint({"u_c", "u_e", "u_g", "u_k"})

    # the list, applied to the start, gives the delivered masters and the one removal
    rebuilt = apply_edits(table(START_TABLE), edits)
    lines, summary = differences(rebuilt, table(DELIVERED_TABLE), start=table(START_TABLE))
    assert lines == [] and summary["removed"] == [1, 1]


def test_composition_without_closure_or_revert_is_the_list_itself():
    assert compose(ROUND) == ROUND
    kept = [edit for edit in ROUND if edit not in REVERTED]
    assert compose(ROUND, REVERTED) == kept


def test_composed_list_writes_with_the_start_header(tmp_path):
    path = write_changes(tmp_path / "delivered_changes.txt",
                         ChangeList(START_SHA, "6_final.odb", "imgpipe", compose(ROUND, REVERTED, CLOSURE)))
    changes = read_changes(path, expected_sha256=START_SHA)
    assert changes.edits == compose(ROUND, REVERTED, CLOSURE)
    assert [edit.kind for edit in changes.edits] == ["vt", "size", "vt", "vt", "remove"]


@pytest.mark.parametrize("reverted, closure, words", [
    ([Edit("vt", "u_x", "INVx2_ASAP7_75t_SL", "INVx2_ASAP7_75t_R")], [], ["reverted edit", "not in the list"]),
    ([], [Edit("vt", "u_a", "INVx2_ASAP7_75t_SL", "INVx2_ASAP7_75t_L")], ["closure change 1", "INVx2_ASAP7_75t_R"]),
    ([ROUND[3]], [Edit("vt", "u_d", "AND2x2_ASAP7_75t_R", "AND2x2_ASAP7_75t_L")],
     ["closure change 1", "AND2x2_ASAP7_75t_SL"]),
    ([], [Edit("vt", "u_f", "BUFx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_SL")], ["removed buffer"]),
    ([], [Edit("size", "u_h", "OR2x2_ASAP7_75t_R", "OR2x1_ASAP7_75t_R")], ["must be a vt edit"]),
])
def test_inconsistent_pieces_are_refused(reverted, closure, words):
    report(f"refused: {words[0]}")
    with pytest.raises(ChangeListError) as error:
        compose(ROUND, reverted, closure)
    for word in words:
        assert word in str(error.value)


def test_masters_that_differ_are_named():
    start, delivered = table(START_TABLE), table(DELIVERED_TABLE, fill=[("fill_1", "FILLER_ASAP7_75t_R")])
    rebuilt = apply_edits(start, compose(ROUND, REVERTED, CLOSURE))

    # fill is counted, never matched
    rebuilt["fill_9"] = ("FILLERxp5_ASAP7_75t_L", "CORE_SPACER")
    lines, summary = differences(delivered, rebuilt)
    assert lines == []
    assert summary["fill_masters_differ"] == ["FILLER_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_L"]

    # one master, one missing removal and one lost cell
    rebuilt["u_b"] = ("NAND2x1_ASAP7_75t_L", "CORE")
    rebuilt["u_f"] = ("BUFx2_ASAP7_75t_L", "CORE")
    del rebuilt["u_k"]
    lines, _ = differences(delivered, rebuilt)
    assert lines == ["u_b: NAND2x1_ASAP7_75t_SL in the first, NAND2x1_ASAP7_75t_L in the second",
                     "u_f: missing from the first, BUFx2_ASAP7_75t_L in the second",
                     "u_k: DFFHQNx1_ASAP7_75t_R in the first, missing from the second"]

    # the list, replayed on a table it was not made for, is refused
    with pytest.raises(ChangeListError, match="u_a has master INVx2_ASAP7_75t_R"):
        apply_edits(table(dict(START_TABLE, u_a="INVx2_ASAP7_75t_R")), compose(ROUND, REVERTED, CLOSURE))


def test_instance_table_is_read_strictly():
    assert parse_table("inst\tmaster\ttype\nu_a\tINVx2_ASAP7_75t_SL\tCORE\n") == {"u_a": ("INVx2_ASAP7_75t_SL",
                                                                                          "CORE")}
    for text in ("", "name\tmaster\ttype\nu_a\tINVx2_ASAP7_75t_SL\tCORE\n", "inst\tmaster\ttype\n",
                 "inst\tmaster\ttype\nu_a\tINVx2_ASAP7_75t_SL\n",
                 "inst\tmaster\ttype\nu_a\tINVx2_ASAP7_75t_SL\tCORE\nu_a\tINVx2_ASAP7_75t_R\tCORE\n"):
        with pytest.raises(InstanceError):
            parse_table(text)


# The pass's own step, with a stand-in for the database reader

class FakeConfig:
    name = "imgpipe"
    database = Path("start.odb")


class FakeClock:
    def step(self, name):
        class Step:
            def __enter__(self):
                return self

            def __exit__(self, *exc):
                return False
        return Step()


def test_pass_writes_and_checks_the_delivered_list(tmp_path, monkeypatch):
    from pwrec import instances, run

    tables = {"start.odb": table(START_TABLE, fill=[("fill_1", "FILLER_ASAP7_75t_R")]),
              "closed.odb": table(DELIVERED_TABLE, fill=[("fill_2", "FILLER_ASAP7_75t_L")])}
    monkeypatch.setattr(instances, "read_instances", lambda path: tables[Path(path).name])

    record = run.write_delivered_changes(FakeConfig(), tmp_path, START_SHA, ROUND, REVERTED, CLOSURE,
                                         Path("closed.odb"), FakeClock())
    assert record == {"path": "delivered_changes.txt", "edits": {"vt": 3, "size": 1, "remove": 1},
                      "instances_matched": 8}
    changes = read_changes(tmp_path / "delivered_changes.txt", expected_sha256=START_SHA)
    assert changes.edits == compose(ROUND, REVERTED, CLOSURE)

    # a delivered database that the list does not rebuild stops the pass
    tables["closed.odb"] = table(dict(DELIVERED_TABLE, u_h="OR2x2_ASAP7_75t_L"))
    with pytest.raises(RuntimeError, match="instances that differ: 1\nu_h: OR2x2_ASAP7_75t_SL"):
        run.write_delivered_changes(FakeConfig(), tmp_path, START_SHA, ROUND, REVERTED, CLOSURE,
                                    Path("closed.odb"), FakeClock())

    # and so do pieces that do not compose, as a fault of the pass rather than of its input
    with pytest.raises(RuntimeError, match="cannot be composed"):
        run.write_delivered_changes(FakeConfig(), tmp_path, START_SHA, ROUND, [], CLOSURE[3:4],
                                    Path("closed.odb"), FakeClock())


# compare_masters on small databases

NETLIST = """module rebuild (clk, d, q);
  input clk, d;
  output q;
  wire n0, n1, n2, n3;

  DFFHQNx1_ASAP7_75t_R u_l (.CLK(clk), .D(d), .QN(n0));
  INVx2_ASAP7_75t_{v} u_v (.A(n0), .Y(n1));
  NAND2x2_ASAP7_75t_{s} u_s (.A(n1), .B(n0), .Y(n2));
  {buffer}
  DFFHQNx1_ASAP7_75t_R u_c (.CLK(clk), .D({load}), .QN(q));
  {fill} u_fill ();
endmodule
"""
BUFFER = "BUFx2_ASAP7_75t_SL u_b (.A(n2), .Y(n3));"


@pytest.fixture(scope="module")
def databases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("rebuild")
    shutil.copy(require(CASES / "apply" / "database.tcl"), folder / "database.tcl")
    variants = {"start": dict(v="SL", s="SL", buffer=BUFFER, load="n3", fill="FILLER_ASAP7_75t_R"),
                "delivered": dict(v="R", s="SL", buffer="", load="n2", fill="FILLER_ASAP7_75t_R"),
                "rebuilt": dict(v="R", s="SL", buffer="", load="n2", fill="FILLER_ASAP7_75t_L"),
                "wrong": dict(v="R", s="L", buffer="", load="n2", fill="FILLER_ASAP7_75t_R")}
    paths = {}
    for name, fields in variants.items():
        netlist = folder / f"{name}.v"
        netlist.write_text(NETLIST.format(**fields))
        paths[name] = folder / f"{name}.odb"
        environment = dict(os.environ, PLATFORM_DIR=str(require(PLATFORM)), PWREC_NETLIST=str(netlist),
                           PWREC_TOP="rebuild", PWREC_DATABASE=str(paths[name]))
        completed = subprocess.run([openroad_binary(), "-no_init", "-no_splash", "-exit",
                                    str(folder / "database.tcl")], env=environment, capture_output=True,
                                   text=True, timeout=60)
        assert completed.returncode == 0, completed.stdout[-2000:] + completed.stderr[-2000:]
    return paths


def compare_masters(*arguments):
    completed = subprocess.run([sys.executable, str(ROOT / "tools" / "compare_masters.py"), *map(str, arguments)],
                               capture_output=True, text=True, timeout=120)
    report(f"compare_masters exit {completed.returncode}: {completed.stdout.strip().splitlines()[-1:]}")
    return completed.returncode, completed.stdout + completed.stderr


def test_compare_masters_on_databases(databases, tmp_path):
    # the rebuilt database matches, with its fill of another flavor counted apart
    code, text = compare_masters(databases["delivered"], databases["rebuilt"], "--start", databases["start"])
    assert code == 0, text
    assert "4 instances, 1 fill and decap, 1 removed and 1 with another master than the start" in text
    assert "fill counts differ for FILLER_ASAP7_75t_L, FILLER_ASAP7_75t_R (not matched)" in text

    # one master differs
    code, text = compare_masters(databases["delivered"], databases["wrong"])
    assert code == 1, text
    assert "differs: u_s: NAND2x2_ASAP7_75t_SL in the first, NAND2x2_ASAP7_75t_L in the second" in text

    # the start lacks the removal and the Vt change
    code, text = compare_masters(databases["start"], databases["delivered"])
    assert code == 1 and "FAIL: 2 instances differ" in text, text
    assert "u_b: BUFx2_ASAP7_75t_SL in the first, missing from the second" in text

    # a database that cannot be read fails
    code, text = compare_masters(databases["delivered"], tmp_path / "missing.odb")
    assert code == 2 and "not found" in text, text
    (tmp_path / "broken.odb").write_bytes(b"not a database\n")
    code, text = compare_masters(databases["delivered"], tmp_path / "broken.odb")
    assert code == 2 and "could not list the instances" in text, text
