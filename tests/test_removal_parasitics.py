# Buffer removal on joined parasitics

import pytest

from conftest import CASES

from pwrec.design import Design
from pwrec.engine import EngineSettings, Session
from pwrec.spef import SpefError, join_at_buffer, read_spef

CASE = CASES / "removal"
SCENARIOS = ["func_slow", "func_fast"]
FAR_SINKS = [f"u_s{index}/D" for index in range(1, 7)]


def tree_elmore(caps, resistors, root):
    """Elmore delay in ps of every node of an RC tree (ohm, fF)."""
    neighbours = {}
    for first, second, ohms in resistors:
        neighbours.setdefault(first, []).append((second, ohms))
        neighbours.setdefault(second, []).append((first, ohms))
    parent = {root: None}
    order = [root]
    for node in order:
        for other, ohms in neighbours.get(node, []):
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    downstream = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delays = {root: 0.0}
    for node in order[1:]:
        above, ohms = parent[node]
        delays[node] = delays[above] + ohms * downstream[node] * 1e-3
    return delays


@pytest.fixture
def spef():
    return read_spef(CASE / "removal.spef")


@pytest.fixture
def session(asap7_library, spef):
    design = Design.load(CASE / "export", SCENARIOS)
    settings = EngineSettings(guard_band={"slow": 7.0, "fast": 7.0})
    return Session(design, asap7_library, spef, settings, log=lambda message: None)


def test_joined_network_keeps_both_wires(spef, asap7_library):
    near, far = spef.net("n_near"), spef.net("n_far")
    joined = join_at_buffer(near, far, "u_buf/A", "u_buf/Y")

    # check the joined topology
    assert joined.name == "n_near"
    assert joined.driver == "u_drv/Y"
    assert sorted(joined.sinks) == sorted(FAR_SINKS)
    assert joined.wire_cap == pytest.approx(near.wire_cap + far.wire_cap)
    assert joined.wire_cap == pytest.approx(0.87 + 24.94, abs=1e-6)

    # compare the Elmore delays with an independent tree walk
    pin_cap = asap7_library.pin_cap("DFFHQNx1_ASAP7_75t_R", "D", "slow")
    sink_caps = {sink: pin_cap for sink in FAR_SINKS}
    delays = joined.elmore(sink_caps)
    caps = dict(joined.caps)
    for sink in FAR_SINKS:
        caps[sink] += pin_cap
    expected = tree_elmore(caps, joined.resistors, "u_drv/Y")
    for sink in FAR_SINKS:
        assert delays[sink] == pytest.approx(expected[sink], rel=1e-9)
    assert delays.total_cap == pytest.approx(0.87 + 24.94 + 6 * pin_cap)

    # the driver sees the far wire, so every far sink is later than on the far net alone
    alone = far.elmore(sink_caps)
    for sink in FAR_SINKS:
        assert delays[sink] > alone[sink]


def test_join_refuses_pins_of_two_instances(spef):
    near, far = spef.net("n_near"), spef.net("n_far")
    with pytest.raises(SpefError):
        join_at_buffer(near, far, "u_buf/A", "u_drv/Y")


def test_removal_on_long_net_is_refused(session, asap7_library):
    design, timer, ledger = session.design, session.timer, session.ledger
    lib = asap7_library
    buffer = design.inst_of("u_buf")
    near_net = design.net_of("n_near")
    slow = timer.scenarios.index("func_slow")
    slack = min(timer.setup[slow][design.pin_of(pin)] for pin in FAR_SINKS)
    guard = 7.0

    # confirm the case: with only the near wire the removal would look safe
    pin_cap = lib.pin_cap("DFFHQNx1_ASAP7_75t_R", "D", "slow")
    near_only = 0.87 + 6 * pin_cap
    joined = 0.87 + 24.94 + 6 * pin_cap
    before = (lib.delay("NAND2x1_ASAP7_75t_R", "slow", "A", "Y", 20.0, 1.377)[0]
              + lib.delay("BUFx2_ASAP7_75t_R", "slow", "A", "Y", 31.0, 28.088)[0])
    looks_fine = lib.delay("NAND2x1_ASAP7_75t_R", "slow", "A", "Y", 20.0, near_only)[0] - before
    really = lib.delay("NAND2x1_ASAP7_75t_R", "slow", "A", "Y", 20.0, joined)[0] - before
    assert slack - looks_fine > guard
    assert slack - really < guard

    # time the removal through the engine
    trial = timer.evaluate(removals=[buffer])
    assert timer.load_of(slow, near_net, trial) == pytest.approx(joined, rel=0.02)
    for pin in FAR_SINKS:
        assert trial.setup[slow][design.pin_of(pin)] < guard
    accepted, refusal, _ = ledger.try_move(("remove", buffer), removals=[buffer])
    assert not accepted
    assert refusal is not None
    assert refusal.endpoint in FAR_SINKS + ["n_near"]
    assert buffer not in timer.removed
