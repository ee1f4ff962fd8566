# Port buffers, dont-touch nets and the empty change list

import re

from conftest import ROOT

from pwrec.buffers import buffer_candidates
from pwrec.changes import ChangeList, read_changes, write_changes


def test_port_buffer_is_never_a_removal_candidate(make_session):
    session = make_session("policy")
    design = session.design
    port_buffer = design.inst_of("u_port")
    candidates = [inst for _, inst in buffer_candidates(session)]
    assert port_buffer not in candidates
    assert port_buffer not in session.candidates
    assert session.book.policy.get(port_buffer) == "port"

    # the same buffer is a candidate once its net no longer reaches a port
    design.port[port_buffer] = False
    out_net = design.net_of("n_out")
    port_pin = design.pin_of("out_y")
    session.timer.net_sinks[out_net] = [pin for pin in session.timer.net_sinks[out_net] if pin != port_pin]
    design.net_sinks[out_net] = list(session.timer.net_sinks[out_net])
    del session.book.policy[port_buffer]
    assert port_buffer in [inst for _, inst in buffer_candidates(session)]


def test_dont_touch_net_cells_are_never_edited(make_session):
    session = make_session("policy")
    design = session.design
    driver, buffer = design.inst_of("u_one"), design.inst_of("u_b")

    # case 13: neither cell is marked, only the net between them
    assert not design.dont_touch[driver] and not design.dont_touch[buffer]
    assert design.net_dont_touch[design.net_of("n_one")]
    assert driver not in session.candidates and buffer not in session.candidates
    assert buffer not in [inst for _, inst in buffer_candidates(session)]


def test_engine_move_on_dont_touch_net_cell_is_refused(make_session):
    session = make_session("policy")
    driver = session.design.inst_of("u_one")

    # the move primitive itself must keep a cell on a dont-touch net as it is
    session.try_swap(driver, "INVx2_ASAP7_75t_R")
    assert session.timer.masters[driver] == "INVx2_ASAP7_75t_SL"


def test_empty_change_list_is_valid(tmp_path):
    digest = "0" * 63 + "1"
    path = write_changes(tmp_path / "changes.txt", ChangeList(digest, "start.odb", "policy", []))
    lines = path.read_text().splitlines()
    assert lines[0] == "# pwrec changes 1"
    assert lines[1].startswith(f"# start {digest}")
    assert all(line.startswith("#") for line in lines)
    changes = read_changes(path, expected_sha256=digest)
    assert changes.edits == []
    assert changes.removals() == []


def test_replay_removes_buffers_one_by_one():
    script = (ROOT / "pwrec" / "tcl" / "replay.tcl").read_text()
    code = "\n".join(line.split("#", 1)[0] for line in script.splitlines())

    # a list-driven remove_buffers strips every buffer when its list is empty
    assert not re.search(r"\bremove_buffers\b", code)
    assert re.search(r"dbInst_destroy", code)
