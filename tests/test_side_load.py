# Side load of a downsized cell

import pytest

from pwrec.engine import recover

DOWNSIZED = "NAND2x1_ASAP7_75t_R"


def test_side_load_hold_refuses_downsize(make_session, asap7_library):
    session = make_session("side_load")
    design, timer, ledger = session.design, session.timer, session.ledger
    x = design.inst_of("u_x")
    f_pin = design.pin_of("u_f/D")
    fast = timer.scenarios.index("func_fast")

    # confirm the case: X's input capacitance falls by about 1.2 fF
    lib = asap7_library
    cut = lib.pin_cap("NAND2x2_ASAP7_75t_SL", "A", "fast") - lib.pin_cap(DOWNSIZED, "A", "fast")
    assert cut == pytest.approx(1.2, abs=0.1)
    assert timer.hold[fast][f_pin] == pytest.approx(8.0)

    # D speeds up at the fast corner, so F on the other branch loses hold
    trial = timer.evaluate(swaps={x: DOWNSIZED})
    assert f_pin in trial.hold[fast]
    assert trial.hold[fast][f_pin] < 8.0 - 1.0
    assert trial.hold[fast][f_pin] < 7.0

    accepted = session.try_swap(x, DOWNSIZED)
    assert not accepted
    assert timer.masters[x] == "NAND2x2_ASAP7_75t_SL"
    record = session.book.refusals[x][DOWNSIZED]
    reason, check, endpoint, mode, corner, slack = record
    assert reason == "guard"
    assert (check, endpoint, mode, corner) == ("hold", "u_f/D", "func", "fast")
    assert float(slack) < 7.0


def test_side_load_move_taken_with_hold_margin(make_session):
    session = make_session("side_load", hold_slack={("func_fast", "u_f/D"): (300.0, 50.0)})
    x = session.design.inst_of("u_x")
    assert session.try_swap(x, DOWNSIZED)
    assert session.timer.masters[x] == DOWNSIZED


def test_recovery_reverts_side_load(make_session):
    session = make_session("side_load")
    design, timer, ledger = session.design, session.timer, session.ledger
    x = design.inst_of("u_x")
    fast = timer.scenarios.index("func_fast")
    f_pin = design.pin_of("u_f/D")

    # force the downsizing in, as a batched relaxation step would
    trial = timer.evaluate(swaps={x: DOWNSIZED})
    ledger.commit(("swap", x, DOWNSIZED), trial)
    assert timer.hold[fast][f_pin] < 7.0

    # the path D to F holds no edit, so only a side-load revert restores F
    reverted, unrecovered = recover(session)
    assert reverted >= 1
    assert unrecovered == 0
    assert timer.masters[x] != DOWNSIZED
    assert timer.hold[fast][f_pin] >= 7.0 - 0.01
    row = [row for row in session.book.rows(design.inst_names, session.start_masters, timer.masters,
                                            timer.removed, session.candidates, session.leakage)
           if row.inst == "u_x"]
    assert row and row[0].reason == "reverted"
    assert row[0].endpoint == "u_f/D"
