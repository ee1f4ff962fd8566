# In-place Vt closure sweeps

import pytest

import pwrec.timer
from conftest import engine_config

from pwrec.changes import Edit, read_changes
from pwrec.run import Clock, _timer_failures, vt_closure

FLAVORS = ("R", "L", "SL")
SCENARIOS = ("func_slow", "func_fast")
FILES = {"func_slow": "endpoints_func_slow.tsv", "func_fast": "endpoints_func_fast.tsv"}
INV = "INVx2_ASAP7_75t_"
NAND = "NAND2x1_ASAP7_75t_"


def flavor(master):
    return master.rsplit("_", 1)[1]


class FakePool:
    """Timers in which each Vt step that the closure takes on a cell moves fixed endpoint slacks.

    slacks gives {(scenario, pin): (setup, hold)} before any step, effects
    {cell: {(scenario, pin, check): ps per step}} and paths {(scenario, pin,
    check): [cells]}. A call of the instance stands in for the TimerPool class.
    """

    def __init__(self, masters, slacks, effects, paths):
        self.scenarios = list(SCENARIOS)
        self.start_masters = dict(masters)
        self.masters = dict(masters)
        self.slacks = dict(slacks)
        self.effects = effects
        self.paths = paths
        self.applied, self.reverted, self.written = [], [], []
        self.path_requests = []
        self.endpoint_calls = 0

    def __call__(self, config, spef_path, work_dir, **options):
        return self

    def __enter__(self):
        return self

    def __exit__(self, *exc):
        return False

    def steps(self, cell):
        return abs(FLAVORS.index(flavor(self.masters[cell])) - FLAVORS.index(flavor(self.start_masters[cell])))

    def slack(self, scenario, pin):
        setup, hold = self.slacks[scenario, pin]
        for cell, moves in self.effects.items():
            setup += self.steps(cell) * moves.get((scenario, pin, "setup"), 0.0)
            hold += self.steps(cell) * moves.get((scenario, pin, "hold"), 0.0)
        return setup, hold

    def pins(self, scenario):
        return [pin for name, pin in self.slacks if name == scenario]

    def command(self, command, *args, names=None):
        names = list(self.scenarios) + ["typical"] if names is None else list(names)
        replies = {}
        for scenario in names:
            if command == "wns_tns":
                values = [self.slack(scenario, pin) for pin in self.pins(scenario)]
                setups, holds = [setup for setup, _ in values], [hold for _, hold in values]
                replies[scenario] = {"wns": min([0.0] + setups), "tns": sum(min(0.0, s) for s in setups),
                                     "fails": sum(1 for s in setups if s < 0.0),
                                     "hold_wns": min([0.0] + holds), "hold_tns": sum(min(0.0, h) for h in holds),
                                     "hold_violations": sum(1 for h in holds if h < 0.0)}
            elif command == "slack":
                setup, hold = self.slack(scenario, args[0])
                replies[scenario] = {"setup": setup, "hold": hold}
            elif command == "path_cells":
                self.path_requests.append((self.endpoint_calls + 1, scenario, args[0], args[1]))
                replies[scenario] = {"cells": list(self.paths.get((scenario, args[0], args[1]), [])), "side": []}
            elif command == "master":
                replies[scenario] = {"master": self.masters[args[0]]}
            elif command == "write_db":
                self.written.append((args[0], scenario))
                replies[scenario] = {}
            else:
                raise AssertionError(f"the closure sent an unexpected command {command}")
        return replies

    def apply(self, path):
        for edit in read_changes(path).edits:
            assert self.masters[edit.inst] == edit.from_master
            self.masters[edit.inst] = edit.to_master
            self.applied.append(edit)

    def revert(self, path):
        for edit in reversed(read_changes(path).edits):
            assert self.masters[edit.inst] == edit.to_master
            self.masters[edit.inst] = edit.from_master
            self.reverted.append(edit)

    def failing(self):
        state = {}
        for scenario in self.scenarios:
            for pin in self.pins(scenario):
                setup, hold = self.slack(scenario, pin)
                if setup < 0.0:
                    state[scenario, pin, "setup"] = setup
                if hold < 0.0:
                    state[scenario, pin, "hold"] = hold
        return state

    def endpoints(self):
        self.endpoint_calls += 1
        return {scenario: {pin: self.slack(scenario, pin) for pin in self.pins(scenario)}
                for scenario in self.scenarios}


