# Reason record

from __future__ import annotations

import os
from dataclasses import dataclass
from pathlib import Path

COLUMNS = ("inst", "master", "final", "refused", "reason", "check", "endpoint", "mode",
           "corner", "slack")
POLICY_REASONS = ("dont_touch", "clock", "port", "macro", "fixed", "dont_use", "no_candidate")
REASONS = ("timing", "guard", "reverted", "price") + POLICY_REASONS


@dataclass
class ReasonRow:
    inst: str
    master: str
    final: str
    refused: str
    reason: str
    check: str = "-"
    endpoint: str = "-"
    mode: str = "-"
    corner: str = "-"
    slack: str = "-"

    def line(self):
        return "\t".join(str(getattr(self, column)) for column in COLUMNS)


def move_label(from_master, to_master):
    """Refused-move text: vt:FLAVOR when only the flavor differs, size:MASTER otherwise, remove."""
    if to_master is None or to_master == "-":
        return "remove"
    base_from, _, _ = from_master.rpartition("_")
    base_to, _, flavor = to_master.rpartition("_")
    if base_from == base_to:
        return f"vt:{flavor}"
    return f"size:{to_master}"


class ReasonBook:
    """What stopped each considered cell, collected while the engine runs."""

    def __init__(self):
        self.policy = {}        # inst -> reason
        self.subjects = {}      # inst -> net or object behind a policy reason
        self.refusals = {}      # inst -> {to master: (reason, check, endpoint, mode, corner, slack)}
        self.removal = {}       # inst -> same tuple for a refused removal

    def block(self, inst, reason, subject="-"):
        """Record a policy reason; subject names the net or object behind it, if any."""
        if reason not in POLICY_REASONS:
            raise ValueError(f"unknown policy reason {reason}")
        self.policy[inst] = reason
        self.subjects[inst] = subject

    def refuse(self, inst, to_master, refusal):
        record = refusal.fields()
        if to_master is None or to_master == "-":
            self.removal[inst] = record
        else:
            self.refusals.setdefault(inst, {})[to_master] = record

    def price(self, inst, to_master):
        record = ("price", "-", "-", "-", "-", "-")
        if to_master is None or to_master == "-":
            self.removal[inst] = record
        else:
            self.refusals.setdefault(inst, {})[to_master] = record

    def reverted(self, inst, to_master, refusal=None):
        if refusal is None:
            record = ("reverted", "-", "-", "-", "-", "-")
        else:
            record = ("reverted",) + refusal.fields()[1:]
        if to_master is None or to_master == "-":
            self.removal[inst] = record
        else:
            self.refusals.setdefault(inst, {})[to_master] = record

    def rows(self, names, start_masters, final_masters, removed, candidates, leakage):
        """One ReasonRow per considered cell that is left short of its lowest-leakage candidate.

        candidates maps an instance to its candidate masters, and leakage maps a
        master to its leakage. A cell whose final master is its lowest-leakage
        candidate is left out unless a removal of it was refused.
        """
        rows = []
        considered = set(self.policy) | set(candidates) | set(self.removal)
        for inst in sorted(considered, key=lambda i: names[i]):
            if inst in removed:
                continue
            start, final = start_masters[inst], final_masters[inst]
            if inst in self.policy:
                rows.append(ReasonRow(names[inst], start, final, "-", self.policy[inst],
                                      endpoint=self.subjects.get(inst, "-")))
                continue
            options = candidates.get(inst, [])
            lower = [m for m in options if leakage(m) < leakage(final) - 1e-9]
            if lower:
                refused = self.refusals.get(inst, {})
                tried = [m for m in lower if m in refused]
                if tried:
                    # the smallest step past the final master is the one worth naming
                    target = max(tried, key=leakage)
                    rows.append(ReasonRow(names[inst], start, final, move_label(final, target),
                                          *refused[target]))
                else:
                    target = max(lower, key=leakage)
                    rows.append(ReasonRow(names[inst], start, final, move_label(final, target),
                                          "price"))
                continue
            if inst in self.removal:
                rows.append(ReasonRow(names[inst], start, final, "remove", *self.removal[inst]))
        return rows


def write_reasons(path, rows):
    path = Path(path)
    temporary = path.with_name(path.name + ".tmp")
    with open(temporary, "w", encoding="utf-8") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write(row.line() + "\n")
    os.replace(temporary, path)
    return path
