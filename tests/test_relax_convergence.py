# Convergence of the relaxation

import math

import pytest

from pwrec import relax
from test_electrical import open_session, write_case

ITERATIONS = 12
FLOOR_PS = 7.0
CLOCK = ("clk", ["u_l/CLK", "u_c/CLK"], 0.5, 1.0)


def reconvergent_case(folder, lib):
    """A register drives six inverters on one branch and five on the other into a NAND2 and a flop."""
    cells = {"u_l": "DFFHQNx1_ASAP7_75t_R", "u_c": "DFFHQNx1_ASAP7_75t_R", "u_g": "NAND2x2_ASAP7_75t_SL"}
    nets = {"clk": CLOCK, "n_q": ("u_l/QN", ["u_a0/A", "u_b0/A"], 1.0, 20.0)}
    for branch, length, pin in (("a", 6, "A"), ("b", 5, "B")):
        for index in range(length):
            cells[f"u_{branch}{index}"] = "INVx2_ASAP7_75t_SL"
            if index:
                nets[f"n_{branch}{index}"] = (f"u_{branch}{index - 1}/Y", [f"u_{branch}{index}/A"], 1.0, 20.0)
        nets[f"n_{branch}g"] = (f"u_{branch}{length - 1}/Y", [f"u_g/{pin}"], 1.0, 20.0)
    nets["n_d"] = ("u_g/Y", ["u_c/D"], 1.0, 20.0)
    endpoints = {"u_c/D": {"func_slow": (40.0, 60.0), "func_fast": (90.0, 60.0)}}
    return write_case(folder, lib, cells, nets, endpoints)


def register_case(folder, lib, slack):
    """An SLVT register launches through one inverter into a flop; the launching register may be edited."""
    cells = {"u_l": "DFFHQNx1_ASAP7_75t_SL", "u_i": "INVx2_ASAP7_75t_SL", "u_c": "DFFHQNx1_ASAP7_75t_R"}
    nets = {"clk": CLOCK, "n_q": ("u_l/QN", ["u_i/A"], 1.0, 20.0), "n_d": ("u_i/Y", ["u_c/D"], 1.0, 20.0)}
    endpoints = {"u_c/D": {"func_slow": (slack, 60.0), "func_fast": (slack + 50.0, 60.0)}}
    write_case(folder, lib, cells, nets, endpoints)

    # the case writer marks registers as clock cells, which a real export does not
    table = folder / "export" / "typical" / "cells.tsv"
    rows = [line.split("\t") for line in table.read_text().splitlines()]
    clock = rows[0].index("clock")
    for row in rows[1:]:
        if row[0] == "u_l":
            row[clock] = "0"
    table.write_text("\n".join("\t".join(row) for row in rows) + "\n")
    return folder


def relaxed(session, iterations=ITERATIONS):
    session.settings.max_iterations = iterations
    stats = relax.relax(session, None)
    for row in stats["history"]:
        print(f"iteration {row['iteration']}: {row['swaps']} swaps, {row['returned']} back, "
              f"leakage {row['cell_leakage_pw']:.1f} pW, worst setup {row['worst_setup_ps']:.2f} ps")
    return stats


def endpoint_slack(session, pin="u_c/D"):
    timer = session.timer
    return timer.setup[timer.scenarios.index("func_slow")][session.design.pin_of(pin)]


def test_reconvergent_paths_settle(tmp_path, asap7_library):
    session = open_session(reconvergent_case(tmp_path, asap7_library), asap7_library)
    timer = session.timer
    start_leakage = session.engine_leakage(cells_only=True)

    # confirm the case: every cell can move, and the endpoint starts clear of the pricing window
    assert len(session.movable) == 12
    assert endpoint_slack(session) == pytest.approx(40.0, abs=0.01)

    # the choices stop changing, no cell goes back and forth, and the endpoint keeps its floor
    stats = relaxed(session)
    history = stats["history"]
    assert stats["iterations"] < ITERATIONS
    assert history[-1]["swaps"] == 0
    assert sum(row["returned"] for row in history) < len(session.movable)
    assert endpoint_slack(session) >= FLOOR_PS
    assert session.engine_leakage(cells_only=True) < start_leakage

    # both branches carry setup weight in the mean that priced the last iteration
    multipliers = relax.Multipliers(session, stats["price_unit_pw_per_ps"])
    multipliers.start()
    mean = None
    for iteration in range(3):
        mean = relax.blend(mean, *multipliers.distribute(), 1.0 / (iteration + 1.0))
    for branch in ("a", "b"):
        inst = session.design.inst_of(f"u_{branch}0")
        assert sum(late for late, _ in mean[0].get(inst, [(0.0, 0.0)])) > 0.0, branch
    assert timer.masters[session.design.inst_of("u_g")] != "NAND2x2_ASAP7_75t_R"