def write_judge(folder, slacks):
    folder.mkdir(parents=True, exist_ok=True)
    for scenario, name in FILES.items():
        rows = ["pin\tsetup_slack\thold_slack\n"]
        rows += [f"{pin}\t{setup:.4f}\t{hold:.4f}\n" for (where, pin), (setup, hold) in sorted(slacks.items())
                 if where == scenario]
        (folder / name).write_text("".join(rows))


@pytest.fixture
def close(tmp_path, monkeypatch, asap7_library):
    """Run vt_closure on a fake pool, with the judged result equal to the pool's start unless given."""
    def run(pool, start, judged=None, sweeps=None):
        config = engine_config()
        if sweeps is not None:
            config.route.closure_sweeps = sweeps
        result_dir = tmp_path / "round1"
        result_dir.mkdir()
        (result_dir / "result.odb").write_bytes(b"routed database stand-in\n")
        write_judge(tmp_path / "base", start)
        write_judge(result_dir / "judge", judged or pool.slacks)
        monkeypatch.setattr(pwrec.timer, "TimerPool", pool)
        swaps, closed = vt_closure(config, result_dir, {}, tmp_path / "closure", Clock(), asap7_library,
                                   base_judge=tmp_path / "base")
        print(f"kept {[edit.inst for edit in swaps]}, undid {[edit.inst for edit in pool.reverted]}, "
              f"{pool.endpoint_calls} sweeps")
        return swaps, closed
    return run


def passing(slacks, setup=20.0, hold=20.0):
    return {key: (setup, hold) for key in slacks}


# Kept swap

def test_kept_swap_closes_its_endpoint(close, tmp_path):
    print("ff_a/D fails setup by 2 ps: u1 gives nothing, u2 gives 3 ps, u3 is never tried")
    slacks = {("func_slow", "ff_a/D"): (-2.0, 15.0), ("func_fast", "ff_a/D"): (40.0, 10.0),
              ("func_slow", "ff_b/D"): (6.0, 15.0), ("func_fast", "ff_b/D"): (30.0, 8.0)}
    pool = FakePool({"u1": INV + "R", "u2": NAND + "R", "u3": INV + "R"}, slacks,
                    {"u2": {("func_slow", "ff_a/D", "setup"): 3.0}},
                    {("func_slow", "ff_a/D", "setup"): ["u1", "u2", "u3"]})
    swaps, closed = close(pool, passing(slacks))
    assert swaps == [Edit("vt", "u2", NAND + "R", NAND + "L")]
    assert pool.reverted == [Edit("vt", "u1", INV + "R", INV + "L")]
    assert pool.masters == {"u1": INV + "R", "u2": NAND + "L", "u3": INV + "R"}
    assert pool.slack("func_slow", "ff_a/D")[0] == pytest.approx(1.0)
    assert closed == tmp_path / "closure" / "closed.odb"
    assert pool.written == [(str(closed), "typical")]
    assert pool.endpoint_calls == 1


def test_swap_that_helps_only_another_endpoint_is_undone(close):
    print("u1 leaves ff_a/D where it was and gives ff_c/D, failing in the start too, 2 ps: undone")
    slacks = {("func_slow", "ff_a/D"): (-2.0, 15.0), ("func_slow", "ff_c/D"): (-3.0, 15.0)}
    start = {("func_slow", "ff_a/D"): (10.0, 15.0), ("func_slow", "ff_c/D"): (-3.0, 15.0)}
    pool = FakePool({"u1": INV + "R"}, slacks, {"u1": {("func_slow", "ff_c/D", "setup"): 2.0}},
                    {("func_slow", "ff_a/D", "setup"): ["u1"]})
    swaps, closed = close(pool, start)
    assert swaps == [] and closed is None
    assert pool.reverted == [Edit("vt", "u1", INV + "R", INV + "L")]


