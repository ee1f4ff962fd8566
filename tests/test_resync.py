# Timer update after the recovery

import shutil
from types import SimpleNamespace

import pytest

from pwrec.engine import resync

from conftest import CASES, require

FASTER = "BUFx2_ASAP7_75t_SL"


class RecordingPool:
    """Stands in for the timer processes and re-exports OpenSTA's timing of the recovered choices."""

    def __init__(self, recovered):
        self.recovered = recovered
        self.applied = []
        self.reverted = []

    def apply(self, path):
        self.applied.append(path.read_text())

    def revert(self, path):
        self.reverted.append(path.read_text())

    def export_pins(self, names, out_root):
        for scenario in ("func_slow", "func_fast"):
            shutil.copytree(self.recovered / scenario, out_root / scenario)
        return {scenario: out_root / scenario for scenario in ("func_slow", "func_fast")}


def test_resync_takes_opensta_slack_after_a_side_path_takes_over(make_session, tmp_path):
    # u_e and u_f share u_g's output. The path through u_a sets u_g's worst
    # slack at u_e, and the path through u_b is 2 ps behind it there. At u_f
    # OpenSTA gives the u_b path less clock reconvergence credit than the
    # gap shows, so once u_a speeds up the engine sees more slack at u_f.
    session = make_session("resync")
    design, timer = session.design, session.timer
    slow = timer.scenarios.index("func_slow")
    near, far = design.pin_of("u_e/D"), design.pin_of("u_f/D")

    print("speeding up u_a past the gap at u_g")
    trial = timer.evaluate(swaps={design.inst_of("u_a"): FASTER})
    session.ledger.commit(("recover", 0), trial)
    print(f"engine: u_e/D {timer.setup[slow][near]:.2f} ps, u_f/D {timer.setup[slow][far]:.2f} ps")
    assert timer.setup[slow][near] == pytest.approx(10.0, abs=0.05)
    assert timer.setup[slow][far] > 19.5 + 1.0

    print("updating the timers on the recovered choices")
    config = SimpleNamespace(work=tmp_path, database=None, start_sha256="0" * 64, name="resync_case")
    pool = RecordingPool(require(CASES / "resync" / "recovered"))
    figures = resync(session, config, pool)
    print(f"after the update: u_e/D {timer.setup[slow][near]:.2f} ps, u_f/D {timer.setup[slow][far]:.2f} ps, "
          f"{figures}")

    # the engine now stands on OpenSTA's slack and the timers are back at the start
    assert timer.setup[slow][near] == pytest.approx(10.0, abs=1e-6)
    assert timer.setup[slow][far] == pytest.approx(19.5, abs=1e-6)
    assert figures == {"below_floor": 0, "reverted": 0, "unrecovered": 0}
    assert len(pool.applied) == 1 and pool.reverted == pool.applied
    assert "u_a\tBUFx2_ASAP7_75t_R\tBUFx2_ASAP7_75t_SL" in pool.applied[0]
