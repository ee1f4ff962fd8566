# Electrical limits of removals and the electrical back-out

import math

import pytest

from pwrec.changes import Edit
from pwrec.design import Design
from pwrec.engine import EngineSettings, Session
from pwrec.run import StartNets, electrical_suspects, new_violators
from pwrec.spef import read_spef
from pwrec.timer import TimerError, read_violators

SCENARIOS = ["func_slow", "func_fast"]
CORNERS = {"func_slow": "slow", "func_fast": "fast"}
CLOCK_SLEW_PS = 20.0


def write_case(folder, lib, cells, nets, endpoints, slew_limits=None):
    """Write an export and a mapped SPEF of a small netlist, timed with the ASAP7 tables.

    cells maps an instance to its master. nets maps a net to (driver pin,
    sink pins, wire fF, wire ohm); the port 'clk' drives the registers.
    endpoints maps a data pin to {scenario: (setup slack, hold slack)}.
    Arrivals, slews and loads come from the library with the 5% derates,
    so the engine reproduces them with no edit.
    """
    slew_limits = slew_limits or {}
    owner = {pin: pin.rpartition("/")[0] for net in nets.values() for pin in [net[0], *net[1]]}
    pin_net = {}
    for name, (driver, sinks, _, _) in nets.items():
        for pin in [driver, *sinks]:
            pin_net[pin] = name

    def pin_cap(pin, corner):
        if owner[pin] == "":
            return 0.0
        return lib.pin_cap(cells[owner[pin]], pin.rpartition("/")[2], corner)

    for scenario in SCENARIOS:
        corner = CORNERS[scenario]
        arrival, slew = {"clk": (0.0, 0.0)}, {"clk": CLOCK_SLEW_PS}
        load = {name: wire + sum(pin_cap(p, corner) for p in sinks) for name, (_, sinks, wire, _) in nets.items()}

        # propagate through the netlist in net order, drivers first
        pending = dict(nets)
        while pending:
            for name, (driver, sinks, wire, ohms) in list(pending.items()):
                if driver not in arrival:
                    inst = owner[driver]
                    cell = lib.cell(cells[inst])
                    inputs = [f"{inst}/{pin}" for pin in sorted(cell.inputs)]
                    if cell.is_sequential:
                        inputs = [f"{inst}/CLK"]
                    timed = [p for p in inputs if p in arrival]
                    if len(timed) < len([p for p in inputs if p in pin_net]):
                        continue
                    late, early, out_slew = -math.inf, math.inf, 0.0
                    for source in timed:
                        delay_late, value = lib.delay(cells[inst], corner, source.rpartition("/")[2],
                                                      driver.rpartition("/")[2], slew[source], load[name])
                        delay_early, _ = lib.delay(cells[inst], corner, source.rpartition("/")[2],
                                                   driver.rpartition("/")[2], slew[source], load[name],
                                                   early=True)
                        late = max(late, arrival[source][0] + 1.05 * delay_late)
                        early = min(early, arrival[source][1] + 0.95 * delay_early)
                        out_slew = max(out_slew, value)
                    arrival[driver], slew[driver] = (late, early), out_slew
                for sink in sinks:
                    arrival[sink] = (arrival[driver][0] + 0.2, arrival[driver][1] + 0.2)
                    slew[sink] = slew[driver]
                del pending[name]

        # write the scenario's tables
        out = folder / "export" / scenario
        out.mkdir(parents=True, exist_ok=True)
        rows = ["pin\tnet\tdir\tarr_max\treq_max\tarr_min\treq_min\tslew_max\tcap"]
        for pin in sorted(pin_net):
            output = any(nets[pin_net[pin]][0] == pin for _ in [0])
            late, early = arrival[pin]
            required = ["-", "-"]
            if pin in endpoints:
                setup, hold = endpoints[pin][scenario]
                required = [f"{late + setup:.3f}", f"{early - hold:.3f}"]
            cap = "-" if output else f"{pin_cap(pin, corner):.3f}"
            rows.append(f"{pin}\t{pin_net[pin]}\t{'out' if output else 'in'}\t{late:.3f}\t{required[0]}\t"
                        f"{early:.3f}\t{required[1]}\t{slew[pin]:.3f}\t{cap}")
        (out / "pins.tsv").write_text("\n".join(rows) + "\n")
        rows = ["net\tdriver\tsinks\twire_cap\ttotal_cap\tmax_slew_limit\tmax_cap_limit\tdont_touch"]
        for name, (driver, sinks, wire, _) in nets.items():
            rows.append(f"{name}\t{driver}\t{' '.join(sinks)}\t{wire:.3f}\t{load[name]:.3f}\t"
                        f"{slew_limits.get(name, 320.0):.3f}\t100.000\t0")
        (out / "nets.tsv").write_text("\n".join(rows) + "\n")
        rows = ["net\tdriver\tsink\twire_delay"]
        for name, (driver, sinks, _, _) in nets.items():
            rows.extend(f"{name}\t{driver}\t{sink}\t0.200" for sink in sinks)
        (out / "wires.tsv").write_text("\n".join(rows) + "\n")
        rows = ["pin\tclock\tsetup_slack\thold_slack"]
        rows.extend(f"{pin}\tclk\t{values[scenario][0]:.3f}\t{values[scenario][1]:.3f}"
                    for pin, values in endpoints.items())
        (out / "endpoints.tsv").write_text("\n".join(rows) + "\n")

    # cells with their typical leakage
    out = folder / "export" / "typical"
    out.mkdir(parents=True, exist_ok=True)
    rows = ["inst\tmaster\tclass\tleakage\tdont_touch\tclock\tport\tfixed\tx\ty\twidth"]
    for number, (inst, master) in enumerate(cells.items()):
        register = int(lib.cell(master).is_sequential)
        rows.append(f"{inst}\t{master}\tCORE\t{lib.leakage(master, 'typical'):.3f}\t0\t{register}\t0\t0\t"
                    f"{2.0 * number:.3f}\t1.080\t0.270")
    (out / "cells.tsv").write_text("\n".join(rows) + "\n")

    # one SPEF with a name map, as OpenRCX writes it
    names = {}

    def mapped(name):
        if name not in names:
            names[name] = f"*{len(names) + 1}"
        return names[name]

    body = []
    for name, (driver, sinks, wire, ohms) in nets.items():
        net = mapped(name)

        def node(pin):
            inst, _, port = pin.rpartition("/")
            return f"{mapped(inst)}:{port}" if inst else mapped(pin)

        body += [f"*D_NET {net} {wire:.4f}", "*CONN"]
        body.append(f"*I {node(driver)} O" if "/" in driver else f"*P {node(driver)} I")
        body += [f"*I {node(sink)} I" for sink in sinks]
        body += ["*CAP", f"1 {node(driver)} {0.1 * wire:.4f}", f"2 {net}:1 {0.8 * wire:.4f}"]
        body += [f"{3 + index} {node(sink)} {0.1 * wire / len(sinks):.4f}" for index, sink in enumerate(sinks)]
        body += ["*RES", f"1 {node(driver)} {net}:1 {ohms:.3f}"]
        body += [f"{2 + index} {net}:1 {node(sink)} {0.1 * ohms:.3f}" for index, sink in enumerate(sinks)]
        body += ["*END", ""]
    header = ['*SPEF "ieee 1481-1999"', '*DESIGN "case"', '*DATE "x"', '*VENDOR "pwrec tests"',
              '*PROGRAM "tests"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
              "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
              "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*NAME_MAP"]
    header += [f"{index} {name}" for name, index in names.items()]
    (folder / "case.spef").write_text("\n".join(header + [""] + body))
    return folder


