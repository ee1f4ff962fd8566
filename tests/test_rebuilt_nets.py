# Allowance for the router's rebuilt merged net

import dataclasses
import re
import tomllib

import pytest

from conftest import CASES, ROOT, engine_config, require, run_pwrec, tree

from pwrec.changes import ChangeList, Edit, write_changes
from pwrec.config import ConfigError, load
from pwrec.design import Design
from pwrec.engine import EngineSettings, Session
from pwrec.spef import read_spef
from pwrec.timer import SpefText, TimerPool, merged_net_section, merged_nets_spef

# A buffer u_buf between a driver's short net and a two-sink net, in
# OpenRCX's mapped form, with odd resistances and a coupling capacitance
MAPPED_SPEF = """\
*SPEF "IEEE 1481-1998"
*DESIGN "rebuilt"
*DATE "00:00:00 Thursday January 1, 1970"
*VENDOR "pwrec tests"
*PROGRAM "hand-written"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 n_in
*2 n_out
*3 n_other
*4 u_drv
*5 u_buf
*6 u_s1
*7 u_s2

*D_NET *1 1.25
*CONN
*I *4:Y O *D NAND2x1_ASAP7_75t_R
*I *5:A I *D BUFx2_ASAP7_75t_R
*CAP
1 *4:Y 0.21
2 *1:1 0.6
3 *5:A 0.19
4 *1:1 *3:1 0.25
*RES
1 *4:Y *1:1 12.3456
2 *1:1 *5:A 7.5
*END

*D_NET *2 4.55
*CONN
*I *5:Y O *D BUFx2_ASAP7_75t_R
*I *6:D I *D DFFHQNx1_ASAP7_75t_R
*I *7:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *5:Y 0.1
2 *2:1 2.2
3 *2:2 1.8
4 *6:D 0.15
5 *7:D 0.15
*RES
1 *5:Y *2:1 101.7
2 *2:1 *2:2 88.125
3 *2:1 *6:D 0.42
4 *2:2 *7:D 33.333
*END

*D_NET *3 0.9
*CONN
*I *6:QN O *D DFFHQNx1_ASAP7_75t_R
*I *4:A I *D NAND2x1_ASAP7_75t_R
*CAP
1 *6:QN 0.2
2 *3:1 0.45
3 *4:A 0.25
*RES
1 *6:QN *3:1 20.0
2 *3:1 *4:A 20.0
*END
"""
START_OHMS = [12.3456, 7.5, 101.7, 88.125, 0.42, 33.333]
REMOVAL = ("u_buf", "BUFx2_ASAP7_75t_R", "A", "Y", "n_in", "n_out")


@pytest.fixture
def mapped_spef(tmp_path):
    path = tmp_path / "rebuilt.spef"
    path.write_text(MAPPED_SPEF)
    return path


def sections(lines):
    """{part: [words of each line]} of one D_NET section."""
    parts, part = {}, None
    for line in lines:
        words = line.split()
        if words and words[0] in ("*D_NET", "*CONN", "*CAP", "*RES", "*END"):
            part = words[0]
            parts.setdefault(part, [words] if part == "*D_NET" else [])
        elif words and part:
            parts[part].append(words)
    return parts


# Scaled RC network

@pytest.mark.parametrize("factor", [2.0, 0.5])
def test_scaled_network_multiplies_every_resistance_and_keeps_the_caps(factor):
    print(f"n_far of the removal case scaled by {factor}")
    network = read_spef(require(CASES / "removal" / "removal.spef")).net("n_far")
    resistors = list(network.resistors)
    scaled = network.scaled(factor)
    assert [(a, b) for a, b, _ in scaled.resistors] == [(a, b) for a, b, _ in resistors]
    assert [ohms for _, _, ohms in scaled.resistors] == pytest.approx([ohms * factor for _, _, ohms in resistors])
    assert scaled.caps == network.caps
    assert (scaled.driver, scaled.sinks, scaled.nodes) == (network.driver, network.sinks, network.nodes)
    assert network.resistors == resistors

    # Elmore delay is linear in every resistance
    pin_caps = {sink: 0.6 for sink in network.sinks}
    before, after = network.elmore(pin_caps), scaled.elmore(pin_caps)
    for sink in network.sinks:
        assert after[sink] == pytest.approx(factor * before[sink], rel=1e-9)
    assert after.total_cap == pytest.approx(before.total_cap)


def test_factor_one_returns_the_network_unchanged():
    print("n_far scaled by 1")
    network = read_spef(require(CASES / "removal" / "removal.spef")).net("n_far")
    same = network.scaled(1.0)
    assert same == network
    assert same.resistors == network.resistors


# Merged net fragments

