# Electrical counts against sign-off

import json
import re
import shutil
import subprocess
import time

import pytest

from conftest import ROOT, openroad_binary, require

from pwrec import config as config_module
from pwrec.compare import ELECTRICAL, compare
from pwrec.judge import judge
from pwrec.timer import extract_spef

pytestmark = pytest.mark.signoff

CONFIG = ROOT / "blocks" / "imgpipe" / "pwrec" / "reduced.toml"
SIGNOFF_CONFIG = "signoff/imgpipe_reduced.toml"
SIGNOFF_OUT = ROOT / "build" / "tests" / "judge_signoff"

# sign-off's item kind, the judge's key, its unit suffix and the factor from sign-off's unit
KINDS = (("slew", "max_slew", "_ps", 1000.0),
         ("capacitance", "max_cap", "_ff", 1.0),
         ("fanout", "max_fanout", "", 1.0))
ITEM = re.compile(r"(\d+) pins over; worst (\S+) (\S+?)(?: \w+)? \(at most (\S+?)\)")
NO_FANOUT_LIMIT = "neither Liberty nor the SDC limits fanout"


def progress(message):
    print(f"test_judge_signoff: {message}", flush=True)


@pytest.fixture(scope="module")
def judged(tmp_path_factory):
    """The judge's figures and sign-off's electrical check on the reduced block's routed database."""
    openroad_binary()
    signoff = shutil.which("signoff")
    if signoff is None:
        pytest.fail("signoff is not on PATH")
    config = config_module.load(require(CONFIG))
    require(config.database)
    folder = tmp_path_factory.mktemp("judge_signoff")

    # judge on the extraction that the timers read
    started = time.monotonic()
    spef = extract_spef(config, folder / "start.spef", folder / "logs")
    figures = judge(config.database, spef, config, folder / "judge", jobs=4, timeout=300)
    progress(f"judged in {time.monotonic() - started:.0f} s")

    # run sign-off's electrical check alone, which extracts on its own
    started = time.monotonic()
    completed = subprocess.run([signoff, "run", SIGNOFF_CONFIG, "--only", "electrical", "--out", str(SIGNOFF_OUT)],
                               cwd=ROOT, capture_output=True, text=True, timeout=600)
    report = SIGNOFF_OUT / "report.json"
    if not report.is_file():
        pytest.fail(f"signoff wrote no report (exit {completed.returncode}):\n{completed.stdout[-2000:]}"
                    f"{completed.stderr[-2000:]}")
    check = json.loads(report.read_text()).get("checks", {}).get("electrical")
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
        pytest.fail(f"signoff's electrical check did not run: {check}\n{completed.stdout[-2000:]}")
    progress(f"signoff electrical {check['status']} in {time.monotonic() - started:.0f} s")
    return config, figures, check, folder / "judge"


def spef_body(path):
    """A SPEF's lines without its date, which is all that two runs of one extraction may differ in."""
    return [line for line in require(path).read_text().splitlines() if not line.startswith("*DATE")]


def judged_figures(figures, name):
    found = figures["scenarios"].get(name) or figures["typical"].get(name)
    if found is None:
        pytest.fail(f"the judgement has no figures for {name}")
    return found


def signoff_items(check):
    """{(kind, mode, corner): (count, worst value, limit)} from the electrical check's items."""
    items = {}
    for item in check.get("items", []):
        kind, _, rest = item["name"].partition("/")
        if kind not in {kind for kind, _, _, _ in KINDS}:
            continue
        mode, _, corner = rest.partition("/")
        match = ITEM.match(item["text"])
        if not match:
            pytest.fail(f"cannot read signoff item {item['name']}: {item['text']}")
        items[(kind, mode, corner)] = (int(match[1]), float(match[3]), float(match[4]))
    return items


def every_scenario(config):
    return [(mode.name, corner.name) for mode in config.modes for corner in config.corners]


def test_extraction_matches_signoff(judged):
    _, figures, _, _ = judged
    for corner in ("SS", "TT", "FF"):
        assert spef_body(figures["spef"]) == spef_body(SIGNOFF_OUT / "parasitics" / f"{corner}.spef"), \
            f"the timers' extraction differs from sign-off's at {corner}"
    progress("the timers' SPEF equals sign-off's at every corner")


def test_every_mode_and_corner_is_judged(judged):
    config, figures, check, _ = judged
    items = signoff_items(check)
    assert len(every_scenario(config)) == 6
    for mode, corner in every_scenario(config):
        found = judged_figures(figures, f"{mode}_{corner}")
        for kind, key, _, _ in KINDS:
            assert isinstance(found.get(f"{key}_violations"), int), f"{mode}_{corner} has no {key}_violations"
        for kind in ("slew", "capacitance"):
            assert (kind, mode, corner) in items, f"signoff has no item {kind}/{mode}/{corner}"
    progress(f"{len(every_scenario(config))} modes and corners on both sides")


def test_counts_match_signoff(judged):
    config, figures, check, _ = judged
    items = signoff_items(check)
    for mode, corner in every_scenario(config):
        found = judged_figures(figures, f"{mode}_{corner}")
        for kind, key, _, _ in KINDS:
            count = found[f"{key}_violations"]
            if (kind, mode, corner) in items:
                expected = items[(kind, mode, corner)][0]
            else:
                # sign-off leaves out a kind that no limit covers, and says so
                assert kind == "fanout" and NO_FANOUT_LIMIT in check.get("notes", []), \
                    f"signoff has no item {kind}/{mode}/{corner}"
                assert found[f"{key}_limit"] is None, f"{mode}_{corner}: the judge found a fanout limit"
                expected = 0
            assert count == expected, f"{kind}/{mode}/{corner}: judge {count}, signoff {expected}"
            progress(f"{kind}/{mode}/{corner}: {count} pins over on both sides")


def test_worst_pin_matches_signoff(judged):
    config, figures, check, _ = judged
    items = signoff_items(check)
    for (kind, mode, corner), (_, worst, limit) in sorted(items.items()):
        key, unit, scale = next((key, unit, scale) for name, key, unit, scale in KINDS if name == kind)
        found = judged_figures(figures, f"{mode}_{corner}")

        # sign-off prints four significant digits
        assert found[f"{key}_limit{unit}"] == pytest.approx(limit * scale, rel=1e-3), f"{kind}/{mode}/{corner} limit"
        assert found[f"{key}_worst{unit}"] == pytest.approx(worst * scale, rel=1e-3), f"{kind}/{mode}/{corner} worst"


def test_compare_holds_every_corner_to_the_base(judged, tmp_path):
    config, figures, _, folder = judged
    outcome = compare(folder, folder, route_reference=0)
    for mode, corner in every_scenario(config):
        for _, label in ELECTRICAL:
            rows = [row for row in outcome["bars"]
                    if row["bar"] == f"{label} no more than base" and row["scenario"] == f"{mode}_{corner}"]
            assert len(rows) == 1 and rows[0]["met"], f"{label} at {mode}_{corner}: {rows}"

    # a base judged without the typical corner fails those rows
    base = tmp_path / "base"
    shutil.copytree(folder, base)
    stripped = json.loads((base / "judge.json").read_text())
    del stripped["typical"]
    (base / "judge.json").write_text(json.dumps(stripped))
    failed = [row for row in compare(base, folder, route_reference=0)["bars"] if not row["met"]]
    typical = config.corner("typical").name
    assert {row["scenario"] for row in failed} >= {f"{mode.name}_{typical}" for mode in config.modes}
    progress(f"compare: {len(failed)} rows fail against a base without the typical corner")