def open_session(folder, lib, margin=None):
    design = Design.load(folder / "export", SCENARIOS)
    session = Session(design, lib, read_spef(folder / "case.spef"),
                      EngineSettings(guard_band={"slow": 7.0, "fast": 7.0}), log=lambda message: None)
    if margin is not None:
        session.timer.settings.merged_slew_margin = margin
    return session


def far_net_case(folder, lib, driver, far_wire, far_limit=320.0):
    """A driver, a strong buffer over a short wire, and six flops on a long wire behind it."""
    cells = {"u_l": "DFFHQNx1_ASAP7_75t_R", "u_d": driver, "u_b": "BUFx4_ASAP7_75t_R"}
    sinks = [f"u_s{index}/D" for index in range(1, 7)]
    cells.update({f"u_s{index}": "DFFHQNx1_ASAP7_75t_R" for index in range(1, 7)})
    nets = {
        "clk": ("clk", ["u_l/CLK"] + [f"u_s{index}/CLK" for index in range(1, 7)], 0.5, 1.0),
        "n_q": ("u_l/QN", ["u_d/A"], 0.5, 20.0),
        "n_near": ("u_d/Y", ["u_b/A"], 0.5, 20.0),
        "n_far": ("u_b/Y", sinks, far_wire, 200.0),
    }
    endpoints = {pin: {"func_slow": (500.0, 500.0), "func_fast": (500.0, 500.0)} for pin in sinks}
    return write_case(folder, lib, cells, nets, endpoints, {"n_far": far_limit})


def far_slew(session, trial=None):
    design, timer = session.design, session.timer
    slow = timer.scenarios.index("func_slow")
    return max(timer.slew_of(slow, design.pin_of(f"u_s{index}/D"), trial) for index in range(1, 7))


