# Engine timing against OpenSTA's

import pytest

from pwrec.design import Design
from pwrec.engine import EngineSettings, Session
from pwrec.graph import effective_cap
from pwrec.spef import RCNetwork, read_spef

from conftest import CASES, engine_config, require

PIN_HEADER = ("pin net dir arr_max req_max arr_min req_min slew_max cap arr_max_rise arr_max_fall "
              "arr_min_rise arr_min_fall slack_max_rise slack_max_fall slack_min_rise slack_min_fall "
              "slew_max_rise slew_max_fall slew_min_rise slew_min_fall").split()


def write_case(folder, cells, nets, pins, endpoints):
    """Write a two-scenario export of a hand-made netlist.

    pins maps a pin to (net, dir, {edge column: value}); the folded columns
    are derived from the edge columns as the export derives them.
    """
    for scenario in ("func_slow", "func_fast"):
        path = folder / scenario
        path.mkdir(parents=True)
        rows = ["\t".join(PIN_HEADER)]
        for pin, (net, direction, edges) in pins.items():
            def pick(name, worst):
                values = [edges[f"{name}_rise"], edges[f"{name}_fall"]]
                values = [v for v in values if v is not None]
                return worst(values) if values else None

            arr_max, arr_min = pick("arr_max", max), pick("arr_min", min)
            slack_max, slack_min = pick("slack_max", min), pick("slack_min", min)
            req_max = None if slack_max is None else arr_max + slack_max
            req_min = None if slack_min is None else arr_min - slack_min
            values = [arr_max, req_max, arr_min, req_min, pick("slew_max", max), edges.get("cap")]
            values += [edges[name] for name in PIN_HEADER[9:]]
            rows.append("\t".join([pin, net, direction] +
                                  ["-" if v is None else f"{v:.4f}" for v in values]))
        (path / "pins.tsv").write_text("\n".join(rows) + "\n")
        lines = ["net\tdriver\tsinks\twire_cap\ttotal_cap\tmax_slew_limit\tmax_cap_limit\tdont_touch"]
        wires = ["net\tdriver\tsink\twire_delay"]
        for net, (driver, sinks, total) in nets.items():
            lines.append(f"{net}\t{driver}\t{' '.join(sinks)}\t0.2000\t{total:.4f}\t320.0000\t100.0000\t0")
            wires += [f"{net}\t{driver}\t{sink}\t0.1000" for sink in sinks]
        (path / "nets.tsv").write_text("\n".join(lines) + "\n")
        (path / "wires.tsv").write_text("\n".join(wires) + "\n")
        rows = ["pin\tclock\tsetup_slack\thold_slack"]
        rows += [f"{pin}\tclk\t{setup:.4f}\t{hold:.4f}" for pin, (setup, hold) in endpoints.items()]
        (path / "endpoints.tsv").write_text("\n".join(rows) + "\n")
    typical = folder / "typical"
    typical.mkdir()
    rows = ["inst\tmaster\tclass\tleakage\tdont_touch\tclock\tport\tfixed\tx\ty\twidth"]
    rows += [f"{inst}\t{master}\tCORE\t100.0\t0\t{int(inst.startswith('u_f'))}\t0\t0\t1.0\t1.0\t0.5"
             for inst, master in cells.items()]
    (typical / "cells.tsv").write_text("\n".join(rows) + "\n")


def edges(arrival, slack, slew=15.0, hold=50.0, cap=None, **override):
    values = {}
    for edge in ("rise", "fall"):
        values[f"arr_max_{edge}"] = arrival
        values[f"arr_min_{edge}"] = arrival
        values[f"slack_max_{edge}"] = slack
        values[f"slack_min_{edge}"] = None if slack is None else hold
        values[f"slew_max_{edge}"] = slew
        values[f"slew_min_{edge}"] = slew
    values.update(override)
    values["cap"] = cap
    return values


def session_of(folder, asap7_library):
    design = Design.load(folder, ["func_slow", "func_fast"])
    settings = EngineSettings.from_config(engine_config())
    return Session(design, asap7_library, None, settings, log=lambda message: None)


