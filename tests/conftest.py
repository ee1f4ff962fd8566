# Shared fixtures

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
NLDM = PLATFORM / "lib" / "NLDM"
SRAM = "fakeram7_256x32"
DONT_USE = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"]
CORNER_TOKENS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LIBRARY_GROUPS = ("INVBUF", "SIMPLE", "SEQ")

if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))


def require(path):
    """Return path, or fail the test when it does not exist."""
    path = Path(path)
    if not path.exists():
        pytest.fail(f"required file {path} is missing")
    return path


def liberty_files(role):
    """The INVBUF, SIMPLE and SEQ libraries of one corner, all three flavors."""
    token = CORNER_TOKENS[role]
    files = []
    for group in LIBRARY_GROUPS:
        for flavor in ("RVT", "LVT", "SLVT"):
            # the 2021 and 2022 releases only, since a later RVT FF file repeats their cells
            found = sorted(NLDM.glob(f"asap7sc7p5t_{group}_{flavor}_{token}_nldm_2[12]*.lib*"))
            if len(found) != 1:
                pytest.fail(f"expected one {group} {flavor} {token} library in {NLDM}, found {len(found)}")
            files.append(str(found[0]))
    return files


def sram_liberty():
    return str(require(NLDM / f"{SRAM}.lib"))


@pytest.fixture(scope="session")
def asap7_library():
    from pwrec.library import CellLibrary

    require(NLDM)
    corners = {role: liberty_files(role) for role in CORNER_TOKENS}
    cache = os.environ.get("PWREC_TEST_CACHE")
    return CellLibrary.load(corners, [sram_liberty()], DONT_USE, cache_dir=cache, workers=1)


@pytest.fixture
def case_copy(tmp_path):
    """Copy a folder of tests/cases into a fresh temporary folder and return the copy."""
    def copy(name):
        source = require(CASES / name)
        target = tmp_path / name
        shutil.copytree(source, target)
        return target
    return copy


def tree(folder):
    """Every file and folder under folder, with sizes, for a before-and-after check."""
    folder = Path(folder)
    return sorted((str(path.relative_to(folder)), path.stat().st_size if path.is_file() else -1)
                  for path in folder.rglob("*"))


def run_pwrec(arguments, cwd, timeout=120):
    environment = dict(os.environ)
    environment["PYTHONPATH"] = str(ROOT) + os.pathsep + environment.get("PYTHONPATH", "")
    return subprocess.run([sys.executable, "-m", "pwrec", *arguments], cwd=cwd, env=environment,
                          capture_output=True, text=True, timeout=timeout)


def openroad_binary():
    found = shutil.which("openroad")
    if found is None:
        pytest.fail("openroad is not on PATH")
    return found


def engine_config():
    from pwrec import config as config_module
    return config_module.load(require(CASES / "engine" / "engine.toml"))


@pytest.fixture
def make_session(asap7_library):
    """Build an engine session on one of the hand-made export cases."""
    from pwrec.design import Design
    from pwrec.engine import EngineSettings, Session
    from pwrec.spef import read_spef

    def make(case, guard_band=None, spef=None, hold_slack=None):
        design = Design.load(require(CASES / case / "export"), ["func_slow", "func_fast"])
        for (scenario, pin), (setup, hold) in (hold_slack or {}).items():
            timing = design.timing[scenario]
            clock = timing.endpoints[design.pin_of(pin)][0]
            timing.endpoints[design.pin_of(pin)] = (clock, setup, hold)
        settings = EngineSettings.from_config(engine_config())
        if guard_band is not None:
            settings.guard_band = dict(guard_band)
        parasitics = read_spef(require(CASES / case / spef)) if spef else None
        return Session(design, asap7_library, parasitics, settings, log=lambda message: None)
    return make


# Routed review cases

def pytest_configure(config):
    config.addinivalue_line("markers", "signoff: runs signoff on the reduced block's routed database")
    config.addinivalue_line("markers", "review_cases: whole routed passes on the reduced block (make review-cases)")


def pytest_collection_modifyitems(config, items):
    # leave the routed passes to make review-cases, since each takes a quarter of an hour or more
    if "review_cases" in (config.getoption("markexpr") or ""):
        return
    routed = [item for item in items if item.get_closest_marker("review_cases")]
    if routed:
        config.hook.pytest_deselected(items=routed)
        items[:] = [item for item in items if item not in routed]
