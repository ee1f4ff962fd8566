# Delivered change list against the specification

import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from conftest import CASES, PLATFORM, ROOT, openroad_binary, require

from pwrec import cli
from pwrec import config as config_module
from pwrec import run as run_module
from pwrec.changes import Edit, compose, read_changes

# The case has thirteen cells, two tap cells and three fill and decap cells.
# Its first route's list, the back-out's reverts, the closure's Vt steps and
# the delivered list derived from them by hand are in tests/cases/delivered_list.
# The test writes the netlists and builds the databases in OpenROAD.
#
# Each test was seen to fail once, as its docstring says, on a broken copy of
# the tool made by wrapping one public function (compose, write_changes,
# write_delivered_changes, or read_instances, apply_edits and differences of
# pwrec.instances), or on a case file broken by hand.
CASE = CASES / "delivered_list"
FORMAT_LINE = "# pwrec changes 1"
KINDS = ("vt", "size", "remove")
SPACER = "CORE SPACER"

# Each variant is the delivered database with one fault, beside the instance it concerns
VARIANTS = {
    "closure_dropped": "u_a",
    "revert_ignored": "hold2",
    "removal_lost": "hold1",
    "tap_lost": "TAP_1",
    "extra_instance": "u_eco",
}

# Each bad closure has one step whose from-master the cell did not have on the routed database
BAD_CLOSURES = ("kept_edit_from_start", "reverted_cell_other_from", "unedited_cell_other_from",
                "removed_buffer", "second_step_other_from")

SUMMARY = re.compile(r"(\d+) instances, (\d+) fill and decap, (\d+) removed and (\d+) "
                     r"with another master than the start")


# Case tables

def read_table(path):
    """[(inst, master, {pin: net})] of a case table, in file order."""
    cells = []
    for line in require(path).read_text().splitlines()[1:]:
        inst, master, pins = line.split("\t")
        connections = {} if pins == "-" else dict(pair.split("=") for pair in pins.split())
        cells.append((inst, master, connections))
    return cells


def read_closure():
    lines = require(CASE / "closure.tsv").read_text().splitlines()
    assert lines[0].split("\t") == ["kind", "inst", "from_master", "to_master"]
    return [Edit(*line.split("\t")) for line in lines[1:]]


def lists():
    first = read_changes(require(CASE / "changes.txt")).edits
    reverted = read_changes(require(CASE / "reverted.txt")).edits
    expected = read_changes(require(CASE / "delivered.txt")).edits
    return first, reverted, expected


def fields(edit):
    return (edit.kind, edit.inst, edit.from_master, edit.to_master)


def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