def test_paths_of_other_clocks_do_not_hide_a_slower_arc(tmp_path, asap7_library):
    # u_g's output arrival comes from in_a, a loose path under a path-delay
    # bound, but its worst slack comes from in_b through u_b.
    print("building the mixed-clock case")
    cells = {"u_a": "BUFx2_ASAP7_75t_R", "u_b": "BUFx2_ASAP7_75t_SL",
             "u_g": "NAND2x2_ASAP7_75t_R", "u_f": "DFFHQNx1_ASAP7_75t_R"}
    nets = {"n_ia": ("in_a", ["u_a/A"], 0.7), "n_ib": ("in_b", ["u_b/A"], 0.7),
            "n_a": ("u_a/Y", ["u_g/A"], 1.0), "n_b": ("u_b/Y", ["u_g/B"], 1.0),
            "n_g": ("u_g/Y", ["u_f/D"], 0.8), "clk": ("clk", ["u_f/CLK"], 0.5)}
    pins = {
        "in_a": ("n_ia", "out", edges(700.0, 300.0)),
        "u_a/A": ("n_ia", "in", edges(700.0, 300.0, cap=0.5)),
        "u_a/Y": ("n_a", "out", edges(715.0, 300.0)),
        "u_g/A": ("n_a", "in", edges(715.1, 300.0, cap=0.6)),
        "in_b": ("n_ib", "out", edges(100.0, 8.0)),
        "u_b/A": ("n_ib", "in", edges(100.0, 8.0, cap=0.5)),
        "u_b/Y": ("n_b", "out", edges(112.0, 8.0)),
        "u_g/B": ("n_b", "in", edges(112.1, 8.0, cap=0.6)),
        "u_g/Y": ("n_g", "out", edges(730.0, 8.0)),
        "u_f/D": ("n_g", "in", edges(730.1, 8.0, cap=0.5)),
        "clk": ("clk", "out", edges(0.0, None)),
        "u_f/CLK": ("clk", "in", edges(0.0, None, cap=0.5)),
        "u_f/QN": ("-", "out", edges(40.0, None)),
    }
    write_case(tmp_path, cells, nets, pins, {"u_f/D": (8.0, 50.0)})
    session = session_of(tmp_path, asap7_library)
    design, timer = session.design, session.timer
    slow = timer.scenarios.index("func_slow")
    endpoint = design.pin_of("u_f/D")

    # the step from SLVT to RVT slows u_b by several ps at the slow corner
    lib = asap7_library
    before = lib.delay("BUFx2_ASAP7_75t_SL", "slow", "A", "Y", 15.0, 1.0)[0]
    after = lib.delay("BUFx2_ASAP7_75t_R", "slow", "A", "Y", 15.0, 1.0)[0]
    assert after - before > 2.0

    print("timing the slower u_b")
    trial = timer.evaluate(swaps={design.inst_of("u_b"): "BUFx2_ASAP7_75t_R"})
    setup = trial.setup[slow].get(endpoint, timer.setup[slow][endpoint])
    print(f"endpoint setup slack {setup:.2f} ps, delay step {after - before:.2f} ps")

    # u_g's own arc from B slows too, under the slower slew
    assert 8.0 - 1.05 * (after - before) - 3.0 < setup < 8.0 - 1.05 * (after - before) + 0.2


def test_each_edge_takes_its_own_delay_change(tmp_path, asap7_library):
    # u_i's falling output, from a rising input, is critical; its rising
    # output has 60 ps of slack. An inverter's fall and rise delays change
    # by different amounts between flavors.
    print("building the inverter case")
    cells = {"u_i": "INVx1_ASAP7_75t_SL", "u_f": "DFFHQNx1_ASAP7_75t_R"}
    load = 8.0
    nets = {"n_in": ("in_a", ["u_i/A"], 0.7), "n_i": ("u_i/Y", ["u_f/D"], load),
            "clk": ("clk", ["u_f/CLK"], 0.5)}
    pins = {
        "in_a": ("n_in", "out", edges(100.0, 5.0, slack_max_fall=65.0)),
        "u_i/A": ("n_in", "in", edges(100.0, 5.0, slack_max_fall=65.0, cap=0.5)),
        "u_i/Y": ("n_i", "out", edges(140.0, 65.0, slack_max_fall=5.0)),
        "u_f/D": ("n_i", "in", edges(140.1, 65.0, slack_max_fall=5.0, cap=0.5)),
        "clk": ("clk", "out", edges(0.0, None)),
        "u_f/CLK": ("clk", "in", edges(0.0, None, cap=0.5)),
        "u_f/QN": ("-", "out", edges(40.0, None)),
    }
    write_case(tmp_path, cells, nets, pins, {"u_f/D": (5.0, 50.0)})
    session = session_of(tmp_path, asap7_library)
    design, timer = session.design, session.timer
    slow = timer.scenarios.index("func_slow")
    endpoint = design.pin_of("u_f/D")

    # the fall and rise changes differ, so the worst of the two is wrong
    lib = asap7_library
    old = lib.delay_edges("INVx1_ASAP7_75t_SL", "slow", "A", "Y", 15.0, load)
    new = lib.delay_edges("INVx1_ASAP7_75t_R", "slow", "A", "Y", 15.0, load)
    fall = new["fall"][0] - old["fall"][0]
    rise = new["rise"][0] - old["rise"][0]
    assert rise - fall > 3.0

    print("timing the RVT inverter")
    trial = timer.evaluate(swaps={design.inst_of("u_i"): "INVx1_ASAP7_75t_R"})
    setup = trial.setup[slow][endpoint]
    print(f"endpoint setup slack {setup:.2f} ps, fall step {fall:.2f} ps, rise step {rise:.2f} ps")

    # the falling data edge's slower slew also lengthens its own setup time
    slew = 15.0 + new["fall"][1] - old["fall"][1]
    flop = "DFFHQNx1_ASAP7_75t_R"
    longer = (lib.constraint_edges(flop, "D", "CLK", "slow", (15.0, slew), 15.0)["fall"]
              - lib.constraint_edges(flop, "D", "CLK", "slow", (15.0, 15.0), 15.0)["fall"])
    assert setup == pytest.approx(5.0 - 1.05 * fall - longer, abs=0.3)


