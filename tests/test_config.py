# Configuration loading

import pytest

from conftest import NLDM, tree

from pwrec.config import ConfigError, load


@pytest.fixture
def cases(case_copy, monkeypatch):
    monkeypatch.delenv("PWREC_UNSET_FOLDER", raising=False)
    return case_copy("config")


def test_valid_configuration_loads(cases):
    before = tree(cases)
    config = load(cases / "good.toml")
    assert tree(cases) == before
    assert not (cases / "work").exists()

    assert config.name == "config_case"
    assert config.database == (cases / "start.odb").resolve()
    assert config.work == (cases / "work").resolve()
    assert [mode.name for mode in config.modes] == ["func", "test"]
    assert config.modes[0].vars == {"PIX_PERIOD": "400"}
    assert config.modes[0].sdc == [(cases / "func.sdc").resolve()]
    assert sorted(corner.role for corner in config.corners) == ["fast", "slow", "typical"]
    assert config.guard_band_ps == {"slow": 7.0, "fast": 7.0}
    assert config.optimize.touched_net_price_pw == 100.0
    assert config.optimize.max_touched_nets == 500
    assert config.route.max_rounds == 2
    assert config.overlap_judgements is False
    assert config.scenarios() == ["func_slow", "func_fast", "test_slow", "test_fast"]

    # three flavors at each corner, and the SRAM view at every corner
    for corner in config.corners:
        assert len(corner.liberty) == 3
        assert all(NLDM in path.parents for path in corner.liberty)
        assert [path.name for path in corner.macro_liberty] == ["fakeram7_256x32.lib"]
    assert config.is_dont_use("INVxp67_ASAP7_75t_R")
    assert not config.is_dont_use("INVx2_ASAP7_75t_R")


def test_brace_pattern_of_the_specification_loads(cases):
    config = load(cases / "braces.toml")
    slow = config.corner("slow")
    assert sorted(path.name.split("_")[2] for path in slow.liberty) == ["LVT", "RVT", "SLVT"]


@pytest.mark.parametrize("case, words", [
    ("unknown_key.toml", ["optimize", "max_iteration"]),
    ("missing_fast.toml", ["exactly one corner of role fast", "has 0"]),
    ("no_match.toml", ["NOSUCH", "matches no file"]),
    ("unset_variable.toml", ["PWREC_UNSET_FOLDER"]),
])
def test_bad_configuration_is_refused(cases, case, words):
    before = tree(cases)
    with pytest.raises(ConfigError) as error:
        load(cases / case)
    message = str(error.value)
    assert case in message
    for word in words:
        assert word in message
    assert tree(cases) == before
    assert not (cases / "work").exists()


def test_repeated_corner_role_is_refused(cases):
    text = (cases / "good.toml").read_text().replace('name = "fast"', 'name = "slow"')
    (cases / "two_slow.toml").write_text(text)
    with pytest.raises(ConfigError) as error:
        load(cases / "two_slow.toml")
    assert "exactly one corner of role" in str(error.value)
    assert "has 2" in str(error.value) or "has 0" in str(error.value)


def test_mode_without_constraints_is_refused(cases):
    text = (cases / "good.toml").read_text()
    lines = [line for line in text.splitlines() if not line.strip().startswith("sdc")]
    (cases / "mode_no_sdc.toml").write_text("\n".join(lines) + "\n")
    with pytest.raises(ConfigError) as error:
        load(cases / "mode_no_sdc.toml")
    assert "needs name and sdc" in str(error.value)


def test_overlap_judgements_takes_true_or_false(cases):
    text = (cases / "good.toml").read_text().replace("threads = 2", "threads = 2\noverlap_judgements = true")
    (cases / "overlap.toml").write_text(text)
    assert load(cases / "overlap.toml").overlap_judgements is True

    (cases / "overlap_word.toml").write_text(text.replace("overlap_judgements = true", 'overlap_judgements = "yes"'))
    with pytest.raises(ConfigError) as error:
        load(cases / "overlap_word.toml")
    assert "overlap_judgements must be true or false" in str(error.value)
