# Review case 12: the price of a touched net

def test_size_change_below_the_price_is_refused(make_session):
    session = make_session("policy")
    inst = session.design.inst_of("u_free")
    start = session.design.masters[inst]
    smaller = start.replace("INVx2", "INVx1")
    slower = start[: start.rindex("_") + 1] + "R"
    assert smaller in session.candidates[inst]
    assert slower in session.candidates[inst]

    # price the nets just above what the downsizing saves
    nets = len(session.design.inst_nets(inst))
    gain = session.leakage(start) - session.leakage(smaller)
    session.settings.touched_net_price_pw = 1.01 * gain / nets
    assert session.priced_out(inst, smaller, gain)

    # a Vt change touches no net and pays nothing
    assert not session.priced_out(inst, slower, session.leakage(start) - session.leakage(slower))

    # the refused downsizing is recorded with the reason price
    assert not session.try_swap(inst, smaller)
    assert session.book.refusals[inst][smaller][0] == "price"


def test_cap_on_touched_nets(make_session):
    session = make_session("policy")
    inst = session.design.inst_of("u_free")
    start = session.design.masters[inst]
    smaller = start.replace("INVx2", "INVx1")
    session.settings.touched_net_price_pw = 0.0
    session.settings.max_touched_nets = 1
    gain = session.leakage(start) - session.leakage(smaller)
    assert len(session.design.inst_nets(inst)) > 1
    assert session.priced_out(inst, smaller, gain)