def test_far_wire_is_shielded_from_the_driver():
    # a driver with 0.5 fF nearby and 15 fF behind 2 kOhm sees much less than 15.5 fF
    print("reducing a resistive net to its effective capacitance")
    network = RCNetwork(name="n", driver="d/Y", sinks=["s/A"], nodes=["d/Y", "m", "s/A"],
                        caps={"d/Y": 0.5, "m": 0.0, "s/A": 15.0},
                        resistors=[("d/Y", "m", 1.0), ("m", "s/A", 2000.0)])
    fast = effective_cap(network, {}, 10.0)
    slow = effective_cap(network, {}, 1000.0)
    print(f"effective capacitance {fast:.2f} fF at 10 ps, {slow:.2f} fF at 1000 ps")
    assert fast < 0.5 + 0.5 * 15.0
    assert slow == pytest.approx(15.5, rel=0.05)
    assert effective_cap(RCNetwork(name="n", driver="d/Y", sinks=["s/A"], nodes=["d/Y", "s/A"],
                                   caps={"d/Y": 0.5, "s/A": 15.0}), {}, 10.0) == pytest.approx(15.5)


def test_removal_driver_sees_the_effective_load(asap7_library):
    # The removal case: the driver takes the far net's 150 um of wire
    print("removing the buffer of the long net")
    design = Design.load(require(CASES / "removal" / "export"), ["func_slow", "func_fast"])
    settings = EngineSettings.from_config(engine_config())
    spef = read_spef(require(CASES / "removal" / "removal.spef"))
    session = Session(design, asap7_library, spef, settings, log=lambda message: None)
    timer = session.timer
    buffer = next(inst for inst in range(len(design.inst_names))
                  if timer.inst_arcs[inst] and session.lib.cell(design.masters[inst]).is_buffer
                  and inst in session.candidates)
    buffer_in = timer.inst_arcs[buffer][0][0]
    net_in = timer.pin_net[buffer_in]
    driver = timer.net_driver[net_in]
    owner = timer.pin_inst[driver]
    slow = timer.scenarios.index("func_slow")
    trial = timer.evaluate(removals=[buffer])

    # the lookup at the merged total load is an upper bound that OpenSTA's
    # effective capacitance stays well below on a long wire
    source = timer.inst_arcs[owner][0][0]
    master, corner = design.masters[owner], "slow"
    names = timer.pin_short
    slew = timer.S0[slow][source]
    base = asap7_library.delay(master, corner, names[source], names[driver], slew, timer.L0[slow][net_in])[0]
    total = asap7_library.delay(master, corner, names[source], names[driver], slew, trial.L[slow][net_in])[0]
    shift = max(trial.XL[slow].get(2 * driver + edge, timer.XL[slow][2 * driver + edge])
                - timer.XL0[slow][2 * driver + edge] for edge in (0, 1))
    print(f"driver shift {shift:.2f} ps, at the total load {1.05 * (total - base):.2f} ps")
    assert 0.0 < shift < 0.95 * 1.05 * (total - base)


