# Guard band measured on untouched endpoints

from types import SimpleNamespace

import pytest

from pwrec import guard


class Chain:
    """Two register-to-register paths: ff0 -> u1 -> ff1/D and ff2 -> u2 -> ff3/D."""

    def __init__(self):
        self.inst_names = ["ff0", "u1", "ff1", "ff2", "u2", "ff3"]
        self.inst_index = {name: index for index, name in enumerate(self.inst_names)}
        self.pin_names = ["ff0/Q", "u1/A", "u1/Y", "ff1/D", "ff2/Q", "u2/A", "u2/Y", "ff3/D"]
        self.pin_inst = [0, 1, 1, 2, 3, 4, 4, 5]
        self.pin_is_output = [True, False, True, False, True, False, True, False]
        self.pin_net = [0, 0, 1, 1, 2, 2, 3, 3]
        self.net_driver = [0, 2, 4, 6]
        self.net_sinks = [[1], [3], [5], [7]]
        self.inst_pins = [[0], [1, 2], [3], [4], [5, 6], [7]]

    def endpoint_pins(self):
        return [3, 7]

    def inst_nets(self, inst):
        return sorted({self.pin_net[pin] for pin in self.inst_pins[inst]})


SEQUENTIAL = [True, False, True, True, False, True]


def test_edit_reaches_its_own_endpoint_only():
    print("edit on u1 reaches ff1/D only")
    assert guard.edited_endpoints(Chain(), SEQUENTIAL, {"u1"}) == {"ff1/D"}
    assert guard.edited_endpoints(Chain(), SEQUENTIAL, set()) == set()


def _table(path, rows):
    path.write_text("pin\tsetup_slack\thold_slack\n" + "".join(f"{pin}\t{setup}\t{hold}\n" for pin, setup, hold in rows))


def _config():
    return SimpleNamespace(corners=[SimpleNamespace(name="SS", role="slow"), SimpleNamespace(name="FF", role="fast")])


def test_spread_counts_untouched_endpoints_only(tmp_path):
    print("loss on the untouched endpoint sets the spread")
    base, result = tmp_path / "base", tmp_path / "result"
    base.mkdir()
    result.mkdir()
    _table(base / "endpoints_func_SS.tsv", [("ff1/D", 10.0, 5.0), ("ff3/D", 20.0, 5.0)])
    _table(result / "endpoints_func_SS.tsv", [("ff1/D", -40.0, 5.0), ("ff3/D", 17.5, 5.5)])
    _table(base / "endpoints_func_FF.tsv", [("ff1/D", 50.0, 3.0), ("ff3/D", 60.0, 3.0)])
    _table(result / "endpoints_func_FF.tsv", [("ff1/D", 50.0, -9.0), ("ff3/D", 61.0, 2.0)])
    figures = guard.measure(_config(), base, result, {"ff1/D"})
    assert figures["slow"]["spread_ps"] == pytest.approx(2.5)
    assert figures["fast"]["spread_ps"] == pytest.approx(1.0)
    assert figures["slow"]["endpoints"] == 2


def test_missing_result_table_fails(tmp_path):
    print("a judgement without an endpoint table is an error, not a zero")
    base, result = tmp_path / "base", tmp_path / "result"
    base.mkdir()
    result.mkdir()
    _table(base / "endpoints_func_SS.tsv", [("ff1/D", 10.0, 5.0)])
    with pytest.raises(FileNotFoundError):
        guard.measure(_config(), base, result, set())
    with pytest.raises(ValueError):
        guard.measure(_config(), result, result, set())


def test_backout_target_uses_the_measured_spread():
    from pwrec.run import _backout_target
    print("back-out target: the spread, capped by the start slack, never below zero")
    base = {"func_slow": {"ff1/D": (3.0, 20.0), "ff3/D": (12.0, 20.0)}, "func_fast": {"ff1/D": (50.0, -1.0)}}
    guard_band = {"slow": {"spread_ps": 5.3}, "fast": {"spread_ps": 4.0}}
    assert _backout_target("func_slow", "ff3/D", "setup", base, guard_band) == 5.3
    assert _backout_target("func_slow", "ff1/D", "setup", base, guard_band) == 3.0
    assert _backout_target("func_fast", "ff1/D", "hold", base, guard_band) == 0.0
    assert _backout_target("func_slow", "ff9/D", "setup", base, guard_band) == 0.0
    assert _backout_target("func_slow", "ff3/D", "setup", base, None) == 0.0
