# Macro class from LEF and Liberty

import os
import subprocess

import pytest

from conftest import CASES, engine_config, openroad_binary, require, run_pwrec, tree

CASE = CASES / "macro"
GOOD_LEFS = ["macro.lef"]
GOOD_CELLS = {"u_ram": "sram1rw_16x4", "u_bias": "bias_gen", "u_pad": "pad_io", "u_tall": "tall_buf",
              "u_dsp": "dsp_tile", "u_buf": "fakeram_buf_x4"}
GOOD_MACROS = ["bias_gen", "dsp_tile", "pad_io", "sram1rw_16x4", "tall_buf"]


def case_library():
    from pwrec.library import CellLibrary

    corners = {role: [str(require(CASE / f"std_{token}_case.lib"))]
               for role, token in (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))}
    return CellLibrary.load(corners, [str(require(CASE / "blocks.lib"))], [], workers=1)


def build_case(folder, lefs, cells):
    """Copy the case into folder and link a netlist of cells (instance to master), unconnected."""
    import shutil

    shutil.copytree(require(CASE), folder)
    lines = ["module macro_case ();"] + [f"  {master} {inst} ();" for inst, master in cells.items()]
    netlist = folder / "case.v"
    netlist.write_text("\n".join(lines + ["endmodule", ""]))
    environment = dict(os.environ, PWREC_LEFS=" ".join(str(folder / lef) for lef in lefs),
                       PWREC_NETLIST=str(netlist), PWREC_DATABASE=str(folder / "case.odb"))
    completed = subprocess.run([openroad_binary(), "-no_init", "-no_splash", "-exit", str(folder / "database.tcl")],
                               env=environment, capture_output=True, text=True, timeout=60)
    assert completed.returncode == 0, completed.stdout + completed.stderr
    netlist.unlink()
    print(f"macro class test: linked {', '.join(sorted(set(cells.values())))} from {', '.join(lefs)}")
    return folder


def check_case(folder, monkeypatch):
    """pwrec check on the case through the API, with the unrouted case database counted as routed."""
    from pwrec import config as config_module
    from pwrec import run

    read = run._database_facts

    def facts(config, database=None):
        found = read(config, database)
        found["signal_nets"] = found["routed_nets"] = 1
        return found

    monkeypatch.setattr(run, "_database_facts", facts)
    return run.check(config_module.load(folder / "case.toml"))


def refused(folder, extra_lef, cells):
    build_case(folder, GOOD_LEFS + [extra_lef], {**GOOD_CELLS, **cells})
    before = tree(folder)
    completed = run_pwrec(["check", "case.toml"], cwd=folder)
    print(f"macro class test: check exit {completed.returncode}: {completed.stderr.strip()}")
    assert completed.returncode == 2, completed.stdout + completed.stderr
    assert completed.stderr.startswith("pwrec check: ")
    assert "case.odb" in completed.stderr
    assert tree(folder) == before
    assert not (folder / "work").exists()
    return completed.stderr


def session(library, scenarios=("func_slow", "func_fast")):
    from pwrec.design import Design
    from pwrec.engine import EngineSettings, Session

    design = Design.load(require(CASE / "export"), list(scenarios))
    return Session(design, library, None, EngineSettings.from_config(engine_config()), log=lambda message: None)


def test_database_check_exports_lef_class_site_and_height(tmp_path):
    from pwrec import config as config_module
    from pwrec import run

    folder = build_case(tmp_path / "case", GOOD_LEFS, GOOD_CELLS)
    facts = run._database_facts(config_module.load(folder / "case.toml"))
    lef = facts["lef_masters"]
    assert lef["sram1rw_16x4"] == {"class": "BLOCK", "site": "", "site_class": "", "height": 8.1}
    assert lef["pad_io"]["class"] == "PAD_INOUT"
    assert lef["fakeram_buf_x2"] == {"class": "CORE", "site": "rowsite", "site_class": "CORE", "height": 0.27}
    assert lef["tall_buf"]["height"] == 2.7 and lef["tall_buf"]["site"] == ""
    assert facts["row_heights"] == [0.27]


def test_memory_generator_block_is_a_macro(tmp_path, monkeypatch):
    library = case_library()
    sram = library.cell("sram1rw_16x4")
    assert sram.is_macro and sram.macro_statement == "a memory group"
    assert sram.family is None and library.candidates("sram1rw_16x4") == []

    # Liberty and LEF both call it a macro, so the check passes it and the engine leaves it alone
    facts = check_case(build_case(tmp_path / "case", GOOD_LEFS, GOOD_CELLS), monkeypatch)
    assert "sram1rw_16x4" in facts["macros"]
    engine = session(library)
    assert engine.book.policy[engine.design.inst_index["u_ram"]] == "macro"


