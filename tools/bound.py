#!/usr/bin/env python3
# Upper bound on the leakage cut

"""Leakage held by low-Vt cells whose routed slack covers one Vt step.

Reads the export of a pass (pwrec optimize) and its configuration. For every
LVT or SLVT standard cell, the delay increase of one step up in Vt (SL to L,
L to R) is taken at the slow corner from Liberty, on each arc with the
exported input slew and output load. The cell counts when the worst setup
slack at its output, over the slow scenarios, covers that increase. Shared
slack is ignored, so the figure is a bound, not a forecast.
"""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from pwrec import config as config_module  # noqa: E402
from pwrec.design import Design  # noqa: E402
from pwrec.run import _library  # noqa: E402

STEP = {"SL": "L", "L": "R"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config")
    parser.add_argument("--export", help="export folder (default: WORK/export)")
    args = parser.parse_args()

    config = config_module.load(args.config)
    export = Path(args.export) if args.export else config.work / "export"
    scenarios = [name for name in config.scenarios() if name.endswith("_slow")]
    print(f"bound: reading {export}", flush=True)
    design = Design.load(export, scenarios)
    library = _library(config, cache_dir=config.work / "cache")

    total = held = saved = 0.0
    counted = considered = 0
    for inst, master in enumerate(design.masters):
        if design.inst_class[inst].upper() != "CORE":
            continue
        leakage = float(design.leakage[inst])
        total += leakage
        try:
            cell = library.cell(master)
        except KeyError:
            continue
        if cell.flavor not in STEP:
            continue
        considered += 1
        target = master[: -len(cell.flavor)] + STEP[cell.flavor]
        try:
            library.cell(target)
        except KeyError:
            continue

        # worst slack at the outputs and worst delay increase over the arcs
        slack = math.inf
        increase = 0.0
        for pin in design.inst_pins[inst]:
            if not design.pin_is_output[pin]:
                continue
            net = design.pin_net[pin]
            for name in scenarios:
                timing = design.timing[name]
                value = timing.req_max[pin] - timing.arr_max[pin]
                if not math.isnan(value):
                    slack = min(slack, value)
                load = timing.total_cap[net] if net >= 0 else 0.0
                for source in design.inst_pins[inst]:
                    if design.pin_is_output[source]:
                        continue
                    slew = timing.slew[source]
                    if math.isnan(slew) or math.isnan(load):
                        continue
                    start_pin, end_pin = design.pin_short[source], design.pin_short[pin]
                    try:
                        before, _ = library.delay(master, "slow", start_pin, end_pin, slew, load)
                        after, _ = library.delay(target, "slow", start_pin, end_pin, slew, load)
                    except (KeyError, ValueError, LookupError):
                        continue
                    increase = max(increase, 1.05 * (after - before))
        if slack >= increase + config.guard_band_ps["slow"]:
            counted += 1
            held += leakage
            ratio = library.leakage(target) / max(library.leakage(master), 1e-12)
            saved += leakage * (1.0 - ratio)

    print(f"bound: standard-cell leakage {total / 1e6:.3f} uW over CORE cells")
    print(f"bound: {counted} of {considered} low-Vt cells have slack for one Vt step "
          f"(guard {config.guard_band_ps['slow']} ps)")
    print(f"bound: they hold {held / 1e6:.3f} uW ({held / total:.1%}); one step saves at most "
          f"{saved / 1e6:.3f} uW ({saved / total:.1%}) against the 15% bar")
    return 0


if __name__ == "__main__":
    sys.exit(main())
