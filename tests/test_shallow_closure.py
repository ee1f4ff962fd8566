# Order of in-place closure and back-out

import math

import pytest

from pwrec import config as config_module
from pwrec.compare import ELECTRICAL, LEAKAGE_CUT
from pwrec.dont_touch import BAR as DONT_TOUCH_BAR
from pwrec.run import _failure_depths, _shallow_timing_miss

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
TIMED = ("func_SS", "func_FF")
LEAKAGE_BAR = f"standard-cell leakage at least {LEAKAGE_CUT:.0%} below base"

# Every endpoint passes both checks unless a test says otherwise
QUIET = {"SS": {"ff1/D": (30.0, 12.0), "ff2/D": (25.0, 15.0), "ff3/D": (40.0, 9.0)},
         "FF": {"ff1/D": (80.0, 6.0), "ff2/D": (70.0, 8.0), "ff3/D": (90.0, 5.0)}}


@pytest.fixture
def load_config(case_copy):
    """The engine cases' configuration, with corner names that differ from their roles."""
    def load(slow=7.0, fast=7.0):
        folder = case_copy("engine")
        path = folder / "engine.toml"
        text = path.read_text()
        for role, name in CORNERS:
            text = text.replace(f'name = "{role}"\n', f'name = "{name}"\nrole = "{role}"\n')
        text = text.replace("slow = 7.0\nfast = 7.0", f"slow = {slow}\nfast = {fast}")
        path.write_text(text)
        config = config_module.load(path)
        assert {corner.name: corner.role for corner in config.corners} == {"SS": "slow", "TT": "typical",
                                                                          "FF": "fast"}
        assert config.guard_band_ps == {"slow": slow, "fast": fast}
        return config
    return load


def _write_tables(folder, slacks):
    folder.mkdir(parents=True)
    for corner, rows in slacks.items():
        lines = ["pin\tsetup_slack\thold_slack\n"]
        lines += [f"{pin}\t{setup:.3f}\t{hold:.3f}\n" for pin, (setup, hold) in sorted(rows.items())]
        (folder / f"endpoints_func_{corner}.tsv").write_text("".join(lines))


def _judged(tmp_path, base_changes=None, result_changes=None):
    """Write the base judgement and round1/judge, each QUIET apart from its changes (None drops a pin)."""
    folders = []
    for name, changes in (("base", base_changes), ("round1/judge", result_changes)):
        slacks = {corner: dict(rows) for corner, rows in QUIET.items()}
        for (corner, pin), values in (changes or {}).items():
            if values is None:
                del slacks[corner][pin]
            else:
                slacks[corner][pin] = values
        _write_tables(tmp_path / name, slacks)
        folders.append(slacks)
    return tmp_path / "base", tmp_path / "round1", folders


def _wns(table):
    return min([0.0] + [setup for setup, _ in table.values()])


def _tns(table):
    return sum(min(0.0, setup) for setup, _ in table.values())


