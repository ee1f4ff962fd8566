# Hold multipliers in the relaxation

from conftest import engine_config

from pwrec import relax

FLAVOR_ORDER = {"SL": 0, "L": 1, "R": 2}


def flavor(master):
    return master.rsplit("_", 1)[1]


def test_hold_critical_cell_moves_to_higher_vt(make_session):
    session = make_session("hold_cell")
    design, timer = session.design, session.timer
    hold_cell = design.inst_of("u_h")
    fast = timer.scenarios.index("func_fast")
    c_pin = design.pin_of("u_c/D")

    # confirm the case: u_h misses hold by 2 ps at the fast corner with setup to spare
    assert timer.hold[fast][c_pin] < 0.0
    assert timer.masters[hold_cell] == "BUFx2_ASAP7_75t_L"

    relax.relax(session, engine_config())
    final = timer.masters[hold_cell]
    assert FLAVOR_ORDER[flavor(final)] > FLAVOR_ORDER["L"]
    assert timer.hold[fast][c_pin] > -2.0


def test_hold_critical_cell_never_moves_to_lower_vt(make_session):
    session = make_session("hold_cell")
    hold_cell = session.design.inst_of("u_h")
    config = engine_config()
    config.optimize.max_iterations = 80

    # a long run lets the hold multiplier grow, which must never pull the cell toward SLVT
    relax.relax(session, config)
    assert flavor(session.timer.masters[hold_cell]) != "SL"
    assert FLAVOR_ORDER[flavor(session.timer.masters[hold_cell])] >= FLAVOR_ORDER["L"]


def test_rising_hold_multiplier_favours_slower_arc(make_session):
    session = make_session("hold_cell")
    timer = session.timer
    hold_cell = session.design.inst_of("u_h")
    slow, fast = timer.scenarios.index("func_slow"), timer.scenarios.index("func_fast")
    arcs = len(timer.inst_arcs[hold_cell])
    assert arcs == 1

    # price the cell with no setup weight and a growing hold weight (pW per ps)
    choices = []
    for weight in (0.0, 1e2, 1e4, 1e6):
        weights = {hold_cell: [(0.0, weight)] * arcs}
        choices.append(relax.local_choice(session, hold_cell, weights, {}, slow, fast, True))
    assert all(flavor(choice) == "R" for choice in choices), choices
