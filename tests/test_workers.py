# Engine workers

from pwrec.engine import recover, sweep

NO_GUARD = {"slow": 0.0, "fast": 0.0}


def swept(make_session, workers):
    session = make_session("shared_slack", guard_band=NO_GUARD)
    session.settings.workers = workers
    design = session.design
    order = [design.inst_of("u_a"), design.inst_of("u_b")]
    accepted, tried = sweep(session, order=order)
    return session, (accepted, tried, list(session.timer.masters), dict(session.book.refusals),
                     [dict(slacks) for slacks in session.timer.setup])


def test_sweep_with_workers_matches_one(make_session):
    print("sweep of the shared-slack case with one worker and with two")
    _, alone = swept(make_session, 1)
    session, shared = swept(make_session, 2)
    assert shared == alone

    # A's step overdraws P for B, so B's trial timed ahead of A's commit is stale
    design = session.design
    a, b = design.inst_of("u_a"), design.inst_of("u_b")
    assert session.timer.masters[a] != session.start_masters[a]
    assert session.timer.masters[b] == session.start_masters[b]


def test_recovery_with_workers_matches_one(make_session):
    print("recovery of an overdrawn case with one worker and with three")
    results = []
    for workers in (1, 3):
        session = make_session("shared_slack", guard_band=NO_GUARD)
        session.settings.workers = workers
        design, timer = session.design, session.timer
        both = timer.evaluate(swaps={design.inst_of("u_a"): "INVx2_ASAP7_75t_L",
                                     design.inst_of("u_b"): "INVx2_ASAP7_75t_L"})
        session.ledger.commit(("forced",), both)
        assert session.ledger.violations()
        reverted, stuck = recover(session)
        results.append((reverted, stuck, list(timer.masters), [dict(slacks) for slacks in timer.setup]))
    assert results[0] == results[1]
    assert results[0][0] >= 1
