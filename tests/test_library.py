# ASAP7 cell library

import fnmatch

import pytest

from conftest import DONT_USE, SRAM

FLAVORS = ("R", "L", "SL")
SAMPLES = ["INVx2_ASAP7_75t_SL", "INVx4_ASAP7_75t_L", "BUFx4_ASAP7_75t_SL", "BUFx2_ASAP7_75t_L",
           "NAND2x2_ASAP7_75t_SL", "NOR2x1_ASAP7_75t_L", "DFFHQNx2_ASAP7_75t_SL", "AND2x4_ASAP7_75t_R"]


def stem(master):
    return master.rsplit("_", 1)[0]


def test_family_groups_sizes_and_flavors(asap7_library):
    lib = asap7_library
    members = lib.family_members("NAND2x1_ASAP7_75t_R")
    assert {"NAND2x1_ASAP7_75t_R", "NAND2x2_ASAP7_75t_R", "NAND2x1_ASAP7_75t_L",
            "NAND2x2_ASAP7_75t_SL"} <= set(members)
    assert {lib.cell(master).flavor for master in members} == set(FLAVORS)
    assert len({lib.cell(master).size for master in members}) >= 2
    for master in members:
        assert lib.cell(master).family == lib.cell("NAND2x1_ASAP7_75t_R").family
        assert sorted(lib.cell(master).inputs) == ["A", "B"]
    assert not any(master.startswith(("NOR2", "AND2", "INV")) for master in members)
    assert lib.cell("NOR2x1_ASAP7_75t_R").family != lib.cell("NAND2x1_ASAP7_75t_R").family


def test_candidates_never_wider_and_never_dont_use(asap7_library):
    lib = asap7_library
    for master in SAMPLES:
        start = lib.cell(master)
        candidates = lib.candidates(master)
        assert candidates, f"{master} has no candidate"
        assert any(lib.cell(other).flavor != start.flavor for other in candidates)
        for other in candidates:
            cell = lib.cell(other)
            assert cell.family == start.family
            assert cell.width <= start.width + 1e-9, f"{other} is wider than {master}"
            assert not cell.dont_use
            assert not any(fnmatch.fnmatchcase(other, pattern) for pattern in DONT_USE)


def test_dont_use_cell_is_never_a_candidate(asap7_library):
    lib = asap7_library
    assert lib.cell("INVxp67_ASAP7_75t_R").dont_use
    for master in lib.family_members("INVx2_ASAP7_75t_R"):
        assert "INVxp67_ASAP7_75t_R" not in lib.candidates(master)


def test_vt_swap_keeps_width(asap7_library):
    lib = asap7_library
    for master in SAMPLES:
        widths = {lib.cell(f"{stem(master)}_{flavor}").width for flavor in FLAVORS}
        assert len(widths) == 1, f"{stem(master)} changes width with Vt"
        for other in lib.candidates(master):
            if stem(other) == stem(master):
                assert lib.cell(other).width == lib.cell(master).width


@pytest.mark.parametrize("base", ["INVx2_ASAP7_75t", "NAND2x1_ASAP7_75t", "DFFHQNx1_ASAP7_75t"])
def test_leakage_order_by_flavor(asap7_library, base):
    lib = asap7_library
    slvt, lvt, rvt = (lib.leakage(f"{base}_{flavor}", "typical") for flavor in ("SL", "L", "R"))
    assert slvt > lvt > rvt > 0.0

    # each Vt step is worth several times, about tenfold in ASAP7
    assert slvt / lvt > 5.0 and lvt / rvt > 5.0


def test_sram_is_a_macro(asap7_library):
    lib = asap7_library
    sram = lib.cell(SRAM)
    assert sram.is_macro
    assert sram.family is None
    assert lib.leakage(SRAM, "typical") == pytest.approx(128.9e6, rel=1e-6)
    for role in ("slow", "fast"):
        assert lib.leakage(SRAM, role) == pytest.approx(128.9e6, rel=1e-6)
    assert lib.candidates(SRAM) == []
    assert all(SRAM not in members for members in lib.families.values())


def test_unknown_master_is_an_error(asap7_library):
    from pwrec.library import LibraryError
    with pytest.raises(LibraryError):
        asap7_library.cell("NAND2x1_ASAP7_75t_XL")
