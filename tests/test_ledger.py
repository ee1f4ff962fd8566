# Slack ledger on shared slack

import pytest

NEXT_VT = "INVx2_ASAP7_75t_L"
NO_GUARD = {"slow": 0.0, "fast": 0.0}


def test_shared_slack_is_spent_once(make_session):
    session = make_session("shared_slack", guard_band=NO_GUARD)
    design, timer = session.design, session.timer
    a, b = design.inst_of("u_a"), design.inst_of("u_b")
    p_pin = design.pin_of("u_p/D")
    slow = timer.scenarios.index("func_slow")
    assert timer.setup[slow][p_pin] == pytest.approx(6.0)

    # confirm the case: each step alone fits, both together overdraw P
    costs = []
    for inst in (a, b):
        trial = timer.evaluate(swaps={inst: NEXT_VT})
        costs.append(6.0 - trial.setup[slow][p_pin])
    both = timer.evaluate(swaps={a: NEXT_VT, b: NEXT_VT})
    assert all(2.5 < cost < 6.0 for cost in costs)
    assert both.setup[slow][p_pin] < 0.0

    # exactly one of the two moves is taken
    first = session.try_swap(a, NEXT_VT)
    second = session.try_swap(b, NEXT_VT)
    assert [first, second] == [True, False]
    assert timer.setup[slow][p_pin] >= 0.0
    assert timer.setup[slow][p_pin] == pytest.approx(6.0 - costs[0], abs=0.05)

    # the refusal names P, its mode, corner and slack
    reason, check, endpoint, mode, corner, slack = session.book.refusals[b][NEXT_VT]
    assert (check, endpoint, mode, corner) == ("setup", "u_p/D", "func", "slow")
    assert reason == "timing"
    assert float(slack) < 0.0


def test_refused_move_leaves_ledger_unchanged(make_session):
    session = make_session("shared_slack", guard_band=NO_GUARD)
    design, timer, ledger = session.design, session.timer, session.ledger
    a, b = design.inst_of("u_a"), design.inst_of("u_b")
    slow = timer.scenarios.index("func_slow")
    p_pin = design.pin_of("u_p/D")
    assert session.try_swap(a, NEXT_VT)
    left = timer.setup[slow][p_pin]
    charges = sum(len(moves) for moves in ledger.charges.values())
    accepted, refusal, _ = ledger.try_move(("swap", b, NEXT_VT), swaps={b: NEXT_VT})
    assert not accepted and refusal.endpoint == "u_p/D"
    assert timer.masters[b] == "INVx2_ASAP7_75t_SL"
    assert timer.setup[slow][p_pin] == left
    assert sum(len(moves) for moves in ledger.charges.values()) == charges


def test_guard_band_holds_back_slack(make_session):
    session = make_session("shared_slack")
    a, b = session.design.inst_of("u_a"), session.design.inst_of("u_b")

    # P starts at +6 ps, below the 7 ps guard band, so no step that costs slack is taken
    assert not session.try_swap(a, NEXT_VT)
    assert not session.try_swap(b, NEXT_VT)
