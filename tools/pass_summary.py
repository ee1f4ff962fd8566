#!/usr/bin/env python3
# Pass summary for the log

"""Print a pass's figures and the bar table of the result it delivered."""

import json
import sys
from pathlib import Path


def main():
    work = Path(sys.argv[1])
    figures = json.loads((work / "pass.json").read_text())
    delivered = work / figures["delivered"] / "compare" / "report.txt"
    if not delivered.is_file():
        print(f"pass_summary: {delivered} is missing")
        return 1
    print(f"pass: {figures['design']}, delivered {figures['delivered']}, "
          f"bars {'met' if figures['met'] else 'MISSED'}, {figures['wall_seconds'] / 60:.1f} min")
    print(f"pass: edits {figures['edits']}, guard band {figures['guard_band_ps']} ps")
    for step, seconds in figures["steps"].items():
        print(f"pass: step {step:<24} {seconds / 60:6.1f} min")
    print(delivered.read_text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
