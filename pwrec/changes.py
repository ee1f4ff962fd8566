# Change list reading and writing

from __future__ import annotations

import hashlib
import os
import re
from dataclasses import dataclass, field
from pathlib import Path

FORMAT_LINE = "# pwrec changes 1"
KINDS = ("vt", "size", "remove")
NO_MASTER = "-"

_SHA256 = re.compile(r"[0-9a-f]{64}")


class ChangeListError(ValueError):
    def __init__(self, message, path=None, line=None):
        self.path = None if path is None else str(path)
        self.line = line
        self.reason = message
        where = ""
        if self.path is not None and line is not None:
            where = f"{self.path}:{line}: "
        elif self.path is not None:
            where = f"{self.path}: "
        elif line is not None:
            where = f"line {line}: "
        super().__init__(where + message)


@dataclass(frozen=True)
class Edit:
    kind: str
    inst: str
    from_master: str
    to_master: str = NO_MASTER

    def __post_init__(self):
        if self.to_master is None:
            object.__setattr__(self, "to_master", NO_MASTER)

    @property
    def is_removal(self):
        return self.kind == "remove"

    def line(self):
        return "\t".join((self.kind, self.inst, self.from_master, self.to_master))


@dataclass
class ChangeList:
    start_sha256: str
    start_path: str
    design: str = ""
    edits: list = field(default_factory=list)

    def instances(self):
        return [edit.inst for edit in self.edits]

    def swaps(self):
        return [edit for edit in self.edits if not edit.is_removal]

    def removals(self):
        return [edit for edit in self.edits if edit.is_removal]


def sha256_file(path, chunk_size=1 << 20):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while True:
            block = stream.read(chunk_size)
            if not block:
                break
            digest.update(block)
    return digest.hexdigest()


def _flavor_split(master):
    base, _, flavor = master.rpartition("_")
    return base, flavor


def _check_edit(edit, state, path, line):
    # check one edit against the text rules
    def fail(message):
        raise ChangeListError(message, path, line)

    if edit.kind not in KINDS:
        fail(f"unknown edit kind '{edit.kind}', expected one of {', '.join(KINDS)}")
    for name, value in (("instance", edit.inst), ("from-master", edit.from_master),
                        ("to-master", edit.to_master)):
        if not value or any(character.isspace() for character in value):
            fail(f"empty or blank {name} field")
    if edit.inst == NO_MASTER or edit.from_master == NO_MASTER:
        fail("instance and from-master must be given")

    if edit.kind == "remove":
        if edit.to_master != NO_MASTER:
            fail(f"remove of {edit.inst} must have '-' as its new master, not {edit.to_master}")
        state["removals"] = True
    else:
        if edit.to_master == NO_MASTER:
            fail(f"{edit.kind} of {edit.inst} has no new master")
        if edit.to_master == edit.from_master:
            fail(f"{edit.kind} of {edit.inst} keeps master {edit.from_master}")
        if state["removals"]:
            fail(f"{edit.kind} of {edit.inst} comes after a removal, every removal must follow every swap")
        from_base, from_flavor = _flavor_split(edit.from_master)
        to_base, to_flavor = _flavor_split(edit.to_master)
        if edit.kind == "vt" and (from_base != to_base or from_flavor == to_flavor):
            fail(f"vt edit of {edit.inst} changes more than the flavor "
                 f"({edit.from_master} to {edit.to_master})")
        if edit.kind == "size" and from_base == to_base:
            fail(f"size edit of {edit.inst} changes only the flavor, write it as vt")

    if edit.inst in state["seen"]:
        fail(f"instance {edit.inst} already edited on line {state['seen'][edit.inst]}")
    state["seen"][edit.inst] = line


def _check_header(start_sha256, start_path, path, line):
    if not _SHA256.fullmatch(start_sha256 or ""):
        raise ChangeListError(f"start SHA-256 '{start_sha256}' is not 64 lower-case hex digits",
                              path, line)
    if not start_path:
        raise ChangeListError("start line names no database", path, line)


def validate(changelist, expected_sha256=None, path=None):
    """Check an in-memory change list against the text rules.

    Line numbers in errors are those that write_changes would give.
    """
    _check_header(changelist.start_sha256, changelist.start_path, path, 2)
    if expected_sha256 is not None and changelist.start_sha256 != expected_sha256:
        raise ChangeListError(f"start SHA-256 {changelist.start_sha256} does not match "
                              f"the database ({expected_sha256})", path, 2)
    if changelist.design and any(c.isspace() for c in changelist.design):
        raise ChangeListError(f"design name '{changelist.design}' contains blanks", path, 3)

    first_edit_line = 4 if changelist.design else 3
    state = {"seen": {}, "removals": False}
    for index, edit in enumerate(changelist.edits):
        if not isinstance(edit, Edit):
            raise ChangeListError(f"edit {index + 1} is not an Edit", path, first_edit_line + index)
        _check_edit(edit, state, path, first_edit_line + index)
    return changelist