def _comparison(base, result, failed=()):
    """Bar rows as compare writes them, with timing rows that follow the tables and the given extra misses."""
    rows = []

    def row(bar, scenario, met):
        rows.append({"bar": bar, "scenario": scenario, "base": "-", "result": "-",
                     "met": bool(met) and (bar, scenario) not in failed, "note": ""})

    row(LEAKAGE_BAR, "typical", True)
    row("SRAM leakage unchanged (excluded from the leakage bar)", "typical", True)
    row("standard-cell area no larger", "typical", True)
    failing_endpoints = []
    for scenario in TIMED:
        corner = scenario.removeprefix("func_")
        before, after = base[corner], result[corner]
        row("setup WNS no worse", scenario, _wns(after) >= _wns(before))
        row("setup TNS no worse", scenario, _tns(after) >= _tns(before))
        lost = (-math.inf, -math.inf)
        newly = [pin for pin in sorted(before) if before[pin][0] >= 0 and after.get(pin, lost)[0] < 0]
        row("no passing endpoint fails setup", scenario, not newly)
        row("no hold violation", scenario, all(hold >= 0 for _, hold in after.values()))
        failing_endpoints += [{"scenario": scenario, "pin": pin, "check": "setup", "base_slack": before[pin][0],
                               "result_slack": after[pin][0] if pin in after else None} for pin in newly]
        failing_endpoints += [{"scenario": scenario, "pin": pin, "check": "hold", "base_slack": before[pin][1],
                               "result_slack": hold} for pin, (_, hold) in sorted(after.items()) if hold < 0]
    for scenario in TIMED + ("func_TT",):
        for _, label in ELECTRICAL:
            row(f"{label} no more than base", scenario, True)
    for scenario in TIMED:
        row("drivers without parasitics no more than base", scenario, True)
    row("router violations within the no-edit rerun", "-", True)
    row(DONT_TOUCH_BAR, "-", True)
    for bar, scenario in failed:
        if not any(item["bar"] == bar and item["scenario"] == scenario for item in rows):
            row(bar, scenario, False)
    return {"met": all(item["met"] for item in rows), "bars": rows, "failing_endpoints": failing_endpoints,
            "endpoint_changes": [], "text": ""}


def _guard(slow, fast):
    """A round's measured spread by corner role, with a lower 99th percentile that must not be used."""
    return {"slow": {"spread_ps": slow, "p99_ps": slow / 2, "endpoints": 40},
            "fast": {"spread_ps": fast, "p99_ps": fast / 2, "endpoints": 40}}


def _shallow(config, tmp_path, base_changes, result_changes, guard, failed=()):
    base_dir, round_dir, (base, result) = _judged(tmp_path, base_changes, result_changes)
    comparison = _comparison(base, result, failed)
    return _shallow_timing_miss(config, base_dir, round_dir, comparison, guard)


@pytest.mark.parametrize("slack", [-2.0, -3.0])
def test_shallow_setup_miss_is_closed_in_place(load_config, tmp_path, slack):
    print(f"setup {slack} ps at SS against a 3 ps slow spread: closed in place")
    config = load_config()
    verdict = _shallow(config, tmp_path, None, {("SS", "ff1/D"): (slack, 12.0)}, _guard(3.0, 1.0))
    assert verdict is True


def test_setup_miss_deeper_than_its_corner_spread_is_backed_out(load_config, tmp_path):
    print("setup -5 ps at SS against a 3 ps slow spread (fast spread 10 ps): back-out")
    config = load_config()
    verdict = _shallow(config, tmp_path, None, {("SS", "ff1/D"): (-5.0, 12.0)}, _guard(3.0, 10.0))
    assert verdict is False


@pytest.mark.parametrize("slack, expected", [(-1.5, True), (-2.0, True), (-4.0, False)])
def test_hold_miss_at_the_fast_corner_against_the_fast_spread(load_config, tmp_path, slack, expected):
    print(f"hold {slack} ps at FF against a 2 ps fast spread (slow spread 9 ps): "
          f"{'closed in place' if expected else 'back-out'}")
    config = load_config()
    verdict = _shallow(config, tmp_path, None, {("FF", "ff2/D"): (70.0, slack)}, _guard(9.0, 2.0))
    assert verdict is expected


OTHER_BARS = [(f"{label} no more than base", "func_TT") for _, label in ELECTRICAL] + [
    ("standard-cell area no larger", "typical"),
    ("router violations within the no-edit rerun", "-"),
    (DONT_TOUCH_BAR, "-"),
    ("drivers without parasitics no more than base", "func_SS"),
    ("SRAM leakage unchanged (excluded from the leakage bar)", "typical"),
    ("scenario judged on both sides", "func_FF"),
    ("judgements readable", "-"),
]


