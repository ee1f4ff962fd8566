# Per-endpoint slack ledger

from __future__ import annotations

from collections import defaultdict
from dataclasses import dataclass


@dataclass(frozen=True)
class Refusal:
    """Why a move was refused: the check, the endpoint or net, and the slack it would leave."""

    reason: str          # timing, guard
    check: str           # setup, hold, slew, cap, fanout
    endpoint: str
    mode: str
    corner: str
    slack: float

    def fields(self):
        slack = "-" if self.slack is None else f"{self.slack:.2f}"
        return (self.reason, self.check, self.endpoint or "-", self.mode or "-",
                self.corner or "-", slack)


class Ledger:
    """Slack accounts of every endpoint and scenario, charged by each accepted move.

    An endpoint's floor is the guard band of its corner, or its own starting
    slack where that was already below the guard band. A move is refused if it
    takes any endpoint below its floor and lower than the endpoint stands now,
    so a move that only improves a failing endpoint is still taken. Moves are
    timed against the state that every earlier accepted move left, so two
    moves can never spend the same slack.
    """

    def __init__(self, timer, guard_band, tolerance_ps=0.01):
        self.timer = timer
        self.guard = dict(guard_band)
        self.tolerance = tolerance_ps
        self.floor_setup = []
        self.floor_hold = []
        for k, corner in enumerate(timer.corners):
            guard = self._guard(corner)
            self.floor_setup.append({p: min(guard, v) for p, v in timer.setup[k].items() if v == v})
            self.floor_hold.append({p: min(guard, v) for p, v in timer.hold[k].items() if v == v})
        self.start_setup = [dict(v) for v in timer.setup]
        self.start_hold = [dict(v) for v in timer.hold]
        self.charges = defaultdict(list)
        self.accepted = 0
        self.refused = 0

    def _guard(self, corner):
        if corner not in self.guard:
            raise KeyError(f"no guard band for corner {corner}")
        return float(self.guard[corner])

    def _refusal(self, k, check, pin, slack, net=False):
        timer = self.timer
        name = timer.design.net_names[pin] if net else timer.design.pin_names[pin]
        reason = "timing" if slack is None or slack < 0 else "guard"
        return Refusal(reason, check, name, timer.modes[k], timer.corners[k], slack)

    def check(self, trial):
        """Return the worst Refusal that a trial would cause, or None if it may be taken."""
        timer = self.timer
        worst, worst_margin = None, None
        tolerance = self.tolerance
        for k in range(len(timer.scenarios)):
            for check, changes, floors, current in (
                    ("setup", trial.setup[k], self.floor_setup[k], timer.setup[k]),
                    ("hold", trial.hold[k], self.floor_hold[k], timer.hold[k])):
                for pin, new in changes.items():
                    floor = floors.get(pin)
                    if floor is None or new >= floor - tolerance or new >= current[pin] - tolerance:
                        continue
                    margin = new - floor
                    if worst is None or margin < worst_margin:
                        worst, worst_margin = self._refusal(k, check, pin, new), margin
        if worst is not None:
            return worst
        for k, check, pin, net, value, limit in trial.electrical:
            return Refusal("timing", check, timer.design.net_names[net], timer.modes[k],
                           timer.corners[k], None)
        return None

    def commit(self, move, trial):
        """Charge a trial's slack changes to their endpoints and commit it in the timer."""
        timer = self.timer
        for k in range(len(timer.scenarios)):
            for check, changes, current in (("setup", trial.setup[k], timer.setup[k]),
                                            ("hold", trial.hold[k], timer.hold[k])):
                for pin, new in changes.items():
                    amount = current.get(pin, new) - new
                    if abs(amount) > 1e-6:
                        self.charges[(k, pin, check)].append((move, amount))
        timer.commit(trial)
        self.accepted += 1

    def try_move(self, move, swaps=None, removals=None, trial=None):
        """Time a move, and commit it if no account is overdrawn. Return (accepted, refusal, trial).

        A trial already timed against the current state may be given instead.
        """
        if trial is None:
            trial = self.timer.evaluate(swaps=swaps, removals=removals)
        refusal = self.check(trial)
        if refusal is not None:
            self.refused += 1
            return False, refusal, trial
        self.commit(move, trial)
        return True, None, trial

    def violations(self):
        """[(deficit, k, pin, check, slack)] for every account below its floor, worst first."""
        timer = self.timer
        result = []
        for k in range(len(timer.scenarios)):
            for check, floors, current in (("setup", self.floor_setup[k], timer.setup[k]),
                                           ("hold", self.floor_hold[k], timer.hold[k])):
                for pin, floor in floors.items():
                    slack = current.get(pin)
                    if slack is not None and slack < floor - self.tolerance:
                        result.append((floor - slack, k, pin, check, slack))
        result.sort(reverse=True)
        return result

    def deficit(self, trial=None):
        """Sum of every account's shortfall below its floor, with a trial's values if given."""
        timer = self.timer
        total = 0.0
        for k in range(len(timer.scenarios)):
            for check, floors, current, changed in (
                    ("setup", self.floor_setup[k], timer.setup[k], trial.setup[k] if trial else {}),
                    ("hold", self.floor_hold[k], timer.hold[k], trial.hold[k] if trial else {})):
                for pin, floor in floors.items():
                    slack = changed.get(pin, current.get(pin))
                    if slack is not None and slack < floor:
                        total += floor - slack
        return total

    def deficit_change(self, trial):
        """Change in the total shortfall below the floors that a trial would make (negative is better)."""
        timer = self.timer
        change = 0.0
        for k in range(len(timer.scenarios)):
            for changes, floors, current in ((trial.setup[k], self.floor_setup[k], timer.setup[k]),
                                             (trial.hold[k], self.floor_hold[k], timer.hold[k])):
                for pin, new in changes.items():
                    floor = floors.get(pin)
                    if floor is None:
                        continue
                    change += max(0.0, floor - new) - max(0.0, floor - current[pin])
        return change

    def balance(self, k, pin, check="setup"):
        """Slack left above the floor of one account."""
        if check == "setup":
            return self.timer.setup[k][pin] - self.floor_setup[k][pin]
        return self.timer.hold[k][pin] - self.floor_hold[k][pin]
