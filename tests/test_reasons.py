# Reason record

import pytest

from conftest import CASES, engine_config, require

from pwrec.design import Design
from pwrec.engine import optimize
from pwrec.reasons import COLUMNS, write_reasons

SPEC_REASONS = {"timing", "guard", "reverted", "dont_touch", "clock", "port", "macro", "fixed",
                "dont_use", "no_candidate", "price"}
SPEC_CHECKS = {"setup", "hold", "slew", "cap", "fanout"}
SPEC_COLUMNS = ("inst", "master", "final", "refused", "reason", "check", "endpoint", "mode", "corner",
                "slack")
POLICY = {"u_dt": "dont_touch", "u_fix": "fixed", "u_leaf": "clock", "u_r1": "clock", "u_port": "port",
          "u_ram": "macro", "u_one": "dont_touch", "u_b": "dont_touch"}


@pytest.fixture(scope="module")
def outcome(asap7_library):
    design = Design.load(require(CASES / "policy" / "export"), ["func_slow", "func_fast"])
    return optimize(engine_config(), design, asap7_library, None, log=lambda message: None)


def rows_by_instance(outcome):
    rows = {}
    for row in outcome.reasons:
        assert row.inst not in rows, f"two rows for {row.inst}"
        rows[row.inst] = row
    return rows


def test_policy_reasons(outcome):
    rows = rows_by_instance(outcome)
    for inst, reason in POLICY.items():
        assert inst in rows, f"{inst} has no reason row"
        assert rows[inst].reason == reason, f"{inst}: {rows[inst].reason}, expected {reason}"
        assert rows[inst].final == rows[inst].master
    assert rows["u_clk"].reason in ("clock", "port")

    # a cell kept for a dont-touch net names that net
    assert rows["u_one"].endpoint == "n_one"
    assert rows["u_b"].endpoint == "n_one"


def test_policy_cells_are_never_edited(outcome):
    edited = {edit.inst for edit in outcome.edits}
    assert not edited & (set(POLICY) | {"u_clk"})


def test_every_unchanged_cell_has_a_reason(outcome):
    rows = rows_by_instance(outcome)
    edited = {edit.inst for edit in outcome.edits}
    considered = ["u_free", "u_tight", "u_dt", "u_fix", "u_clk", "u_leaf", "u_port", "u_one", "u_b",
                  "u_ram", "u_r1"]
    for inst in considered:
        if inst not in edited:
            assert inst in rows, f"{inst} is unchanged and has no reason row"
    for row in rows.values():
        assert row.reason in SPEC_REASONS
        if row.reason in ("timing", "guard"):
            assert row.check in SPEC_CHECKS
            assert row.endpoint != "-" and row.mode == "func" and row.corner in ("slow", "fast")
            float(row.slack)
            assert row.refused.startswith(("vt:", "size:", "remove"))


def test_tight_path_names_its_endpoint(outcome):
    rows = rows_by_instance(outcome)
    edited = {edit.inst: edit for edit in outcome.edits}

    # out_y has 3 ps of setup slack, under the guard band, so u_tight cannot rise
    assert "u_tight" not in edited
    row = rows["u_tight"]
    assert row.reason in ("timing", "guard")
    assert (row.check, row.endpoint, row.mode, row.corner) == ("setup", "out_y", "func", "slow")


def test_reason_file_columns(outcome, tmp_path):
    path = write_reasons(tmp_path / "reasons.tsv", outcome.reasons)
    lines = path.read_text().splitlines()
    assert tuple(lines[0].split("\t")) == SPEC_COLUMNS
    assert tuple(COLUMNS) == SPEC_COLUMNS
    assert len(lines) == len(outcome.reasons) + 1
    for line in lines[1:]:
        fields = line.split("\t")
        assert len(fields) == len(SPEC_COLUMNS)
        assert fields[4] in SPEC_REASONS
