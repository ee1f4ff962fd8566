# Export reading

import pytest

from pwrec.design import Design, ExportError

SCENARIOS = ["func_slow", "func_fast"]


def test_policy_export_loads(case_copy):
    design = Design.load(case_copy("policy") / "export", SCENARIOS)
    assert design.net_dont_touch[design.net_of("n_one")]
    assert design.dont_touch[design.inst_of("u_dt")]
    assert design.pin_inst[design.pin_of("out_y")] == -1


def test_missing_dont_touch_column_is_an_error(case_copy):
    export = case_copy("policy") / "export"
    nets = export / "func_slow" / "nets.tsv"
    lines = [line.rsplit("\t", 1)[0] for line in nets.read_text().splitlines()]
    nets.write_text("\n".join(lines) + "\n")
    with pytest.raises(ExportError) as error:
        Design.load(export, SCENARIOS)
    assert "dont_touch" in str(error.value)