@pytest.mark.parametrize("bar, scenario", OTHER_BARS)
def test_any_other_failed_bar_sends_a_shallow_miss_to_the_backout(load_config, tmp_path, bar, scenario):
    print(f"shallow setup miss with '{bar}' failed at {scenario}: back-out")
    config = load_config()
    verdict = _shallow(config, tmp_path, None, {("SS", "ff1/D"): (-1.0, 12.0)}, _guard(3.0, 3.0),
                       failed=[(bar, scenario)])
    assert verdict is False


def test_an_endpoint_the_result_lacks_is_not_shallow(load_config, tmp_path):
    print("shallow setup miss on ff1/D while the result lacks ff2/D, which passed in the base: back-out")
    config = load_config()
    verdict = _shallow(config, tmp_path, None, {("SS", "ff1/D"): (-1.0, 12.0), ("SS", "ff2/D"): None},
                       _guard(3.0, 3.0))
    assert verdict is False


@pytest.mark.parametrize("base, result, expected", [
    ((-20.0, 12.0), (-23.0, 12.0), True),
    ((-20.0, 12.0), (-25.0, 12.0), False),
    ((5.0, 12.0), (-3.0, 12.0), True),
])
def test_setup_depth_counts_from_the_base_slack_or_zero(load_config, tmp_path, base, result, expected):
    print(f"setup {base[0]} ps in the base, {result[0]} ps after the route, 4 ps slow spread: "
          f"{'closed in place' if expected else 'back-out'}")
    config = load_config()
    verdict = _shallow(config, tmp_path, {("SS", "ff3/D"): base}, {("SS", "ff3/D"): result},
                       _guard(4.0, 1.0))
    assert verdict is expected


@pytest.mark.parametrize("guard", [None, {}, {"fast": {"spread_ps": 10.0, "p99_ps": 5.0, "endpoints": 40}}],
                         ids=["none", "empty", "fast only"])
@pytest.mark.parametrize("slack, expected", [(-3.5, True), (-4.5, False)])
def test_without_a_measurement_the_configured_guard_band_holds(load_config, tmp_path, guard, slack, expected):
    print(f"setup {slack} ps at SS, no slow measurement ({guard}), configured slow band 4 ps: "
          f"{'closed in place' if expected else 'back-out'}")
    config = load_config(slow=4.0, fast=2.0)
    verdict = _shallow(config, tmp_path, None, {("SS", "ff1/D"): (slack, 12.0)}, guard)
    assert verdict is expected


@pytest.mark.parametrize("failed", [(), ((LEAKAGE_BAR, "typical"),)], ids=["every bar met", "leakage cut missed"])
def test_no_failing_endpoint_is_not_a_shallow_miss(load_config, tmp_path, failed):
    print(f"no endpoint fails ({'leakage cut missed' if failed else 'every bar met'}): nothing to close in place")
    config = load_config()
    verdict = _shallow(config, tmp_path, None, None, _guard(3.0, 3.0), failed=failed)
    assert verdict is False


def test_failure_depths_by_role_and_check(load_config, tmp_path):
    print("depths: a new setup failure from zero, a base failure by its loss, a hold failure by its slack")
    config = load_config()
    base_dir, round_dir, _ = _judged(
        tmp_path,
        {("SS", "ff3/D"): (-20.0, 9.0)},
        {("SS", "ff1/D"): (-2.5, 12.0), ("SS", "ff3/D"): (-23.0, 9.0), ("FF", "ff2/D"): (70.0, -1.25)})
    depths = {(scenario, pin, check): depth
              for scenario, pin, check, depth in _failure_depths(config, base_dir, round_dir / "judge")}
    assert depths[("func_slow", "ff1/D", "setup")] == pytest.approx(2.5)
    assert depths[("func_slow", "ff3/D", "setup")] == pytest.approx(3.0)
    assert depths[("func_fast", "ff2/D", "hold")] == pytest.approx(1.25)
    assert all(depth <= 0 for key, depth in depths.items()
               if key not in {("func_slow", "ff1/D", "setup"), ("func_slow", "ff3/D", "setup"),
                              ("func_fast", "ff2/D", "hold")})