# Swaps that hurt another endpoint

NEWLY_FAILING = {
    # ff_a/D stays below zero, so the failing count rises with ff_b/D
    "setup, endpoint still failing": (
        {("func_slow", "ff_a/D"): (-5.0, 15.0), ("func_slow", "ff_b/D"): (0.5, 15.0)},
        {("func_slow", "ff_a/D", "setup"): 3.0, ("func_slow", "ff_b/D", "setup"): -1.0}),
    # ff_a/D passes as ff_b/D fails, so the count stays and the sum falls
    "setup, endpoint closed": (
        {("func_slow", "ff_a/D"): (-2.0, 15.0), ("func_slow", "ff_b/D"): (0.5, 15.0)},
        {("func_slow", "ff_a/D", "setup"): 3.0, ("func_slow", "ff_b/D", "setup"): -1.0}),
    "setup, other scenario, endpoint closed": (
        {("func_slow", "ff_a/D"): (-2.0, 15.0), ("func_fast", "ff_b/D"): (0.5, 15.0)},
        {("func_slow", "ff_a/D", "setup"): 3.0, ("func_fast", "ff_b/D", "setup"): -1.0}),
    # the faster cell loads its driver, so ff_h1/D gains hold while ff_h2/D newly fails
    "hold, one violation traded for another": (
        {("func_slow", "ff_a/D"): (-2.0, 15.0), ("func_fast", "ff_h1/D"): (30.0, -1.0),
         ("func_fast", "ff_h2/D"): (30.0, 0.5)},
        {("func_slow", "ff_a/D", "setup"): 3.0, ("func_fast", "ff_h1/D", "hold"): 1.0,
         ("func_fast", "ff_h2/D", "hold"): -0.6}),
}


@pytest.mark.parametrize("case", list(NEWLY_FAILING))
def test_swap_that_makes_another_endpoint_newly_fail_is_undone(close, case):
    slacks, effects = NEWLY_FAILING[case]
    print(f"{case}: u1 helps ff_a/D but takes a passing endpoint below zero")
    pool = FakePool({"u1": INV + "R"}, slacks, {"u1": effects}, {("func_slow", "ff_a/D", "setup"): ["u1"]})
    swaps, closed = close(pool, passing(slacks))
    assert swaps == [] and closed is None
    assert pool.reverted == [Edit("vt", "u1", INV + "R", INV + "L")]
    assert pool.masters["u1"] == INV + "R"


@pytest.mark.parametrize("scenario", SCENARIOS)
def test_swap_that_raises_summed_setup_negative_slack_is_undone(close, scenario):
    print(f"u1 gives ff_a/D 1 ps and costs ff_c/D, already failing in {scenario}, 1.5 ps")
    slacks = {("func_slow", "ff_a/D"): (-2.0, 15.0), (scenario, "ff_c/D"): (-3.0, 15.0)}
    start = {("func_slow", "ff_a/D"): (10.0, 15.0), (scenario, "ff_c/D"): (-3.0, 15.0)}
    pool = FakePool({"u1": INV + "R"}, slacks,
                    {"u1": {("func_slow", "ff_a/D", "setup"): 1.0, (scenario, "ff_c/D", "setup"): -1.5}},
                    {("func_slow", "ff_a/D", "setup"): ["u1"]})
    swaps, closed = close(pool, start)
    assert swaps == [] and closed is None
    assert pool.reverted == [Edit("vt", "u1", INV + "R", INV + "L")]