@pytest.mark.parametrize("scale", [2.0, 0.5])
def test_merged_fragment_scales_every_resistance_and_no_capacitance(tmp_path, mapped_spef, scale):
    print(f"joined fragment of n_in and n_out, resistance times {scale}")
    spef = SpefText(mapped_spef)
    assert merged_nets_spef(spef, [REMOVAL], tmp_path / "plain.spef") == 1
    assert merged_nets_spef(spef, [REMOVAL], tmp_path / "scaled.spef", resistance_scale=scale) == 1
    plain = sections((tmp_path / "plain.spef").read_text().splitlines())
    scaled = sections((tmp_path / "scaled.spef").read_text().splitlines())

    assert sorted(float(words[3]) for words in plain["*RES"]) == pytest.approx(sorted(START_OHMS))
    assert len(scaled["*RES"]) == len(START_OHMS)
    for before, after in zip(plain["*RES"], scaled["*RES"]):
        assert after[:3] == before[:3]
        assert float(after[3]) == pytest.approx(float(before[3]) * scale, rel=1e-5)
    assert scaled["*CAP"] == plain["*CAP"]
    assert scaled["*D_NET"] == plain["*D_NET"]
    assert scaled["*CONN"] == plain["*CONN"]

    # the fragment reads back with the scaled wire and the start capacitance
    joined = read_spef(tmp_path / "plain.spef").net("n_in")
    rebuilt = read_spef(tmp_path / "scaled.spef").net("n_in")
    assert rebuilt.wire_cap == pytest.approx(joined.wire_cap)
    pin_caps = {sink: 0.5 for sink in joined.sinks}
    assert sorted(joined.sinks) == ["u_s1/D", "u_s2/D"]
    for sink in joined.sinks:
        assert rebuilt.elmore(pin_caps)[sink] == pytest.approx(scale * joined.elmore(pin_caps)[sink], rel=1e-5)


def test_merged_section_takes_the_scale_directly(mapped_spef):
    print("merged_net_section of n_in and n_out at 1 and 0.5")
    spef = SpefText(mapped_spef)
    plain = sections(merged_net_section(spef, "n_in", ["n_out"], [("u_buf", "A", "Y")]))
    half = sections(merged_net_section(spef, "n_in", ["n_out"], [("u_buf", "A", "Y")], resistance_scale=0.5))
    assert [float(words[3]) for words in half["*RES"]] == pytest.approx(
        [0.5 * float(words[3]) for words in plain["*RES"]], rel=1e-5)
    assert half["*CAP"] == plain["*CAP"]


# Configuration

def add_keys(text, anchor, lines):
    return text.replace(anchor, anchor + "".join(f"{line}\n" for line in lines))


@pytest.fixture
def configs(case_copy, monkeypatch):
    monkeypatch.delenv("PWREC_UNSET_FOLDER", raising=False)
    folder = case_copy("config")

    def write(name, optimize=(), route=()):
        text = (folder / "good.toml").read_text()
        changed = add_keys(add_keys(text, "max_touched_nets = 500\n", optimize), "[route]\nmax_rounds = 2\n", route)
        assert changed.count("\n") == text.count("\n") + len(optimize) + len(route)
        (folder / name).write_text(changed)
        return folder / name
    return folder, write


def test_defaults_are_the_documented_ones(configs):
    print("good.toml without the keys: rebuilt_net_late 2.0, rebuilt_net_early 0.5, closure_sweeps 3")
    folder, _ = configs
    config = load(folder / "good.toml")
    assert config.optimize.rebuilt_net_late == 2.0
    assert config.optimize.rebuilt_net_early == 0.5
    assert config.route.closure_sweeps == 3

    # the specification's example gives the same values
    text = (ROOT / "doc" / "spec.rst").read_text()
    block = re.search(r"\.\. code-block:: toml\n\n((?:   .*\n|\n)+)", text).group(1)
    example = tomllib.loads("\n".join(line[3:] for line in block.splitlines()))
    assert example["optimize"]["rebuilt_net_late"] == config.optimize.rebuilt_net_late
    assert example["optimize"]["rebuilt_net_early"] == config.optimize.rebuilt_net_early
    assert example["route"]["closure_sweeps"] == config.route.closure_sweeps


@pytest.mark.parametrize("late, early, sweeps", [(1.0, 1.0, 1), (1, 1, 10), (2.5, 0.25, 5)])
def test_values_in_range_load(configs, late, early, sweeps):
    print(f"rebuilt_net_late {late}, rebuilt_net_early {early}, closure_sweeps {sweeps}: accepted")
    _, write = configs
    path = write("in_range.toml", [f"rebuilt_net_late = {late}", f"rebuilt_net_early = {early}"],
                 [f"closure_sweeps = {sweeps}"])
    config = load(path)
    assert (config.optimize.rebuilt_net_late, config.optimize.rebuilt_net_early) == (late, early)
    assert config.route.closure_sweeps == sweeps


