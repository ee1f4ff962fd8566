# Standard-cell leakage bar

import json
import os
import subprocess

import pytest

from conftest import CASES, PLATFORM, openroad_binary, require

from pwrec.compare import compare
from pwrec.judge import judge

CASE = CASES / "leakage"
SRAM_PW = 128.9e6

# three inverters, one a flavor, and the same with tie, tap, decap, fill and an SRAM
NETLISTS = {
    "core": """module leak (a, y);
  input a;
  output y;
  wire n1;
  wire n2;

  INVx2_ASAP7_75t_R u_rvt (.A(a), .Y(n1));
  INVx2_ASAP7_75t_L u_lvt (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_SL u_slvt (.A(n2), .Y(y));
endmodule
""",
    "block": """module leak (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire high;

  INVx2_ASAP7_75t_R u_rvt (.A(a), .Y(n1));
  INVx2_ASAP7_75t_L u_lvt (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_SL u_slvt (.A(n2), .Y(y));
  TIEHIx1_ASAP7_75t_SL u_tie (.H(high));
  TAPCELL_ASAP7_75t_R u_tap ();
  DECAPx2_ASAP7_75t_R u_decap ();
  FILLER_ASAP7_75t_R u_fill ();
  fakeram7_256x32 u_ram (.clk(a), .ce_in(high), .we_in(high));
endmodule
""",
}


def build_database(netlist, folder):
    database = folder / f"{netlist}.odb"
    source = folder / f"{netlist}.v"
    source.write_text(NETLISTS[netlist])
    environment = dict(os.environ, PLATFORM_DIR=str(require(PLATFORM)),
                       PWREC_NETLIST=str(source), PWREC_DATABASE=str(database))
    completed = subprocess.run([openroad_binary(), "-no_init", "-no_splash", "-exit",
                                str(require(CASE / "database.tcl"))],
                               env=environment, capture_output=True, text=True, timeout=20)
    assert completed.returncode == 0, completed.stdout + completed.stderr
    assert database.is_file()
    return database


@pytest.fixture(scope="module")
def judged(tmp_path_factory):
    folder = tmp_path_factory.mktemp("leakage")
    results = {}
    for netlist in ("core", "block"):
        database = build_database(netlist, folder)
        out = folder / f"judge_{netlist}"
        judge(database, require(CASE / "leak.spef"), require(CASE / "leak.toml"), out, jobs=2, timeout=20)
        results[netlist] = out
    return results


def figures(folder):
    return json.loads((folder / "judge.json").read_text())["leakage"]


def test_sum_counts_core_instances_only(judged):
    core, block = figures(judged["core"]), figures(judged["block"])

    # three inverters are the only CORE instances of either database
    assert core["stdcell_count"] == 3 and block["stdcell_count"] == 3
    assert core["stdcell_leakage_pw"] > 0.0
    assert block["stdcell_leakage_pw"] == pytest.approx(core["stdcell_leakage_pw"], abs=1e-3)

    # the tie, tap, decap and filler cells and the SRAM stay out of the sum
    assert block["other_leakage_pw"] > 0.0
    assert block["block_count"] == 1
    assert block["stdcell_leakage_pw"] < block["stdcell_leakage_pw"] + block["other_leakage_pw"]


def test_sram_leakage_is_reported_beside(judged):
    core, block = figures(judged["core"]), figures(judged["block"])
    assert block["block_leakage_pw"] == pytest.approx(SRAM_PW, rel=1e-4)
    assert core["block_leakage_pw"] == 0.0


def test_compare_judges_bar_without_sram(judged):
    outcome = compare(judged["block"], judged["block"], route_reference=0)
    rows = [row for row in outcome["bars"] if "leakage" in row["bar"]]
    stdcell = figures(judged["block"])["stdcell_leakage_pw"]
    bar = [row for row in rows if "standard-cell" in row["bar"]]
    assert len(bar) == 1
    assert bar[0]["base"] == pytest.approx(stdcell) and bar[0]["result"] == pytest.approx(stdcell)

    # an unchanged result has no cut, so the 15% bar is missed
    assert not bar[0]["met"]
    assert not outcome["met"]

    # the SRAM leakage is reported beside the bar and excluded from it
    beside = [row for row in outcome["bars"] if "SRAM" in row["bar"] or "SRAM" in row["note"]]
    assert beside, "compare reports no SRAM leakage"
    values = [beside[0]["base"], beside[0]["result"]]
    assert any(isinstance(value, (int, float)) and value == pytest.approx(SRAM_PW, rel=1e-3)
               for value in values)


def _routing_row(outcome):
    rows = [row for row in outcome["bars"] if row["bar"].startswith("router violations")]
    assert len(rows) == 1
    return rows[0]


def test_routing_bar_for_a_result_that_kept_every_wire(judged, tmp_path):
    import shutil
    result = tmp_path / "judge"
    shutil.copytree(judged["block"], result)

    # a replay that rerouted nothing is held to no marker count of its own
    (result / "route.json").write_text(json.dumps({"rerouted": False, "router_violations": 5}))
    row = _routing_row(compare(judged["block"], result, route_reference=0))
    assert row["met"] and "no wire changed" in row["note"]

    # a rerouted result is held to the empty list's count
    (result / "route.json").write_text(json.dumps({"rerouted": True, "router_violations": 5}))
    row = _routing_row(compare(judged["block"], result, route_reference=0))
    assert not row["met"] and row["result"] == 5
