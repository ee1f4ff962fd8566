# Chains of hold buffers

import re
import subprocess

import pytest

from conftest import PLATFORM, openroad_binary, require
from test_electrical import open_session, write_case

from pwrec.buffers import remove_buffers
from pwrec.spef import read_spef
from pwrec.timer import SpefText, merged_nets_spef

CHAIN = ["hold1", "hold2", "hold3"]
SINKS = ["u_c1/D", "u_c2/D"]
WIRES = {"n0": (1.5, 40.0), "n1": (2.0, 60.0), "n2": (2.5, 80.0), "n3": (3.0, 100.0)}


def chain_case(folder, lib, hold_fast=60.0):
    """A register, three BUFx2 hold buffers in a row and two capturing registers."""
    cells = {"u_l": "DFFHQNx1_ASAP7_75t_R", "u_c1": "DFFHQNx1_ASAP7_75t_R", "u_c2": "DFFHQNx1_ASAP7_75t_R"}
    cells.update({name: "BUFx2_ASAP7_75t_R" for name in CHAIN})
    nets = {"clk": ("clk", ["u_l/CLK", "u_c1/CLK", "u_c2/CLK"], 0.5, 1.0)}
    drivers = ["u_l/QN"] + [f"{name}/Y" for name in CHAIN]
    loads = [[f"{name}/A"] for name in CHAIN] + [SINKS]
    for index, (driver, sinks) in enumerate(zip(drivers, loads)):
        wire, ohms = WIRES[f"n{index}"]
        nets[f"n{index}"] = (driver, sinks, wire, ohms)
    endpoints = {pin: {"func_slow": (300.0, 200.0), "func_fast": (400.0, hold_fast)} for pin in SINKS}
    return write_case(folder, lib, cells, nets, endpoints)


def test_chain_is_removed_in_one_pass(tmp_path, asap7_library):
    print("three hold buffers on one path, 60 ps of hold slack at the fast corner")
    folder = chain_case(tmp_path, asap7_library)
    session = open_session(folder, asap7_library)
    design, timer = session.design, session.timer

    stats = remove_buffers(session)
    print(f"removal pass: {stats}")
    assert {design.inst_names[inst] for inst in timer.removed} == set(CHAIN)
    assert stats["chained"] == 2

    # the surviving net carries all four wires and only the two far registers
    root = design.net_of("n0")
    network = timer.network(root)
    assert sorted(network.sinks) == sorted(SINKS)
    wire = sum(cap for cap, _ in WIRES.values())
    assert network.wire_cap == pytest.approx(wire, rel=1e-6)
    slow = timer.scenarios.index("func_slow")
    pin_cap = asap7_library.pin_cap("DFFHQNx1_ASAP7_75t_R", "D", "slow")
    assert timer.load_of(slow, root) == pytest.approx(wire + 2 * pin_cap, rel=0.01)

    # the far registers see every wire's resistance in their Elmore delay
    caps = {sink: pin_cap for sink in SINKS}
    elmore = network.elmore(caps)
    alone = read_spef(folder / "case.spef").net("n3").elmore(caps)
    for sink in SINKS:
        assert elmore[sink] > alone[sink] + 40.0 * 1e-3 * wire


def test_chain_stops_where_hold_runs_out(tmp_path, asap7_library):
    print("the same chain with 20 ps of hold slack")
    session = open_session(chain_case(tmp_path, asap7_library, hold_fast=20.0), asap7_library)
    remove_buffers(session)
    removed = {session.design.inst_names[inst] for inst in session.timer.removed}
    assert removed and removed != set(CHAIN)

    # every buffer left standing names the hold check that kept it
    for name in set(CHAIN) - removed:
        record = session.book.removal[session.design.inst_of(name)]
        assert record[0] in ("timing", "guard")
        assert record[1] == "hold"
        assert record[2] in SINKS