def read_changes(path, expected_sha256=None):
    path = Path(path)
    try:
        text = path.read_text(encoding="utf-8")
    except FileNotFoundError:
        raise ChangeListError("change list not found", path) from None
    except UnicodeDecodeError as error:
        raise ChangeListError(f"not UTF-8 text ({error.reason})", path) from None

    start_sha256 = start_path = None
    start_line = None
    design = ""
    edits = []
    state = {"seen": {}, "removals": False}
    in_header = True
    seen_format = False

    for number, raw in enumerate(text.splitlines(), start=1):
        line = raw.rstrip("\r\n")
        if not line.strip():
            continue

        # header and comments
        if line.startswith("#"):
            if not seen_format:
                if line.strip() != FORMAT_LINE:
                    raise ChangeListError(f"first line must be '{FORMAT_LINE}'", path, number)
                seen_format = True
                continue
            if in_header:
                words = line[1:].split(None, 2)
                if words and words[0] == "start":
                    if start_sha256 is not None:
                        raise ChangeListError("second start line", path, number)
                    if len(words) < 3:
                        raise ChangeListError("start line needs a SHA-256 and a database path",
                                              path, number)
                    start_sha256, start_path, start_line = words[1], words[2].strip(), number
                    _check_header(start_sha256, start_path, path, number)
                elif words and words[0] == "design":
                    if len(words) != 2:
                        raise ChangeListError("design line needs exactly one name", path, number)
                    design = words[1]
            continue
        if not seen_format:
            raise ChangeListError(f"first line must be '{FORMAT_LINE}'", path, number)
        if start_sha256 is None:
            raise ChangeListError("edit before the start line, the header must come first",
                                  path, number)
        in_header = False

        # edit line
        fields = line.split("\t") if "\t" in line else line.split()
        fields = [value.strip() for value in fields]
        if len(fields) != 4:
            raise ChangeListError(f"expected 4 tab-separated fields, found {len(fields)}",
                                  path, number)
        edit = Edit(*fields)
        _check_edit(edit, state, path, number)
        edits.append(edit)

    if not seen_format:
        raise ChangeListError(f"empty file, first line must be '{FORMAT_LINE}'", path, 1)
    if start_sha256 is None:
        raise ChangeListError("header has no start line", path)
    if expected_sha256 is not None and start_sha256 != expected_sha256:
        raise ChangeListError(f"start SHA-256 {start_sha256} does not match the database "
                              f"({expected_sha256})", path, start_line)
    return ChangeList(start_sha256, start_path, design, edits)


def write_changes(path, changelist):
    validate(changelist, path=path)
    lines = [FORMAT_LINE, f"# start {changelist.start_sha256} {changelist.start_path}"]
    if changelist.design:
        lines.append(f"# design {changelist.design}")
    lines.extend(edit.line() for edit in changelist.edits)

    # write beside the target and rename, so a reader never sees half a list
    path = Path(path)
    temporary = path.with_name(path.name + ".tmp")
    temporary.write_text("\n".join(lines) + "\n", encoding="utf-8")
    os.replace(temporary, path)
    return path


def _swap(inst, start, final):
    """The one edit from a start master to a final master, or None when they are the same."""
    if start == final:
        return None
    kind = "vt" if _flavor_split(start)[0] == _flavor_split(final)[0] else "size"
    return Edit(kind, inst, start, final)


def compose(edits, reverted=(), closure=()):
    """One edit list from the start: edits, less the reverted ones, with in-place Vt changes on top.

    edits is a list from the start, reverted the edits of it that a back-out
    took out before the route, and closure the Vt changes made in place
    after it, in order, each from the master that the cell then had. A
    change on an edited cell becomes one edit from its start master to the
    final one, and a change on an unedited cell one edit from its start
    master. A cell that ends on its start master carries no edit. Swaps keep
    the order of edits, then come the cells that only the closure changed,
    then the removals.
    """
    by_inst = {edit.inst: edit for edit in edits}
    dropped = set()
    for edit in reverted:
        if by_inst.get(edit.inst) != edit:
            raise ChangeListError(f"reverted edit '{edit.line()}' is not in the list")
        dropped.add(edit.inst)

    start = {}
    final = {}
    order = []
    removals = []
    for edit in edits:
        if edit.inst in dropped:
            start[edit.inst] = edit.from_master
        elif edit.is_removal:
            removals.append(edit)
        else:
            start[edit.inst] = edit.from_master
            final[edit.inst] = edit.to_master
            order.append(edit.inst)

    removed = {edit.inst for edit in removals}
    for number, change in enumerate(closure, start=1):
        where = f"closure change {number} ({change.line()})"
        if change.kind != "vt":
            raise ChangeListError(f"{where}: an in-place change must be a vt edit")
        if change.inst in removed:
            raise ChangeListError(f"{where}: {change.inst} is a removed buffer")
        master = final.get(change.inst, start.get(change.inst))
        if master is None:
            start[change.inst] = master = change.from_master
        if change.from_master != master:
            raise ChangeListError(f"{where}: {change.inst} has master {master} there")
        final[change.inst] = change.to_master
        if change.inst not in order:
            order.append(change.inst)

    swaps = [_swap(inst, start[inst], final[inst]) for inst in order]
    return [edit for edit in swaps if edit is not None] + removals
