# Change list format

import hashlib

import pytest

from conftest import CASES

from pwrec.changes import ChangeList, ChangeListError, Edit, read_changes, sha256_file, write_changes

FOLDER = CASES / "changes"
START = "e029eaeb127cfb80d75fb98ded75ee5ead1c63489fcb6b6df270dcda1d4b3480"


def test_round_trip(tmp_path):
    edits = [Edit("vt", "u_stage/_1234_", "NAND2x1_ASAP7_75t_SL", "NAND2x1_ASAP7_75t_R"),
             Edit("size", "_5678_", "BUFx4_ASAP7_75t_L", "BUFx2_ASAP7_75t_R"),
             Edit("remove", "hold42", "BUFx2_ASAP7_75t_SL", "-")]
    path = write_changes(tmp_path / "changes.txt", ChangeList(START, "6_final.odb", "imgpipe", edits))
    lines = path.read_text().splitlines()

    # header first, with the format and the start SHA-256
    assert lines[0] == "# pwrec changes 1"
    assert lines[1].split()[:3] == ["#", "start", START]
    assert [line.split("\t") for line in lines if not line.startswith("#")] == [
        ["vt", "u_stage/_1234_", "NAND2x1_ASAP7_75t_SL", "NAND2x1_ASAP7_75t_R"],
        ["size", "_5678_", "BUFx4_ASAP7_75t_L", "BUFx2_ASAP7_75t_R"],
        ["remove", "hold42", "BUFx2_ASAP7_75t_SL", "-"]]

    changes = read_changes(path, expected_sha256=START)
    assert changes.start_sha256 == START
    assert changes.edits == edits
    assert changes.design == "imgpipe"


def test_case_file_reads():
    changes = read_changes(FOLDER / "good.txt", expected_sha256=START)
    assert [edit.kind for edit in changes.edits] == ["vt", "size", "remove"]
    assert [edit.inst for edit in changes.removals()] == ["hold42"]


def test_empty_change_list_is_valid():
    changes = read_changes(FOLDER / "empty.txt", expected_sha256=START)
    assert changes.edits == []


def test_sha256_of_start_database(tmp_path):
    database = tmp_path / "start.odb"
    database.write_bytes(b"routed database stand-in\n" * 1000)
    assert sha256_file(database) == hashlib.sha256(database.read_bytes()).hexdigest()


def test_wrong_start_sha256_is_refused():
    other = hashlib.sha256(b"another database").hexdigest()
    with pytest.raises(ChangeListError) as error:
        read_changes(FOLDER / "good.txt", expected_sha256=other)
    assert "good.txt:2:" in str(error.value)
    assert error.value.line == 2


@pytest.mark.parametrize("name, line", [
    ("bad_header.txt", 1),
    ("three_fields.txt", 4),
    ("unknown_kind.txt", 5),
    ("repeated_instance.txt", 6),
    ("removal_first.txt", 5),
    ("edit_before_start.txt", 2),
])
def test_bad_change_list_is_refused(name, line):
    with pytest.raises(ChangeListError) as error:
        read_changes(FOLDER / name, expected_sha256=START)
    assert f"{name}:{line}:" in str(error.value)
    assert error.value.line == line


def test_bad_edit_is_never_written(tmp_path):
    edits = [Edit("remove", "hold42", "BUFx2_ASAP7_75t_SL", "-"),
             Edit("vt", "u_stage/_1234_", "NAND2x1_ASAP7_75t_SL", "NAND2x1_ASAP7_75t_R")]
    with pytest.raises(ChangeListError):
        write_changes(tmp_path / "changes.txt", ChangeList(START, "6_final.odb", "imgpipe", edits))
    assert list(tmp_path.iterdir()) == []


def test_edit_that_is_not_an_edit_names_its_line(tmp_path):
    edits = [Edit("vt", "u_a", "NAND2x1_ASAP7_75t_SL", "NAND2x1_ASAP7_75t_R"),
             Edit("vt", "u_b", "NAND2x1_ASAP7_75t_SL", "NAND2x1_ASAP7_75t_R"),
             ("vt", "u_c", "NAND2x1_ASAP7_75t_SL", "NAND2x1_ASAP7_75t_R")]
    with pytest.raises(ChangeListError) as error:
        write_changes(tmp_path / "changes.txt", ChangeList(START, "6_final.odb", "imgpipe", edits))

    # a header of three lines puts the third edit on line 6
    assert error.value.line == 6
    assert "edit 3 is not an Edit" in str(error.value)