def test_timer_join_keeps_every_wire_of_a_chain(tmp_path, asap7_library):
    print("joined SPEF section of the chain for the timers")
    folder = chain_case(tmp_path, asap7_library)
    spef = SpefText(folder / "case.spef")
    rows = [(name, "BUFx2_ASAP7_75t_R", "A", "Y", "n0", f"n{index + 1}") for index, name in enumerate(CHAIN)]
    count = merged_nets_spef(spef, rows, tmp_path / "merged.spef")
    assert count == 1
    text = (tmp_path / "merged.spef").read_text()
    assert text.count("*D_NET") == 1
    assert not re.search(r"hold\d:[AY]", text)

    # a large load at one register shows the resistance in series from the driver
    merged = read_spef(tmp_path / "merged.spef").net("n0")
    assert merged.wire_cap == pytest.approx(sum(cap for cap, _ in WIRES.values()), rel=1e-6)
    assert sorted(merged.sinks) == sorted(SINKS)
    load = 1000.0
    bare = merged.elmore({sink: 0.0 for sink in SINKS})[SINKS[0]]
    loaded = merged.elmore({SINKS[0]: load, SINKS[1]: 0.0})[SINKS[0]]
    series = sum(1.1 * ohms for _, ohms in WIRES.values())
    assert (loaded - bare) / (load * 1e-3) == pytest.approx(series, rel=1e-6)


RESTORE_SCRIPT = r"""
source {common}
set platform {platform}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog {netlist}
link_design chain
proc show {{label}} {{
  set row {{}}
  foreach name {{hold1 hold2 hold3 u_c1 u_c2}} {{
    set inst [[ord::get_db_block] findInst $name]
    if {{$inst eq "NULL"}} {{ lappend row "$name:-"; continue }}
    foreach pin {{A D}} {{
      set iterm [$inst findITerm $pin]
      if {{$iterm ne "NULL" && $iterm ne ""}} {{ lappend row "$name:[[$iterm getNet] getName]" }}
    }}
  }}
  puts "state $label [join $row {{ }}]"
}}
show start
foreach name {{{order}}} {{ pwrec::remove_buffer [[ord::get_db_block] findInst $name] test }}
show removed
pwrec::restore_buffer {middle} test
show middle
foreach name {{{rest}}} {{ pwrec::restore_buffer $name test }}
show restored
"""

NETLIST = """module chain (clk, d);
  input clk, d;
  wire n0, n1, n2, n3;
  DFFHQNx1_ASAP7_75t_R u_l (.CLK(clk), .D(d), .QN(n0));
  BUFx2_ASAP7_75t_R hold1 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_R hold2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R hold3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_c1 (.CLK(clk), .D(n3), .QN());
  DFFHQNx1_ASAP7_75t_R u_c2 (.CLK(clk), .D(n3), .QN());
endmodule
"""


@pytest.mark.parametrize("order", [["hold1", "hold2", "hold3"], ["hold3", "hold2", "hold1"]])
def test_timers_revert_the_middle_of_a_removed_chain(tmp_path, order):
    print(f"remove {' '.join(order)}, then restore hold2 alone")
    from pwrec.timer import TCL_DIR
    netlist = tmp_path / "chain.v"
    netlist.write_text(NETLIST)
    rest = [name for name in reversed(order) if name != "hold2"]
    script = tmp_path / "restore.tcl"
    script.write_text(RESTORE_SCRIPT.format(common=TCL_DIR / "common.tcl", platform=require(PLATFORM),
                                            netlist=netlist, order=" ".join(order), middle="hold2",
                                            rest=" ".join(rest)))
    completed = subprocess.run([openroad_binary(), "-no_init", "-no_splash", "-exit", str(script)],
                               capture_output=True, text=True, timeout=300, cwd=tmp_path)
    assert completed.returncode == 0, completed.stdout[-2000:] + completed.stderr[-2000:]
    states = dict(re.findall(r"^state (\w+) (.*)$", completed.stdout, re.M))
    print(states)
    assert states["removed"] == "hold1:- hold2:- hold3:- u_c1:n0 u_c2:n0"

    # hold2 is back between the nets it joined, with its neighbours still gone
    assert states["middle"] == "hold1:- hold2:n0 hold3:- u_c1:n2 u_c2:n2"
    assert states["restored"] == states["start"]