def test_chain_in_one_trial_matches_one_removal_at_a_time(tmp_path, asap7_library):
    # A chain removed in one trial must give the driver the same effective
    # load and the far registers the same arrivals as three committed steps.
    from test_electrical import open_session
    from test_hold_chain import CHAIN, SINKS, chain_case

    print("three hold buffers removed in one trial and one at a time")
    folder = chain_case(tmp_path, asap7_library)
    together = open_session(folder, asap7_library).timer
    apart = open_session(folder, asap7_library).timer
    design = together.design
    buffers = [design.inst_of(name) for name in CHAIN]

    together.commit(together.evaluate(removals=buffers))
    for buffer in buffers:
        apart.commit(apart.evaluate(removals=[buffer]))

    root = design.net_of("n0")
    for k, scenario in enumerate(together.scenarios):
        shield = together.shield[k].get(root, 0.0)
        print(f"{scenario}: load {together.L[k][root]:.3f} fF, shield {shield:.3f} fF")
        assert shield < 0.0
        assert shield == pytest.approx(apart.shield[k].get(root, 0.0), abs=1e-6)
        assert together.L[k][root] == pytest.approx(apart.L[k][root], abs=1e-6)
        for sink in SINKS:
            pin = design.pin_of(sink)
            for edge in (0, 1):
                i = 2 * pin + edge
                assert together.XL[k][i] == pytest.approx(apart.XL[k][i], abs=0.01)
                assert together.XE[k][i] == pytest.approx(apart.XE[k][i], abs=0.01)
                assert together.TL[k][i] == pytest.approx(apart.TL[k][i], abs=0.01)


def test_driver_waveform_on_a_resistive_net_matches_opensta(asap7_library):
    # OpenSTA's report_dcalc for a BUFx6f_ASAP7_75t_L whose net was joined
    # across a removed buffer on imgpipe (OpenROAD 26Q2, slow corner):
    # rise, input 39.178 ps, pi C2 17.884 fF Rpi 2.496 kOhm C1 67.217 fF,
    # Ceff 27.732 fF, driver waveform slew 171.779 ps; fall, input 32.219
    # ps, pi 17.777 / 2.494 / 66.763, Ceff 24.546 fF, slew 109.265 ps. A
    # far sink with an Elmore delay of 199.88 ps got a fall slew of 501.70
    # ps and a wire delay of 166.37 ps at the 1.05 late derate.
    from pwrec.dmp import DriverWave
    print("matching the driver waveform on the joined net's pi model")
    cases = (("rise", 39.178, (17.884, 2.496, 67.217), 27.732, 171.779),
             ("fall", 32.219, (17.777, 2.494, 66.763), 24.546, 109.265))
    for edge, slew_in, pi, ceff, slew in cases:
        def table(cap, edge=edge, slew_in=slew_in):
            return asap7_library.edge_delays("BUFx6f_ASAP7_75t_L", "slow", "A", "Y", edge, slew_in, cap)[edge]

        wave = DriverWave.solve(table, *pi)
        print(f"{edge}: Ceff {wave.ceff:.3f} fF, driver slew {wave.slew:.3f} ps, table slew {table(wave.ceff)[1]:.3f} ps")
        assert wave.kind == "pi" and wave.valid
        assert wave.ceff == pytest.approx(ceff, rel=0.005)
        assert wave.slew == pytest.approx(slew, rel=0.005)

        # the table slew at Ceff is far below the waveform's, which the timer reports
        assert table(wave.ceff)[1] < 0.7 * slew
    delay, slew = wave.load(199.88)
    print(f"far sink: wire delay {delay:.2f} ps, slew {slew:.2f} ps")
    assert 1.05 * delay == pytest.approx(166.37, rel=0.01)
    assert slew == pytest.approx(501.70, rel=0.01)


