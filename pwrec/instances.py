# Instance masters of two databases

import os
import subprocess
import tempfile
from collections import Counter
from pathlib import Path

from pwrec.changes import ChangeListError

TCL_DIR = Path(__file__).resolve().parent / "tcl"

# Every routed replay places fill and decap (CORE SPACER) afresh, so they
# are counted by master and kept out of the match.
FILL_TYPE = "CORE_SPACER"


class InstanceError(RuntimeError):
    pass


def parse_table(text, source="table"):
    """{inst: (master, type)} from the rows of instances.tcl."""
    lines = text.splitlines()
    if not lines or lines[0] != "inst\tmaster\ttype":
        raise InstanceError(f"{source}: unexpected header {lines[:1]}")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields):
            raise InstanceError(f"{source}:{number}: cannot read {line!r}")
        if fields[0] in table:
            raise InstanceError(f"{source}:{number}: instance {fields[0]} repeated")
        table[fields[0]] = (fields[1], fields[2])
    if not table:
        raise InstanceError(f"{source}: no instances")
    return table


def read_instances(database, timeout=900):
    """{inst: (master, type)} of a database, read in a fresh OpenROAD process."""
    database = Path(database)
    if not database.is_file():
        raise InstanceError(f"database {database} not found")
    with tempfile.TemporaryDirectory(prefix="pwrec_instances_") as scratch:
        table = Path(scratch) / "instances.tsv"
        try:
            completed = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                                        str(TCL_DIR / "instances.tcl")],
                                       env={**os.environ, "PWREC_DATABASE": str(database.resolve()),
                                            "PWREC_TABLE": str(table)},
                                       stdin=subprocess.DEVNULL, capture_output=True, text=True,
                                       timeout=timeout, cwd=scratch)
        except FileNotFoundError:
            raise InstanceError("openroad is not on PATH") from None
        except subprocess.TimeoutExpired:
            raise InstanceError(f"{database}: reading the instances timed out") from None
        if completed.returncode != 0 or not table.is_file():
            tail = "\n".join((completed.stdout + completed.stderr).splitlines()[-10:])
            raise InstanceError(f"{database}: OpenROAD could not list the instances:\n{tail}")
        return parse_table(table.read_text(encoding="utf-8"), str(database))


def apply_edits(table, edits):
    """The table that a change list gives when it is replayed on the database of table."""
    result = dict(table)
    for edit in edits:
        if edit.inst not in result:
            raise ChangeListError(f"instance {edit.inst} is not in the start database")
        master, kind = result[edit.inst]
        if master != edit.from_master:
            raise ChangeListError(f"instance {edit.inst} has master {master}, not {edit.from_master}")
        if edit.is_removal:
            del result[edit.inst]
        else:
            result[edit.inst] = (edit.to_master, kind)
    return result


def fill(table):
    return Counter(master for master, kind in table.values() if kind == FILL_TYPE)


def differences(first, second, start=None):
    """Every difference of master or presence between two tables, fill aside, and a summary.

    Returns (lines, summary). With start given, the summary also counts the
    start's instances that each side has removed and the masters it changed.
    """
    cells = [{name: master for name, (master, kind) in table.items() if kind != FILL_TYPE}
             for table in (first, second)]
    lines = []
    for name in sorted(set(cells[0]) | set(cells[1])):
        one, two = cells[0].get(name), cells[1].get(name)
        if one == two:
            continue
        if one is None:
            lines.append(f"{name}: missing from the first, {two} in the second")
        elif two is None:
            lines.append(f"{name}: {one} in the first, missing from the second")
        else:
            lines.append(f"{name}: {one} in the first, {two} in the second")
    summary = {"instances": [len(cells[0]), len(cells[1])], "differ": len(lines),
               "fill": [sum(fill(table).values()) for table in (first, second)],
               "fill_masters_differ": sorted(master for master in set(fill(first)) | set(fill(second))
                                             if fill(first)[master] != fill(second)[master])}
    if start is not None:
        base = {name: master for name, (master, kind) in start.items() if kind != FILL_TYPE}
        summary["removed"] = [len(set(base) - set(side)) for side in cells]
        summary["changed"] = [sum(1 for name, master in side.items() if name in base and base[name] != master)
                              for side in cells]
        summary["added"] = [len(set(side) - set(base)) for side in cells]
    return lines, summary