REFUSED = {
    "late below 1": (["rebuilt_net_late = 0.99"], [], "rebuilt_net_late"),
    "early of 0": (["rebuilt_net_early = 0.0"], [], "rebuilt_net_early"),
    "early above 1": (["rebuilt_net_early = 1.01"], [], "rebuilt_net_early"),
    "no sweeps": ([], ["closure_sweeps = 0"], "closure_sweeps"),
    "eleven sweeps": ([], ["closure_sweeps = 11"], "closure_sweeps"),
}


@pytest.mark.parametrize("case", list(REFUSED))
def test_value_out_of_range_is_refused(configs, case):
    optimize, route, key = REFUSED[case]
    print(f"{case} ({(optimize + route)[0]}): ConfigError, and pwrec check exits with code 2")
    folder, write = configs
    path = write("refused.toml", optimize, route)
    before = tree(folder)
    with pytest.raises(ConfigError) as error:
        load(path)
    assert "refused.toml" in str(error.value)
    assert key in str(error.value)

    completed = run_pwrec(["check", "refused.toml"], cwd=folder)
    assert completed.returncode == 2
    assert completed.stderr.startswith("pwrec check: ")
    assert key in completed.stderr
    assert tree(folder) == before


# Engine on the removal case

def removal_trial(library, late=1.0, early=1.0):
    design = Design.load(require(CASES / "removal" / "export"), ["func_slow", "func_fast"])
    settings = dataclasses.replace(EngineSettings.from_config(engine_config()), rebuilt_net_late=late,
                                   rebuilt_net_early=early)
    session = Session(design, library, read_spef(require(CASES / "removal" / "removal.spef")), settings,
                      log=lambda message: None)
    timer = session.timer
    trial = timer.evaluate(removals=[design.inst_of("u_buf")])
    net = design.net_of("n_near")
    far = [pin for pin in trial.net_sinks[net] if design.pin_names[pin].endswith("/D")]
    assert len(far) == 6
    return design, timer, trial, net, far


def test_late_factor_slows_the_far_sinks(asap7_library):
    print("removal case with rebuilt_net_late 2 against 1, early timing unchanged")
    design, timer, joined, net, far = removal_trial(asap7_library)
    _, _, rebuilt, _, _ = removal_trial(asap7_library, late=2.0)
    for k, scenario in enumerate(timer.scenarios):
        for pin in far:
            name = design.pin_names[pin]
            print(f"{scenario} {name}: wire {joined.WD[k][pin]:.2f} -> {rebuilt.WD[k][pin]:.2f} ps, "
                  f"late slew {max(joined.TL[k][2 * pin + e] for e in (0, 1)):.1f} -> "
                  f"{max(rebuilt.TL[k][2 * pin + e] for e in (0, 1)):.1f} ps")
            assert rebuilt.WD[k][pin] > joined.WD[k][pin]
            for edge in (0, 1):
                assert rebuilt.TL[k][2 * pin + edge] > joined.TL[k][2 * pin + edge]
                assert rebuilt.TE[k][2 * pin + edge] == pytest.approx(joined.TE[k][2 * pin + edge], abs=1e-6)


def test_late_factor_matches_the_waveform_on_the_doubled_network(asap7_library):
    # The driver's waveform on the pi model of the joined network with every
    # resistance doubled, filtered by each far sink's Elmore delay on it
    from pwrec.dmp import DriverWave, pi_model
    print("removal case with rebuilt_net_late 2 against the waveform on the doubled joined network")
    design, _, joined, net, far = removal_trial(asap7_library)
    _, timer, trial, _, _ = removal_trial(asap7_library, late=2.0)
    slow = timer.scenarios.index("func_slow")
    start = joined.networks[net]
    network = dataclasses.replace(start, resistors=[(a, b, 2.0 * ohms) for a, b, ohms in start.resistors])
    caps = {design.pin_names[pin]: asap7_library.pin_cap(design.masters[timer.pin_inst[pin]], timer.pin_short[pin],
                                                         "slow") for pin in trial.net_sinks[net]}
    elmore = network.elmore(caps)
    driver = timer.net_driver[net]
    owner = timer.pin_inst[driver]
    sources = [source for source, target in timer.inst_arcs[owner] if target == driver]
    delays = {pin: [] for pin in far}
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
        for pin in far:
            delay, slew = wave.load(elmore[design.pin_names[pin]])
            delays[pin].append(delay)
            print(f"{design.pin_names[pin]} {name}: engine slew {trial.TL[slow][2 * pin + edge]:.2f} ps, "
                  f"waveform {slew:.2f} ps")
            assert trial.TL[slow][2 * pin + edge] == pytest.approx(slew, abs=0.5)
    for pin in far:
        print(f"{design.pin_names[pin]}: engine wire delay {trial.WD[slow][pin]:.2f} ps, "
              f"waveform {max(delays[pin]):.2f} ps")
        assert trial.WD[slow][pin] == pytest.approx(max(delays[pin]), abs=0.5)