def test_merged_sinks_take_the_joined_waveform(asap7_library):
    # The removal case: the far flops sit behind the near wire and their own
    # 150 um, so their slew follows the driver's waveform through their
    # Elmore delay on the joined net, not the sum of the two nets' slew
    # degradations.
    from pwrec.dmp import DriverWave, pi_model
    print("removing the buffer of the long net")
    design = Design.load(require(CASES / "removal" / "export"), ["func_slow", "func_fast"])
    settings = EngineSettings.from_config(engine_config())
    spef = read_spef(require(CASES / "removal" / "removal.spef"))
    session = Session(design, asap7_library, spef, settings, log=lambda message: None)
    timer = session.timer
    buffer = design.inst_of("u_buf")
    trial = timer.evaluate(removals=[buffer])
    slow = timer.scenarios.index("func_slow")
    net = design.net_of("n_near")
    driver = timer.net_driver[net]
    network = trial.networks[net]
    sinks = trial.net_sinks[net]
    caps = {design.pin_names[pin]: asap7_library.pin_cap(design.masters[timer.pin_inst[pin]],
                                                         timer.pin_short[pin], "slow") for pin in sinks}
    elmore = network.elmore(caps)
    owner = timer.pin_inst[driver]
    sources = [source for source, target in timer.inst_arcs[owner] if target == driver]
    for edge, name in enumerate(("rise", "fall")):
        waves = []
        for source in sources:
            for edge_in in (0, 1):
                slew_in = timer.TL[slow][2 * source + edge_in]
                found = asap7_library.edge_delays(design.masters[owner], "slow", timer.pin_short[source],
                                                  timer.pin_short[driver], ("rise", "fall")[edge_in], slew_in, 1.0)
                if name not in found:
                    continue

                def table(cap, source=source, edge_in=edge_in, slew_in=slew_in):
                    return asap7_library.edge_delays(design.masters[owner], "slow", timer.pin_short[source],
                                                     timer.pin_short[driver], ("rise", "fall")[edge_in], slew_in,
                                                     cap)[name]

                waves.append(DriverWave.solve(table, *pi_model(network, caps)))
        wave = max(waves, key=lambda item: item.slew)
        for sink in sinks:
            i = 2 * sink + edge
            expected = wave.load(elmore[design.pin_names[sink]])[1]
            print(f"{design.pin_names[sink]} {name}: engine {trial.TL[slow][i]:.2f} ps, waveform {expected:.2f} ps, "
                  f"start {timer.TL0[slow][i]:.2f} ps")
            assert trial.TL[slow][i] == pytest.approx(expected, abs=0.5)


def test_early_timing_takes_the_low_pin_capacitance(asap7_library):
    # OpenSTA times min paths with the low end of each pin's capacitance
    # range. NAND2x1_ASAP7_75t_R's A pin at the slow corner has a range of
    # 0.669 to 0.925 fF on rise and 0.638 to 0.892 fF on fall.
    from pwrec.dmp import DriverWave, pi_model
    print("pin capacitance ranges")
    assert asap7_library.pin_cap("NAND2x1_ASAP7_75t_R", "A", "slow") == pytest.approx(0.924899, abs=1e-6)
    assert asap7_library.pin_cap("NAND2x1_ASAP7_75t_R", "A", "slow", early=True) == pytest.approx(0.638053, abs=1e-6)

    # the far flops of the removal case see the lighter joined net on early paths
    print("removing the buffer of the long net")
    design = Design.load(require(CASES / "removal" / "export"), ["func_slow", "func_fast"])
    settings = EngineSettings.from_config(engine_config())
    spef = read_spef(require(CASES / "removal" / "removal.spef"))
    session = Session(design, asap7_library, spef, settings, log=lambda message: None)
    timer = session.timer
    trial = timer.evaluate(removals=[design.inst_of("u_buf")])
    fast = timer.scenarios.index("func_fast")
    net = design.net_of("n_near")
    driver = timer.net_driver[net]
    owner = timer.pin_inst[driver]
    sinks = trial.net_sinks[net]
    network = trial.networks[net]
    caps = {design.pin_names[pin]: asap7_library.pin_cap(design.masters[timer.pin_inst[pin]], timer.pin_short[pin],
                                                         "fast", early=True) for pin in sinks}
    elmore = network.elmore(caps)
    sources = [source for source, target in timer.inst_arcs[owner] if target == driver]
    for edge, name in enumerate(("rise", "fall")):
        waves = []
        for source in sources:
            for edge_in, name_in in enumerate(("rise", "fall")):
                slew_in = timer.TE[fast][2 * source + edge_in]

                def table(cap, source=source, name_in=name_in, slew_in=slew_in):
                    return asap7_library.edge_delays(design.masters[owner], "fast", timer.pin_short[source],
                                                     timer.pin_short[driver], name_in, slew_in, cap, early=True)[name]

                if name in asap7_library.edge_delays(design.masters[owner], "fast", timer.pin_short[source],
                                                     timer.pin_short[driver], name_in, slew_in, 1.0, early=True):
                    waves.append(DriverWave.solve(table, *pi_model(network, caps)))
        wave = min(waves, key=lambda item: item.slew)
        for sink in sinks:
            i = 2 * sink + edge
            expected = wave.load(elmore[design.pin_names[sink]])[1]
            print(f"{design.pin_names[sink]} {name}: early {trial.TE[fast][i]:.2f} ps, waveform {expected:.2f} ps, "
                  f"late {trial.TL[fast][i]:.2f} ps")
            assert trial.TE[fast][i] == pytest.approx(expected, abs=0.5)
            assert trial.TE[fast][i] < trial.TL[fast][i]