def test_swap_that_costs_an_already_failing_endpoint_is_undone(close):
    print("u1 gives ff_a/D 1 ps and costs ff_c/D, already failing, 0.5 ps: undone, though the sum falls")
    slacks = {("func_slow", "ff_a/D"): (-2.0, 15.0), ("func_slow", "ff_c/D"): (-3.0, 15.0)}
    start = {("func_slow", "ff_a/D"): (10.0, 15.0), ("func_slow", "ff_c/D"): (-3.0, 15.0)}
    pool = FakePool({"u1": INV + "R"}, slacks,
                    {"u1": {("func_slow", "ff_a/D", "setup"): 1.0, ("func_slow", "ff_c/D", "setup"): -0.5}},
                    {("func_slow", "ff_a/D", "setup"): ["u1"]})
    swaps, _ = close(pool, start, sweeps=1)
    assert swaps == []
    assert pool.reverted == [Edit("vt", "u1", INV + "R", INV + "L")]
    assert pool.slack("func_slow", "ff_c/D")[0] == pytest.approx(-3.0)


OTHER_CHECK = {
    "setup swap, hold negative slack grows": (
        "setup", {("func_fast", "ff_h/D"): (30.0, -1.0)}, {("func_fast", "ff_h/D", "hold"): -0.5}),
    "setup swap, new hold violation": (
        "setup", {("func_fast", "ff_h/D"): (30.0, 0.2)}, {("func_fast", "ff_h/D", "hold"): -0.2005}),
    "hold swap, setup negative slack grows": (
        "hold", {("func_slow", "ff_s/D"): (-3.0, 15.0)}, {("func_slow", "ff_s/D", "setup"): -0.5}),
    "hold swap, new setup failure": (
        "hold", {("func_slow", "ff_s/D"): (0.3, 15.0)}, {("func_slow", "ff_s/D", "setup"): -0.5}),
}


@pytest.mark.parametrize("case", list(OTHER_CHECK))
def test_swap_that_hurts_the_other_check_is_undone(close, case):
    check_kind, others, harm = OTHER_CHECK[case]
    print(f"{case}: u1 closes ff_a/D's {check_kind} failure and is undone")
    if check_kind == "setup":
        target, master, lifted = ("func_slow", "ff_a/D"), INV + "R", INV + "L"
        slacks = {target: (-2.0, 15.0)}
    else:
        target, master, lifted = ("func_fast", "ff_a/D"), INV + "SL", INV + "L"
        slacks = {target: (30.0, -2.0)}
    slacks.update(others)
    start = {target: (10.0, 10.0), **others}
    effects = {(*target, check_kind): 3.0, **harm}
    pool = FakePool({"u1": master}, slacks, {"u1": effects}, {(*target, check_kind): ["u1"]})
    swaps, closed = close(pool, start)
    assert swaps == [] and closed is None
    assert pool.reverted == [Edit("vt", "u1", master, lifted)]


# Sweeps

def test_second_sweep_works_on_what_the_timers_list(close):
    print("sign-off names ff_a/D only, the timers also put ff_d/D below zero, so sweep 2 takes ff_d/D")
    slacks = {("func_slow", "ff_a/D"): (-2.0, 15.0), ("func_slow", "ff_d/D"): (-2.0, 15.0)}
    judged = {("func_slow", "ff_a/D"): (-2.0, 15.0), ("func_slow", "ff_d/D"): (1.0, 15.0)}
    pool = FakePool({"u1": INV + "R", "u2": NAND + "R"}, slacks,
                    {"u1": {("func_slow", "ff_a/D", "setup"): 3.0},
                     "u2": {("func_slow", "ff_d/D", "setup"): 3.0}},
                    {("func_slow", "ff_a/D", "setup"): ["u1"], ("func_slow", "ff_d/D", "setup"): ["u2"]})
    swaps, closed = close(pool, passing(slacks), judged=judged)
    assert [(sweep, pin) for sweep, _, pin, _ in pool.path_requests] == [(1, "ff_a/D"), (2, "ff_d/D")]
    assert swaps == [Edit("vt", "u1", INV + "R", INV + "L"), Edit("vt", "u2", NAND + "R", NAND + "L")]
    assert pool.endpoint_calls == 2
    assert closed is not None