def test_removal_that_breaks_a_sink_slew_is_refused(tmp_path, asap7_library):
    print("weak driver takes over a long wire")
    session = open_session(far_net_case(tmp_path, asap7_library, "INVx1_ASAP7_75t_R", 22.0), asap7_library)
    design, timer, ledger = session.design, session.timer, session.ledger
    buffer = design.inst_of("u_b")

    # confirm the case: passing at the start, failing once the buffer is gone
    assert far_slew(session) < 320.0
    trial = timer.evaluate(removals=[buffer])
    assert far_slew(session, trial) > 320.0

    accepted, refusal, _ = ledger.try_move(("remove", buffer), removals=[buffer])
    assert not accepted
    assert refusal.check == "slew"
    assert buffer not in timer.removed


def test_merged_pin_is_held_below_its_limit(tmp_path, asap7_library):
    print("predicted slew inside the limit but inside the merged-net margin")
    folder = far_net_case(tmp_path, asap7_library, "INVx1_ASAP7_75t_R", 16.0)
    session = open_session(folder, asap7_library)
    buffer = session.design.inst_of("u_b")
    trial = session.timer.evaluate(removals=[buffer])
    predicted = far_slew(session, trial)
    assert 320.0 * 0.75 < predicted < 320.0

    accepted, refusal, _ = session.ledger.try_move(("remove", buffer), removals=[buffer])
    assert not accepted
    assert refusal.check == "slew"

    # without the margin the same removal would be taken
    loose = open_session(folder, asap7_library, margin=0.0)
    accepted, _, _ = loose.ledger.try_move(("remove", buffer), removals=[buffer])
    assert accepted


def test_sink_keeps_the_limit_of_its_own_net(tmp_path, asap7_library):
    print("far net limited to 150 ps, merged net to 320 ps")
    folder = far_net_case(tmp_path, asap7_library, "INVx2_ASAP7_75t_R", 22.0, far_limit=150.0)
    session = open_session(folder, asap7_library, margin=0.0)
    buffer = session.design.inst_of("u_b")
    trial = session.timer.evaluate(removals=[buffer])
    assert far_slew(session) < 150.0 < far_slew(session, trial) < 320.0
    accepted, refusal, _ = session.ledger.try_move(("remove", buffer), removals=[buffer])
    assert not accepted
    assert refusal.check == "slew"


def test_swap_on_a_merged_net_keeps_the_margin(tmp_path, asap7_library):
    print("a Vt step on the driver of a merged net")
    folder = far_net_case(tmp_path, asap7_library, "INVx2_ASAP7_75t_SL", 22.0)
    session = open_session(folder, asap7_library)
    design, timer, ledger = session.design, session.timer, session.ledger
    buffer, driver = design.inst_of("u_b"), design.inst_of("u_d")
    accepted, _, _ = ledger.try_move(("remove", buffer), removals=[buffer])
    assert accepted
    assert far_slew(session) < 240.0

    # the slower flavor takes the far sinks past the margin
    trial = timer.evaluate(swaps={driver: "INVx1_ASAP7_75t_R"})
    assert far_slew(session, trial) > 240.0
    accepted, refusal, _ = ledger.try_move(("swap", driver), swaps={driver: "INVx1_ASAP7_75t_R"})
    assert not accepted
    assert refusal.check == "slew"


# Back-out of new electrical violators

def write_nets(folder, rows):
    out = folder / "export" / "func_slow"
    out.mkdir(parents=True, exist_ok=True)
    lines = ["net\tdriver\tsinks\twire_cap\ttotal_cap\tmax_slew_limit\tmax_cap_limit\tdont_touch"]
    lines += [f"{net}\t{driver}\t{' '.join(sinks)}\t0\t0\t320\t100\t0" for net, driver, sinks in rows]
    (out / "nets.tsv").write_text("\n".join(lines) + "\n")
    return folder / "export"


def backout_case(tmp_path):
    # a -> u_d -> n1 -> u_b (removed) -> n2 -> u_x, u_y ; u_d also drives u_z ; u_o elsewhere
    export = write_nets(tmp_path, [
        ("n0", "u_a/Y", ["u_d/A"]),
        ("n1", "u_d/Y", ["u_b/A", "u_z/A"]),
        ("n2", "u_b/Y", ["u_x/A", "u_y/B"]),
        ("n3", "u_x/Y", ["u_w/A"]),
        ("n4", "u_o/Y", ["u_p/A"]),
    ])
    edits = [Edit("vt", "u_a", "INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_R"),
             Edit("vt", "u_d", "INVx2_ASAP7_75t_L", "INVx2_ASAP7_75t_R"),
             Edit("size", "u_y", "NAND2x2_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R"),
             Edit("vt", "u_o", "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_R"),
             Edit("vt", "u_p", "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_R"),
             Edit("remove", "u_b", "BUFx2_ASAP7_75t_R")]
    nets = StartNets(export).join(["u_b"])
    return edits, nets