def test_early_factor_gives_no_larger_early_slew(asap7_library):
    print("removal case with rebuilt_net_early 0.5 against 1, late timing unchanged")
    design, timer, joined, _, far = removal_trial(asap7_library)
    _, _, rebuilt, _, _ = removal_trial(asap7_library, early=0.5)
    for k, scenario in enumerate(timer.scenarios):
        for pin in far:
            for edge in (0, 1):
                i = 2 * pin + edge
                print(f"{scenario} {design.pin_names[pin]} {('rise', 'fall')[edge]}: "
                      f"early slew {joined.TE[k][i]:.2f} -> {rebuilt.TE[k][i]:.2f} ps")
                assert rebuilt.TE[k][i] <= joined.TE[k][i] + 1e-9
                assert rebuilt.TL[k][i] == pytest.approx(joined.TL[k][i], abs=1e-6)

        # the far end of the 150 um wire sees the halved resistance
        last = max(far, key=lambda pin: joined.TE[k][2 * pin])
        assert all(rebuilt.TE[k][2 * last + edge] < joined.TE[k][2 * last + edge] - 1.0 for edge in (0, 1))


# Fragments for each timer

class FakeTimer:
    def __init__(self, name, rows):
        self.name = name
        self.rows = rows
        self.sent = []

    def send(self, command, *args):
        self.sent.append((command, *args))
        if command == "removals":
            header = "inst\tmaster\tinput_pin\toutput_pin\tin_net\tout_net\n"
            with open(args[0], "w", encoding="utf-8") as stream:
                stream.write(header + "".join("\t".join(row) + "\n" for row in self.rows))
        return len(self.sent)

    def wait(self, sequence, timeout=None):
        return {}

    def fragments(self):
        return [args[0] for command, *args in self.sent if command == "read_parasitics"]


def fake_pool(folder, spef_path, rebuilt_net):
    config = load(folder / "good.toml")
    pool = TimerPool(config, spef_path, folder / "timers", rebuilt_net=rebuilt_net)
    assert sorted(pool.timers) == ["func_fast", "func_slow", "test_fast", "test_slow", "typical"]
    pool.timers = {name: FakeTimer(name, [REMOVAL]) for name in pool.timers}
    (folder / "timers").mkdir()
    changes = folder / "remove.txt"
    write_changes(changes, ChangeList("0" * 64, "start.odb", "rebuilt", [Edit("remove", "u_buf", REMOVAL[1])]))
    pool.apply(changes)
    return pool


def resistances(path):
    return [ohms for _, _, ohms in read_spef(path).net("n_in").resistors]


def test_slow_and_fast_timers_read_their_own_fragment(case_copy, mapped_spef, tmp_path):
    print("rebuilt_net (2.0, 0.5): slow and typical timers read the late fragment, fast timers the early one")
    folder = case_copy("config")
    pool = fake_pool(folder, mapped_spef, (2.0, 0.5))
    assert sum(1 for timer in pool.timers.values() for command, *_ in timer.sent if command == "removals") == 1
    fragments = {name: timer.fragments() for name, timer in pool.timers.items()}
    print(fragments)
    assert all(len(paths) == 1 for paths in fragments.values())
    late = {fragments[name][0] for name in ("func_slow", "test_slow", "typical")}
    early = {fragments[name][0] for name in ("func_fast", "test_fast")}
    assert len(late) == 1 and len(early) == 1 and late != early

    merged_nets_spef(SpefText(mapped_spef), [REMOVAL], tmp_path / "joined.spef")
    joined = resistances(tmp_path / "joined.spef")
    assert resistances(late.pop()) == pytest.approx([2.0 * ohms for ohms in joined], rel=1e-5)
    assert resistances(early.pop()) == pytest.approx([0.5 * ohms for ohms in joined], rel=1e-5)


def test_unit_factors_send_one_fragment_to_every_timer(case_copy, mapped_spef, tmp_path):
    print("rebuilt_net (1, 1): one fragment, the joined network as extracted, for every timer")
    folder = case_copy("config")
    pool = fake_pool(folder, mapped_spef, (1, 1))
    fragments = {name: timer.fragments() for name, timer in pool.timers.items()}
    assert all(len(paths) == 1 for paths in fragments.values())
    assert len({paths[0] for paths in fragments.values()}) == 1
    merged_nets_spef(SpefText(mapped_spef), [REMOVAL], tmp_path / "joined.spef")
    assert resistances(fragments["func_fast"][0]) == pytest.approx(resistances(tmp_path / "joined.spef"))
    assert sorted(resistances(fragments["func_fast"][0])) == pytest.approx(sorted(START_OHMS))
