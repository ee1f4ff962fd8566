# Merged-net measurement tool

import csv
import subprocess
import sys

import pytest

from conftest import CASES, ROOT

CASE = CASES / "rebuilt_nets"
TOOL = ROOT / "tools" / "rebuilt_nets.py"


def run_tool(start, routed, changes, pins, out):
    completed = subprocess.run([sys.executable, str(TOOL), str(CASE / start), str(CASE / routed),
                                str(CASE / changes), str(CASE / pins), "--out", str(out)],
                               capture_output=True, text=True)
    print(completed.stdout, completed.stderr)
    return completed


def read_rows(path):
    with open(path, encoding="utf-8") as stream:
        return {row["pin"]: row for row in csv.DictReader(stream, delimiter="\t")}


def ratio_line(stdout, label):
    ratio_table = stdout.split("Ratio of routed")[1].split("Elmore growth")[0]
    for line in ratio_table.splitlines():
        if line.startswith(label + " "):
            return line.split()
    raise AssertionError(f"no '{label}' line in the ratio table")


def test_two_net_merge(tmp_path):
    out = tmp_path / "sinks.tsv"
    completed = run_tool("merge_start.spef", "merge_routed.spef", "merge_changes.txt", "pins.tsv", out)
    assert completed.returncode == 0

    # 1.3 ps joined, with the coupling capacitor that the file names from the other net
    row = read_rows(out)["u_sink/D"]
    assert (row["net"], row["buffers"], row["sinks"]) == ("n_in", "1", "1")
    assert float(row["joined_elmore_ps"]) == pytest.approx(1.3)
    assert float(row["routed_elmore_ps"]) == pytest.approx(2.3)
    assert float(row["joined_path_ohm"]) == pytest.approx(400.0)
    assert float(row["routed_path_ohm"]) == pytest.approx(800.0)

    # check the single ratio in every percentile
    assert "1 sinks of 1 merged nets measured" in completed.stdout
    assert ratio_line(completed.stdout, "all")[3:] == ["1.77"] * 7
    assert ratio_line(completed.stdout, "1-2")[1:3] == ["1", "1"]


def test_routed_loop_uses_effective_resistance(tmp_path):
    out = tmp_path / "sinks.tsv"
    completed = run_tool("merge_start.spef", "merge_routed_loop.spef", "merge_changes.txt",
                         "pins.tsv", out)
    assert completed.returncode == 0

    # two parallel 200-ohm paths to the sink
    row = read_rows(out)["u_sink/D"]
    assert float(row["routed_elmore_ps"]) == pytest.approx(0.3)
    assert float(row["routed_path_ohm"]) == pytest.approx(100.0)
    assert ratio_line(completed.stdout, "all")[3:] == ["0.23"] * 7


def test_chain_of_three_buffers(tmp_path):
    out = tmp_path / "sinks.tsv"
    completed = run_tool("chain_start.spef", "chain_routed.spef", "chain_changes.txt",
                         "chain_pins.tsv", out)
    assert completed.returncode == 0

    # one group kept under the first buffer's input net, listed out of order
    rows = read_rows(out)
    assert sorted(rows) == ["f0/D", "f1/D", "f2/D"]
    assert {(row["net"], row["buffers"], row["sinks"]) for row in rows.values()} == {("a", "3", "3")}

    # check each sink against the hand-worked trees
    expected = {"f0/D": (1.1, 1.0, 200.0, 200.0),
                "f1/D": (4.4, 5.5, 800.0, 1100.0),
                "f2/D": (4.4, 5.6, 800.0, 1200.0)}
    for pin, (joined_ps, routed_ps, joined_ohm, routed_ohm) in expected.items():
        row = rows[pin]
        assert float(row["joined_elmore_ps"]) == pytest.approx(joined_ps)
        assert float(row["routed_elmore_ps"]) == pytest.approx(routed_ps)
        assert float(row["joined_path_ohm"]) == pytest.approx(joined_ohm)
        assert float(row["routed_path_ohm"]) == pytest.approx(routed_ohm)

    # ratios 0.909, 1.25 and 1.273 in the 3-5 class
    line = ratio_line(completed.stdout, "3-5")
    assert line[1:3] == ["1", "3"]
    assert line[6] == "1.25"
    assert line[9] == "1.27"


@pytest.mark.parametrize("start, routed, changes, pins, message", [
    ("bad_start.spef", "merge_routed.spef", "merge_changes.txt", "pins.tsv",
     "cannot read '2 *1:1 *4:A' in net n_in"),
    ("merge_start.spef", "merge_routed.spef", "bad_changes.txt", "pins.tsv",
     "expected 4 tab-separated fields"),
    ("merge_start.spef", "merge_routed.spef", "missing_buffer_changes.txt", "pins.tsv",
     "removed buffer u_gone has 0 input and 0 output pins"),
    ("merge_start.spef", "routed_no_net.spef", "merge_changes.txt", "pins.tsv",
     "no net of"),
    ("merge_start.spef", "merge_routed.spef", "merge_changes.txt", "pins_no_sink.tsv",
     "gives no capacitance for sink u_sink/D"),
    ("merge_start.spef", "absent.spef", "merge_changes.txt", "pins.tsv",
     "file not found"),
])
def test_bad_input_fails(tmp_path, start, routed, changes, pins, message):
    out = tmp_path / "sinks.tsv"
    completed = run_tool(start, routed, changes, pins, out)
    assert completed.returncode != 0
    assert message in completed.stderr
    assert not out.exists()