def long_path():
    """ff_a/D 10 ps below zero behind three cells that give 1 ps for each Vt step."""
    slacks = {("func_slow", "ff_a/D"): (-10.0, 15.0)}
    cells = ["u1", "u2", "u3"]
    return FakePool({cell: INV + "R" for cell in cells}, slacks,
                    {cell: {("func_slow", "ff_a/D", "setup"): 1.0} for cell in cells},
                    {("func_slow", "ff_a/D", "setup"): cells}), passing(slacks)


@pytest.mark.parametrize("sweeps", [1, 2])
def test_closure_stops_after_the_configured_sweeps(close, sweeps):
    print(f"route.closure_sweeps = {sweeps}: every sweep keeps three swaps, and ff_a/D still fails")
    pool, start = long_path()
    swaps, _ = close(pool, start, sweeps=sweeps)
    assert pool.endpoint_calls == sweeps
    assert len(swaps) == 3 * sweeps
    assert pool.slack("func_slow", "ff_a/D")[0] == pytest.approx(-10.0 + 3 * sweeps)


def test_closure_stops_when_a_sweep_keeps_nothing(close):
    print("route.closure_sweeps = 10: the third sweep finds every cell at SLVT and keeps nothing")
    pool, start = long_path()
    swaps, _ = close(pool, start, sweeps=10)
    assert pool.endpoint_calls == 3
    assert len(swaps) == 6
    assert set(pool.masters.values()) == {INV + "SL"}


def test_closure_stops_when_every_swap_is_undone(close):
    print("every swap on ff_a/D's path breaks hold at ff_h/D: one sweep, nothing kept, nothing written")
    pool, start = long_path()
    pool.slacks[("func_fast", "ff_h/D")] = (30.0, 0.5)
    start[("func_fast", "ff_h/D")] = (30.0, 10.0)
    for cell in ("u1", "u2", "u3"):
        pool.effects[cell][("func_fast", "ff_h/D", "hold")] = -1.0
    swaps, closed = close(pool, start, sweeps=3)
    assert swaps == [] and closed is None
    assert pool.endpoint_calls == 1
    assert len(pool.reverted) == 3
    assert pool.written == []


# Start slack

def test_endpoint_failing_in_the_start_is_closed_to_its_start_slack(close):
    print("ff_a/D starts at -4 ps and comes out of the route at -8 ps: closed to -4 ps, not to zero")
    slacks = {("func_slow", "ff_a/D"): (-8.0, 15.0)}
    start = {("func_slow", "ff_a/D"): (-4.0, 15.0)}
    cells = ["u1", "u2", "u3", "u4"]
    pool = FakePool({cell: INV + "R" for cell in cells}, slacks,
                    {cell: {("func_slow", "ff_a/D", "setup"): 2.5} for cell in cells},
                    {("func_slow", "ff_a/D", "setup"): cells})
    swaps, _ = close(pool, start)
    assert [edit.inst for edit in swaps] == ["u1", "u2"]
    assert pool.slack("func_slow", "ff_a/D")[0] == pytest.approx(-3.0)
    assert pool.endpoint_calls == 1


def test_timer_failures_count_setup_from_the_start_slack():
    print("timer failures: setup below the lower of zero and the start slack, hold below zero, worst first")
    pool = FakePool({}, {("func_slow", "ff_a/D"): (-3.0, 5.0), ("func_slow", "ff_b/D"): (-5.5, 5.0),
                         ("func_slow", "ff_c/D"): (-1.0, 5.0), ("func_fast", "ff_a/D"): (20.0, -0.5)}, {}, {})
    base = {"func_slow": {"ff_a/D": (-4.0, 5.0), "ff_b/D": (-4.0, 5.0), "ff_c/D": (2.0, 5.0)}}
    assert _timer_failures(pool, base) == [("func_slow", "ff_b/D", "setup"), ("func_slow", "ff_c/D", "setup"),
                                           ("func_fast", "ff_a/D", "hold")]