def test_mean_of_distributions_conserves_flow(tmp_path, asap7_library):
    session = open_session(reconvergent_case(tmp_path, asap7_library), asap7_library)
    design, timer = session.design, session.timer
    slow = timer.scenarios.index("func_slow")
    endpoint = design.pin_of("u_c/D")

    # two distributions with the flow on different branches, then their mean
    multipliers = relax.Multipliers(session, 1000.0)
    multipliers.setup[slow] = {endpoint: 1000.0}
    first = multipliers.distribute()
    timer.commit(timer.evaluate(swaps={design.inst_of(f"u_a{index}"): "INVx2_ASAP7_75t_R" for index in range(6)}))
    second = multipliers.distribute()
    mean = relax.blend(relax.blend(None, *first, 1.0), *second, 0.5)

    # the NAND2 passes on the endpoint's whole multiplier, shared by its two inputs in every distribution
    for weights, _ in (first, second, mean):
        row = weights[design.inst_of("u_g")]
        assert sum(late for late, _ in row) == pytest.approx(1000.0, rel=1e-6)
        branch_a = sum(late for late, _ in weights[design.inst_of("u_a5")])
        branch_b = sum(late for late, _ in weights[design.inst_of("u_b4")])
        assert branch_a + branch_b == pytest.approx(1000.0, rel=1e-6)
    shares = [sum(late for late, _ in weights[design.inst_of("u_b4")]) for weights, _ in (first, second, mean)]
    print(f"branch b's share: {shares}")
    assert shares[0] != pytest.approx(shares[1], rel=0.1)
    assert shares[2] == pytest.approx(0.5 * (shares[0] + shares[1]), rel=1e-6)


@pytest.mark.parametrize("slack", [20.0, 35.0])
def test_launching_register_keeps_its_weight(tmp_path, asap7_library, slack):
    session = open_session(register_case(tmp_path, asap7_library, slack), asap7_library)
    design, timer = session.design, session.timer
    register = design.inst_of("u_l")

    # confirm the case: an RVT launching register alone takes the endpoint below its floor
    assert register in session.movable
    trial = timer.evaluate(swaps={register: "DFFHQNx1_ASAP7_75t_R"})
    assert trial.setup[timer.scenarios.index("func_slow")][design.pin_of("u_c/D")] < FLOOR_PS

    # the clock-to-output arc carries the endpoint's multiplier, so the register stays fast enough
    multipliers = relax.Multipliers(session, 1000.0)
    multipliers.setup[timer.scenarios.index("func_slow")] = {design.pin_of("u_c/D"): 1000.0}
    weights, _ = multipliers.distribute()
    assert sum(late for late, _ in weights[register]) == pytest.approx(1000.0, rel=1e-6)
    relaxed(session)
    assert timer.masters[register] != "DFFHQNx1_ASAP7_75t_R"
    assert endpoint_slack(session) >= FLOOR_PS


@pytest.mark.parametrize("slack", [-300.0, 500.0])
def test_multiplier_moves_at_most_one_step(make_session, slack):
    session = make_session("shared_slack")
    timer = session.timer
    slow = timer.scenarios.index("func_slow")
    pin = session.design.pin_of("u_p/D")
    unit = 1000.0

    # P starts at +6 ps, so its floor is 6 ps, and the state after an iteration puts it far from there
    assert session.ledger.floor_setup[slow][pin] == pytest.approx(6.0)
    timer.setup[slow][pin] = slack
    multipliers = relax.Multipliers(session, unit)
    multipliers.start()
    multipliers.setup[slow][pin] = 2.0 * unit

    # one iteration moves an endpoint's multiplier by at most one price unit over the square root of the iteration
    for iteration in range(4):
        before = multipliers.setup[slow][pin]
        multipliers.update(iteration)
        after = multipliers.setup[slow][pin]
        print(f"iteration {iteration + 1}: slack {slack} ps, multiplier {before:.1f} -> {after:.1f} pW/ps")
        assert abs(after - before) <= unit / math.sqrt(iteration + 1.0) + 1e-6
        assert after >= before if slack < 0 else 0.0 <= after <= before
        if iteration == 0:
            assert abs(after - before) == pytest.approx(unit)


def test_record_has_the_specified_columns(tmp_path, asap7_library):
    session = open_session(reconvergent_case(tmp_path / "case", asap7_library), asap7_library)
    stats = relaxed(session, iterations=3)
    columns = ["iteration", "swaps", "vt_changes", "size_changes", "returned", "below_floor", "leakage_pw",
               "cell_leakage_pw", "worst_setup_ps", "worst_hold_ps", "func_slow_setup_wns_ps",
               "func_slow_setup_tns_ps", "func_fast_hold_wns_ps", "func_fast_hold_tns_ps", "setup_priced",
               "setup_sum", "setup_max", "hold_priced", "hold_sum", "hold_max", "multiplier_change",
               "weight_change", "seconds", "timer_update"]
    path = relax.write_iterations(tmp_path / "relax" / "iterations.tsv", stats["history"])
    lines = path.read_text().splitlines()
    assert lines[0].split("\t") == columns
    assert len(lines) == 1 + len(stats["history"])
    first = dict(zip(columns, lines[1].split("\t")))
    assert first["multiplier_change"] == "-" and first["weight_change"] == "-"
    for row in stats["history"]:
        assert row["swaps"] == row["vt_changes"] + row["size_changes"]
        assert 0 <= row["returned"] <= row["swaps"]