def test_fakeram_named_core_cell_is_a_standard_cell(tmp_path, monkeypatch):
    library = case_library()
    for master in ("fakeram_buf_x2", "fakeram_buf_x4"):
        cell = library.cell(master)
        assert not cell.is_macro and cell.macro_statement is None, f"{master} is taken for a macro"
        assert cell.logic == "combinational"
    assert library.candidates("fakeram_buf_x4") == ["fakeram_buf_x2", "fakeram_buf_x4"]

    facts = check_case(build_case(tmp_path / "case", GOOD_LEFS, GOOD_CELLS), monkeypatch)
    assert "fakeram_buf_x4" not in facts["macros"] and "fakeram_buf_x2" not in facts["macros"]
    engine = session(library)
    inst = engine.design.inst_index["u_buf"]
    assert inst not in engine.book.policy
    assert engine.candidates[inst] == ["fakeram_buf_x2", "fakeram_buf_x4"]


def test_lef_class_alone_makes_a_macro(tmp_path, monkeypatch):
    library = case_library()

    # no memory group: an analog block, a pad with a buffer's function, a logic block ten rows high
    for master in ("bias_gen", "pad_io", "tall_buf"):
        assert not library.cell(master).is_macro
    assert library.cell("dsp_tile").macro_statement == "is_macro_cell true"
    facts = check_case(build_case(tmp_path / "case", GOOD_LEFS, GOOD_CELLS), monkeypatch)
    assert facts["macros"] == GOOD_MACROS

    # the pad has a buffer's function and pins, so only its class keeps it out of the buffers' family
    assert "pad_io" in library.family_members("fakeram_buf_x4")
    library.mark_macros(facts["macros"])
    assert all(library.cell(master).is_macro and library.candidates(master) == [] for master in GOOD_MACROS)
    assert library.family_members("fakeram_buf_x4") == ["fakeram_buf_x2", "fakeram_buf_x4"]
    assert library.candidates("fakeram_buf_x4") == ["fakeram_buf_x2", "fakeram_buf_x4"]

    # the export writes PAD_INOUT as PAD INOUT
    engine = session(library)
    for inst in ("u_ram", "u_bias", "u_pad"):
        assert engine.book.policy[engine.design.inst_index[inst]] == "macro", inst

    # a pass hands the check's own parsed library to the engine, unmarked until then
    handed = facts["library"]
    assert sorted(handed.cells) == sorted(library.cells)
    assert not any(handed.cell(master).is_macro for master in ("bias_gen", "pad_io", "tall_buf"))
    handed.mark_macros(facts["macros"])
    assert all(handed.cell(master).is_macro and handed.candidates(master) == [] for master in GOOD_MACROS)
    assert handed.candidates("fakeram_buf_x4") == library.candidates("fakeram_buf_x4")


def test_memory_group_on_core_master_stops_check(tmp_path):
    message = refused(tmp_path / "case", "core_memory.lef", {"u_tag": "tagmem_x1"})
    assert "master tagmem_x1 has LEF class CORE" in message
    assert "blocks.lib has a memory group" in message


def test_block_on_a_row_site_with_standard_cell_liberty_stops_check(tmp_path):
    message = refused(tmp_path / "case", "block_site.lef", {"u_keep": "keep_buf"})
    assert "master keep_buf has LEF class BLOCK" in message
    assert "site rowsite (class CORE)" in message
    assert "blocks.lib is an ordinary combinational cell" in message


def test_block_one_row_high_with_standard_cell_liberty_stops_check(tmp_path):
    message = refused(tmp_path / "case", "block_row.lef", {"u_flat": "flat_buf"})
    assert "master flat_buf has LEF class BLOCK" in message
    assert "one row (0.27 um high)" in message
    assert "ordinary combinational cell" in message


def test_conflict_on_a_master_with_no_instance_stops_check(tmp_path):
    # a BLOCK that Liberty calls a buffer could be offered as a buffer's candidate
    message = refused(tmp_path / "case", "block_site.lef", {})
    assert "master keep_buf has LEF class BLOCK" in message


def test_block_with_no_liberty_view_stops_check(tmp_path):
    message = refused(tmp_path / "case", "no_view.lef", {"u_pll": "pll_core"})
    assert "macro pll_core has no Liberty cell at corner slow" in message


def test_macro_classes_as_the_database_and_the_export_spell_them():
    from pwrec.library import is_macro_class

    for name in ("BLOCK", "BLOCK_BLACKBOX", "BLOCK SOFT", "PAD", "PAD_INOUT", "PAD INPUT", "RING"):
        assert is_macro_class(name), name
    for name in ("CORE", "CORE_SPACER", "CORE TIEHIGH", "ENDCAP_PRE", "COVER"):
        assert not is_macro_class(name), name