def lef_class(master):
    flavor = master.rsplit("_", 1)[1]
    text = require(PLATFORM / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef").read_text()
    found = re.search(rf"^MACRO {re.escape(master)}\n(?:.*\n)*?\s*CLASS ([A-Z ]+?)\s*;", text, re.M)
    assert found, f"{master} has no CLASS in its LEF"
    return found.group(1)


def apply_edits(cells, edits):
    """The case table that a list gives on the table it starts from."""
    cells = [(inst, master, dict(pins)) for inst, master, pins in cells]
    for edit in edits:
        index = next((i for i, cell in enumerate(cells) if cell[0] == edit.inst), None)
        assert index is not None, f"{edit.inst} is not in the table"
        inst, master, pins = cells[index]
        assert master == edit.from_master, f"{inst} has {master}, not {edit.from_master}"
        if edit.kind != "remove":
            cells[index] = (inst, edit.to_master, pins)
            continue

        # join the removed buffer's sinks to its input net
        del cells[index]
        for _, _, other in cells:
            for pin, net in other.items():
                if net == pins["Y"]:
                    other[pin] = pins["A"]
    return cells


def masters(cells, fill=False):
    return {inst: master for inst, master, _ in cells if is_fill(master) == fill}


# Databases

def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name.replace("\\", "") + " "


def netlist(cells, top):
    driven = {pins["Y"] for _, _, pins in cells if "Y" in pins}
    read = {net for _, _, pins in cells for pin, net in pins.items() if pin != "Y"}
    inputs, outputs = sorted(read - driven), sorted(driven - read)
    lines = [f"module {top} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {net};" for net in inputs] + [f"  output {net};" for net in outputs]
    lines += [f"  wire {net};" for net in sorted(read & driven)]
    for inst, master, pins in cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {master} {verilog_name(inst)} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def build(name, cells, folder):
    netlist_path = folder / f"{name}.v"
    netlist_path.write_text(netlist(cells, "delivered_list"))
    database = folder / f"{name}.odb"
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM), PWREC_NETLIST=str(netlist_path),
                       PWREC_TOP="delivered_list", PWREC_DATABASE=str(database))
    result = subprocess.run([openroad_binary(), "-no_init", "-no_splash", "-exit", str(CASE / "database.tcl")],
                            env=environment, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0 and database.is_file(), f"{name}: {result.stdout[-2000:]}{result.stderr[-2000:]}"
    return database


def with_fill(cells, database):
    rows = [line.split("\t") for line in require(CASE / "fill.tsv").read_text().splitlines()[1:]]
    fill = [(inst, master, {}) for owner, inst, master in rows if owner == database]
    assert fill, f"fill.tsv has no row for {database}"
    return [cell for cell in cells if not is_fill(cell[1])] + fill


def variant(delivered, start, name):
    cells = [(inst, master, dict(pins)) for inst, master, pins in delivered]
    if name == "closure_dropped":
        return [(inst, "NAND2x1_ASAP7_75t_L" if inst == "u_a" else master, pins) for inst, master, pins in cells]
    if name == "revert_ignored":
        return apply_edits(cells, [Edit("remove", "hold2", "BUFx2_ASAP7_75t_R")])
    if name == "removal_lost":
        hold1 = next(cell for cell in start if cell[0] == "hold1")
        for _, _, pins in cells:
            for pin, net in pins.items():
                if net == hold1[2]["A"] and pin != "Y":
                    pins[pin] = hold1[2]["Y"]
        return cells + [hold1]
    if name == "tap_lost":
        return [cell for cell in cells if cell[0] != "TAP_1"]
    if name == "extra_instance":
        return cells + [("u_eco", "BUFx2_ASAP7_75t_R", {})]
    raise ValueError(name)


@pytest.fixture(scope="session")
def case(tmp_path_factory):
    """The case folder copied, with its start, delivered, rebuilt and faulty databases built."""
    folder = tmp_path_factory.mktemp("delivered_list") / "delivered_list"
    shutil.copytree(CASE, folder)
    (folder / "build").mkdir(exist_ok=True)
    first, reverted, expected = lists()
    start = read_table(CASE / "start.tsv")
    delivered = with_fill(apply_edits(start, expected), "delivered")
    tables = {"start": start, "delivered": delivered, "rebuilt": with_fill(delivered, "rebuilt")}
    tables.update({name: variant(delivered, start, name) for name in VARIANTS})

    print(f"build {len(tables)} case databases")
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {name: pool.submit(build, name, cells, folder / "build") for name, cells in tables.items()}
        databases = {name: job.result() for name, job in jobs.items()}
    return {"folder": folder, "tables": tables, "databases": databases}


def read_back(database):
    environment = dict(os.environ, PWREC_DATABASE=str(database))
    result = subprocess.run([openroad_binary(), "-no_init", "-no_splash", "-exit", str(CASE / "instances.tcl")],
                            env=environment, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = [line.split("\t") for line in result.stdout.splitlines() if line.startswith("instance\t")]
    return {inst: master for _, inst, master in rows}


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def load_config(case):
    return config_module.load(case["folder"] / "delivered.toml")


def deliver(case, work, closure=None, delivered="delivered", entered=None):
    """Call the pass's step that writes and checks the delivered list; return its record."""
    config = load_config(case)
    first, reverted, _ = lists()
    closure = read_closure() if closure is None else closure
    arguments = (config, work, sha256(config.database), first, reverted, closure,
                 case["databases"][delivered], run_module.Clock())
    work.mkdir(parents=True, exist_ok=True)
    if entered is not None:
        entered.append(delivered)
    return run_module.write_delivered_changes(*arguments)


def pass_exit_code(case, monkeypatch, work, closure=None, delivered="delivered"):
    """Exit code of `pwrec run` on a pass that ends in the delivered-list step.

    The stand-in for the pass fails the test if it stops before that step, so
    that exit code 3 can only come from the step itself."""
    entered = []

    def run_pass(config, log=None):
        record = deliver(case, work, closure, delivered, entered)
        return {"met": True, "delivered_changes": record}

    monkeypatch.setattr(run_module, "run_pass", run_pass)
    code = cli.main(["run", str(case["folder"] / "delivered.toml")])
    assert entered == [delivered], "the pass stopped before the delivered-list step"
    return code


def bad_closure(name):
    closure = read_closure()
    if name == "kept_edit_from_start":
        # u_a carries the first list's NAND2x1_L on the routed database, not its start master
        closure[0] = Edit("vt", "u_a", "NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_SL")
    elif name == "reverted_cell_other_from":
        # the back-out left u_c on INVx2_SL
        closure[2] = Edit("vt", "u_c", "INVx2_ASAP7_75t_R", "INVx2_ASAP7_75t_L")
    elif name == "unedited_cell_other_from":
        # u_g is on its start master INVx1_L, and the composed edit would end there
        closure[6] = Edit("vt", "u_g", "INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_R")
    elif name == "removed_buffer":
        # hold1 is removed, so the routed database has no master for it
        closure.append(Edit("vt", "hold1", "BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_L"))
    elif name == "second_step_other_from":
        # u_d's first step left it on INVx1_L
        closure[7] = Edit("vt", "u_d", "INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_SL")
    else:
        raise ValueError(name)
    return closure


def group_of(edit, kept_swaps):
    if edit.kind == "remove":
        return 2
    return 0 if edit.inst in kept_swaps else 1


def grouped(edits, kept_swaps):
    groups = [set(), set(), set()]
    for edit in edits:
        groups[group_of(edit, kept_swaps)].add(fields(edit))
    return groups


def kept_swaps():
    first, reverted, _ = lists()
    return {edit.inst for edit in first if edit.kind != "remove" and edit not in reverted}


def compare_masters(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "compare_masters.py"), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout + result.stderr)
    return result


# The case itself

def test_case_fill_and_tap_classes():
    """Fill and decap masters are CORE SPACER in the kit's LEF, the tap cell is not.

    Seen to fail with a TAPCELL_ASAP7_75t_R row added to fill.tsv."""
    fill = {master for _, master, _ in read_table(CASE / "start.tsv") if is_fill(master)}
    fill |= {line.split("\t")[2] for line in (CASE / "fill.tsv").read_text().splitlines()[1:]}
    print(f"check the LEF class of {sorted(fill)} and the tap cell")
    for master in sorted(fill):
        assert lef_class(master) == SPACER, master
    assert lef_class("TAPCELL_ASAP7_75t_R") != SPACER


def test_case_steps_give_the_hand_derived_list(case):
    """The first list less its reverts, then the closure's steps each from the master
    that the cell has, give the table that the hand-derived delivered list gives.

    Seen to fail with the second step of u_d left out of closure.tsv."""
    first, reverted, expected = lists()
    start = case["tables"]["start"]
    routed = apply_edits(start, [edit for edit in first if edit not in reverted])
    closed = apply_edits(routed, read_closure())
    assert masters(closed) == masters(apply_edits(start, expected))


def test_case_databases_hold_their_tables(case):
    """Every case database holds the instances and masters of its table, names as
    OpenDB gives them.

    Seen to fail with u_line.q\\[2\\] written without its backslashes in the case files."""
    for name in ("start", "delivered", "rebuilt", *VARIANTS):
        print(f"read back {name}")
        cells = case["tables"][name]
        assert read_back(case["databases"][name]) == {inst: master for inst, master, _ in cells}


# Composition

def test_kept_swap_runs_from_start_to_the_closure_last_master():
    """A kept swap of a cell that the closure changed runs from its start master to
    the closure's last master, as a size edit if the two differ in size and a vt
    edit if not (section Delivered change list).

    Seen to fail with compose given no closure, and with a composed size edit written as vt."""
    first, reverted, _ = lists()
    composed = {edit.inst: fields(edit) for edit in compose(first, reverted, read_closure())}
    print(f"composed: {sorted(composed)}")
    assert composed["u_a"] == ("vt", "u_a", "NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_SL")
    assert composed["u_b"] == ("size", "u_b", "BUFx4_ASAP7_75t_L", "BUFx2_ASAP7_75t_L")

    # back on its start flavor but another size
    assert composed["u_f"] == ("size", "u_f", "INVx3_ASAP7_75t_SL", "INVx1_ASAP7_75t_SL")

    # kept swaps that the closure left alone
    assert composed["u_h"] == ("size", "u_h", "NAND2x2_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L")
    assert composed["u_cfg._1234_"] == ("vt", "u_cfg._1234_", "NOR2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_L")
    assert composed["u_line.q\\[2\\]"] == ("vt", "u_line.q\\[2\\]", "INVx2_ASAP7_75t_L", "INVx2_ASAP7_75t_R")


def test_closure_only_cell_gets_one_vt_edit_from_its_start_master():
    """A cell that only the closure changed, reverted cells included, gets one vt
    edit from its start master to the closure's last master.

    Seen to fail with compose given no closure, and with the closure's own steps
    appended uncomposed."""
    first, reverted, _ = lists()
    composed = {edit.inst: fields(edit) for edit in compose(first, reverted, read_closure())}

    # u_d stepped R to L to SL, u_c reverted and then stepped SL to L
    assert composed["u_d"] == ("vt", "u_d", "INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_SL")
    assert composed["u_c"] == ("vt", "u_c", "INVx2_ASAP7_75t_SL", "INVx2_ASAP7_75t_L")


def test_cell_back_on_its_start_master_has_no_edit():
    """A cell that ends on its start master gets no edit, and a reverted swap that
    the closure left alone is not in the list.

    Seen to fail with compose given no reverts, and with a vt edit from the start
    master to itself kept for each cell that the closure took back."""
    first, reverted, _ = lists()
    composed = {edit.inst for edit in compose(first, reverted, read_closure())}
    print(f"composed: {sorted(composed)}")

    # u_e went L to R in the list and back to L in the closure, u_g L to R to L
    assert "u_e" not in composed
    assert "u_g" not in composed
    assert "u_i" not in composed


def test_removals_kept_and_reverted():
    """The removals of the first list that the back-out did not revert come last,
    and a reverted removal is gone.

    Seen to fail with the reverted removals kept, and with every removal dropped."""
    first, reverted, _ = lists()
    composed = compose(first, reverted, read_closure())
    removals = [fields(edit) for edit in composed if edit.kind == "remove"]
    assert removals == [("remove", "hold1", "BUFx2_ASAP7_75t_SL", "-")]
    assert composed[-1].inst == "hold1"


def test_reverted_removal_changed_by_the_closure_gets_a_vt_edit():
    """A buffer whose removal the back-out reverted is on its start master in the
    routed database, so a closure change on it is a closure-only vt edit and no
    removal.

    Seen to fail with compose given no closure, and with the reverted removals kept."""
    first, reverted, _ = lists()
    closure = read_closure() + [Edit("vt", "hold2", "BUFx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_L")]
    composed = [fields(edit) for edit in compose(first, reverted, closure) if edit.inst == "hold2"]
    assert composed == [("vt", "hold2", "BUFx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_L")]


def test_second_route_without_closure_delivers_the_list_less_its_reverts():
    """A result delivered from the route after the back-out, with no closure, holds
    the first list's swaps and removals that the back-out did not revert.

    Seen to fail with compose given no reverts."""
    first, reverted, _ = lists()
    expected = [edit for edit in first if edit not in reverted]
    composed = compose(first, reverted, ())
    kept = kept_swaps()
    assert grouped(composed, kept) == grouped(expected, kept)
    assert [group_of(edit, kept) for edit in composed] == sorted(group_of(edit, kept) for edit in composed)


def test_composed_list_is_the_hand_derived_list_in_its_order():
    """The list holds, in this order, the kept swaps, the cells that only the closure
    changed and the kept removals, and it equals the list derived by hand. The
    specification gives no order within a group, so each group is compared as a set.

    Seen to fail with the closure-only cells put before the kept swaps."""
    first, reverted, expected = lists()
    composed = compose(first, reverted, read_closure())
    kept = kept_swaps()
    order = [group_of(edit, kept) for edit in composed]
    print(f"groups in order: {order}")
    assert order == sorted(order)
    assert grouped(composed, kept) == grouped(expected, kept)


def test_every_edit_runs_from_the_start_and_names_one_instance(case):
    """One list from the start: every edit's from-master is the start master of its
    instance, and an instance appears in at most one edit.

    Seen to fail with the composed edit of each listed cell that the closure changed
    run from the first list's to-master."""
    first, reverted, _ = lists()
    composed = compose(first, reverted, read_closure())
    start = masters(case["tables"]["start"])
    instances = [edit.inst for edit in composed]
    assert len(instances) == len(set(instances))
    for edit in composed:
        assert edit.from_master == start[edit.inst], fields(edit)
        assert edit.kind in KINDS
        assert (edit.to_master == "-") == (edit.kind == "remove"), fields(edit)


def test_round_with_nothing_reverted_or_closed_keeps_its_list():
    """With no revert and no closure, every swap and every removal of the first list
    is kept as it is.

    Seen to fail with every removal dropped."""
    first, _, _ = lists()
    composed = compose(first, (), ())
    kept = {edit.inst for edit in first if edit.kind != "remove"}
    assert grouped(composed, kept) == grouped(first, kept)
    assert [group_of(edit, kept) for edit in composed] == sorted(group_of(edit, kept) for edit in composed)


# The written list and the pass's match

def test_written_list_header_and_format(case, tmp_path):
    """delivered_changes.txt begins with the format line and the start's SHA-256,
    and every edit is four tab-separated fields, removals after every swap.

    Seen to fail with the list written with another SHA-256 in its header."""
    work = tmp_path / "work"
    deliver(case, work)
    path = work / "delivered_changes.txt"
    lines = require(path).read_text().splitlines()
    print("\n".join(lines[:4]))
    header = [index for index, line in enumerate(lines) if line.startswith("#")]
    edits = [line for line in lines if line and not line.startswith("#")]
    assert lines[0] == FORMAT_LINE
    digest = sha256(load_config(case).database)
    assert any(line.split()[:3] == ["#", "start", digest] for line in lines[:len(header)])
    assert header == list(range(len(header))), "a header or comment line after an edit"

    # edit lines
    kinds = []
    for line in edits:
        parts = line.split("\t")
        assert len(parts) == 4 and parts[0] in KINDS, repr(line)
        assert (parts[3] == "-") == (parts[0] == "remove"), repr(line)
        kinds.append(parts[0])
    assert kinds == sorted(kinds, key=lambda kind: kind == "remove")
    assert read_changes(path, expected_sha256=digest).edits


def test_written_list_is_the_composed_list(case, tmp_path):
    """The pass writes the kept swaps, the closure-only cells and the kept removals,
    in that order, as the hand-derived list has them.

    Seen to fail with compose given no closure, and with the closure-only cells put first."""
    work = tmp_path / "work"
    deliver(case, work)
    _, _, expected = lists()
    written = read_changes(work / "delivered_changes.txt").edits
    kept = kept_swaps()
    order = [group_of(edit, kept) for edit in written]
    assert order == sorted(order)
    assert grouped(written, kept) == grouped(expected, kept)


def test_record_names_the_list_and_counts(case, tmp_path):
    """The record for pass.json names the list and gives its edits by kind and the
    number of instances matched, fill aside. The specification names no key but
    path, so the counts are looked for anywhere in the record.

    Seen to fail with the record's path changed to changes.txt."""
    work = tmp_path / "work"
    record = deliver(case, work)
    text = json.dumps(record)
    print(text)

    # a relative path lies in the work folder
    path = Path(record["path"])
    assert (path if path.is_absolute() else work / path).resolve() == (work / "delivered_changes.txt").resolve()

    def values(item):
        if isinstance(item, dict):
            yield item
            for value in item.values():
                yield from values(value)
        elif isinstance(item, (list, tuple)):
            for value in item:
                yield from values(value)
        else:
            yield item

    # 5 vt, 3 size, 1 removal, and 14 instances: 13 cells and 2 taps less hold1
    found = list(values(record))
    assert any(isinstance(item, dict) and all(item.get(kind) == count for kind, count in
                                              (("vt", 5), ("size", 3), ("remove", 1))) for item in found)
    assert 14 in [item for item in found if isinstance(item, int) and not isinstance(item, bool)]


def test_matching_delivered_database_passes_with_other_fill(case, tmp_path, monkeypatch):
    """A delivered database that has the list's masters and removals passes the match,
    although its fill and decap cells differ from the start's in number, flavor and
    name.

    Seen to fail with compose given no reverts, which leaves the closure's step on
    u_c from a master that the cell did not have, and with fill and decap read as
    class CORE."""
    assert masters(case["tables"]["delivered"], fill=True) != masters(case["tables"]["start"], fill=True)
    work = tmp_path / "work"
    assert pass_exit_code(case, monkeypatch, work) == 0
    assert (work / "delivered_changes.txt").is_file()


@pytest.mark.parametrize("name", VARIANTS)
def test_difference_from_the_delivered_database_stops_the_pass(case, tmp_path, monkeypatch, name):
    """A delivered master or removed instance that the list does not give stops the
    pass with exit code 3. Only fill and decap (CORE SPACER) are left out of the
    match, so a missing tap cell and an instance that the start lacks are differences.

    Seen to fail, on every variant, with the match's two instance tables merged
    before they are compared."""
    print(f"{name}: {VARIANTS[name]} differs")
    assert pass_exit_code(case, monkeypatch, tmp_path / "work", delivered=name) == 3


@pytest.mark.parametrize("name", BAD_CLOSURES)
def test_closure_change_from_another_master_stops_the_pass(case, tmp_path, monkeypatch, name):
    """A closure change whose from-master is not the master that the cell had on the
    routed database stops the pass with exit code 3, although the cell's last master
    is the delivered one. A removed buffer has no master there, since the closure
    never changes one.

    Seen to fail with each closure change's from-master corrected and a change on a
    removed buffer dropped before compose, and, on the unedited cell, with the
    start's masters taken as the list's from-masters when the list is applied."""
    assert pass_exit_code(case, monkeypatch, tmp_path / "work", closure=bad_closure(name)) == 3


# Comparison of two databases' masters

def test_compare_masters_matches_a_rebuild_with_other_fill(case):
    """A rebuilt database with the delivered masters and removals and other fill
    matches with exit code 0, and each side's summary counts its instances, its
    fill and decap, and the start's instances removed and given another master.

    Seen to fail with fill and decap read as class CORE."""
    databases = case["databases"]
    result = compare_masters(databases["delivered"], databases["rebuilt"], "--start", databases["start"])
    assert result.returncode == 0
    summaries = [tuple(map(int, found)) for found in SUMMARY.findall(result.stdout)]

    # 14 instances, 4 fill and decap, hold1 removed, 5 vt and 3 size edits
    assert summaries == [(14, 4, 1, 8), (14, 4, 1, 8)]


@pytest.mark.parametrize("name", VARIANTS)
def test_compare_masters_names_each_difference(case, name):
    """A master that differs, an instance that one side lacks, a removal that one side
    did not make, and a difference on a tap cell, which is not fill, each give exit
    code 1 and are named.

    Seen to fail with every instance that one side lacks copied to the other before
    the comparison, which ignores a removal, and on closure_dropped with the second
    side's masters taken from the first."""
    databases = case["databases"]
    result = compare_masters(databases["delivered"], databases[name], "--start", databases["start"])
    assert result.returncode == 1
    assert VARIANTS[name] in result.stdout + result.stderr


@pytest.mark.parametrize("broken", ["first", "second", "start"])
def test_compare_masters_unreadable_database(case, tmp_path, broken):
    """A database that is missing or cannot be read gives exit code 2.

    Seen to fail with a missing or unreadable database read as an empty table."""
    databases = case["databases"]
    garbage = tmp_path / "garbage.odb"
    garbage.write_text("not a database\n")
    missing = tmp_path / "missing.odb"
    arguments = {"first": databases["delivered"], "second": databases["rebuilt"], "start": databases["start"]}
    for which in ("first", "second", "start"):
        if which == broken:
            arguments[which] = garbage if which == "second" else missing
    result = compare_masters(arguments["first"], arguments["second"], "--start", arguments["start"])
    assert result.returncode == 2