def test_backout_takes_driver_and_loads_of_a_new_violator(tmp_path):
    print("a new slew violator on the merged net n1")
    edits, nets = backout_case(tmp_path)
    base = {"func_slow": {("slew", "u_q/A"): ("n9", 320.0, 400.0, -80.0)}}
    now = {"func_slow": {("slew", "u_q/A"): ("n9", 320.0, 400.0, -80.0),
                         ("slew", "u_y/B"): ("n1", 320.0, 341.0, -21.0)}}
    failures = new_violators(base, now)
    assert failures == [("func_slow", "slew", "u_y/B", "n1")]
    chosen = {edit.inst for edit in electrical_suspects(edits, failures, nets)}
    assert chosen == {"u_d", "u_y", "u_b"}


def test_backout_walks_back_from_a_net_without_edits(tmp_path):
    print("a new violator on n3, whose driver u_x has no edit")
    edits, nets = backout_case(tmp_path)
    chosen = {edit.inst for edit in electrical_suspects(edits, [("func_slow", "slew", "u_w/A", "n3")], nets)}
    assert chosen == {"u_d", "u_y", "u_b"}


def test_violator_table_is_read_strictly(tmp_path):
    path = tmp_path / "electrical.tsv"
    path.write_text("check\tpin\tnet\tlimit\tvalue\tslack\nslew\tu_a/A\tn1\t320\t330.5\t-10.5\n")
    assert read_violators(path) == {("slew", "u_a/A"): ("n1", 320.0, 330.5, -10.5)}
    path.write_text("check\tpin\tnet\tlimit\tvalue\tslack\nslew\tu_a/A\tn1\t320\tx\t-10.5\n")
    with pytest.raises(TimerError):
        read_violators(path)
    path.write_text("pin\tlimit\n")
    with pytest.raises(TimerError):
        read_violators(path)


# Delivery between the routed result and the Vt-only list

def judged_folder(folder, leakage_pw):
    (folder / "judge").mkdir(parents=True)
    (folder / "judge" / "judge.json").write_text(f'{{"leakage": {{"stdcell_leakage_pw": {leakage_pw}}}}}')
    return folder


def test_delivery_prefers_the_result_that_meets_every_bar_and_leaks_less(tmp_path):
    from pwrec.run import choose_delivery
    print("routed result against the Vt-only list")
    routed = judged_folder(tmp_path / "round2", 22.3e6)
    vt_only = judged_folder(tmp_path / "vt_only", 23.1e6)
    met = {"met": True, "bars": [{"bar": "setup WNS no worse", "met": True}]}
    missed = {"met": False, "bars": [{"bar": "setup WNS no worse", "met": False},
                                     {"bar": "standard-cell leakage at least 15% below base", "met": True}]}

    assert choose_delivery({"round2": (routed, met), "vt_only": (vt_only, met)}, "round2")["delivered"] == "round2"
    assert choose_delivery({"round2": (routed, missed), "vt_only": (vt_only, met)}, "round2")["delivered"] == "vt_only"

    # a routed result that leaks more than the Vt-only list is not delivered
    heavy = judged_folder(tmp_path / "round1", 24.0e6)
    record = choose_delivery({"round1": (heavy, met), "vt_only": (vt_only, met)}, "round1")
    assert record["delivered"] == "vt_only"
    assert record["candidates"]["round1"]["stdcell_leakage_pw"] == 24.0e6

    # with neither meeting every bar, the fewer failed bars, the routed result on a tie
    assert choose_delivery({"round2": (routed, missed), "vt_only": (vt_only, missed)}, "round2")["delivered"] == "round2"


def test_delivery_takes_the_safe_result_when_both_miss_the_leakage_cut(tmp_path):
    from pwrec.run import choose_delivery
    print("leakage cut missed by both, setup missed by the routed result only")
    routed = judged_folder(tmp_path / "closed", 20.0e6)
    vt_only = judged_folder(tmp_path / "vt_only", 21.0e6)
    short = {"bar": "standard-cell leakage at least 15% below base", "met": False}
    unsafe = {"met": False, "bars": [short, {"bar": "no passing endpoint fails setup", "met": False}]}
    safe = {"met": False, "bars": [short, {"bar": "no passing endpoint fails setup", "met": True}]}
    record = choose_delivery({"closed": (routed, unsafe), "vt_only": (vt_only, safe)}, "closed")
    assert record["delivered"] == "vt_only"
    assert record["candidates"]["closed"]["failed_safety_bars"] == 1
    assert choose_delivery({"closed": (routed, safe), "vt_only": (vt_only, safe)}, "closed")["delivered"] == "closed"
