#!/usr/bin/env python3
# Relaxation on a saved export

import argparse
import json
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from pwrec import config as config_module, relax  # noqa: E402
from pwrec.design import Design  # noqa: E402
from pwrec.engine import EngineSettings, Session, optimize  # noqa: E402
from pwrec.run import _library  # noqa: E402
from pwrec.spef import read_spef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="Run the engine's relaxation, or its whole optimization, on the export and parasitics "
                    "of an earlier optimize, with no timer process. Writes the relaxation record.")
    parser.add_argument("config", help="pwrec configuration of the block")
    parser.add_argument("source", help="work folder of an earlier optimize or run (export/, start.spef)")
    parser.add_argument("--iterations", type=int, required=True)
    parser.add_argument("--out", required=True, help="iterations.tsv to write")
    parser.add_argument("--cache", help="folder for the parsed Liberty (default: next to --out)")
    parser.add_argument("--whole", action="store_true",
                        help="also recover, remove buffers and sweep, and print the engine's figures")
    args = parser.parse_args()

    config = config_module.load(args.config)
    config.optimize.max_iterations = args.iterations
    source = Path(args.source)
    out = Path(args.out)
    cache = Path(args.cache) if args.cache else out.parent / "cache"
    for needed in (source / "export", source / "start.spef"):
        if not needed.exists():
            sys.exit(f"relax_only: {needed} is missing")

    # load the export as the engine saw it
    started = time.monotonic()
    library = _library(config, cache_dir=cache)
    scenarios = config.scenarios()
    design = Design.load(source / "export", scenarios)
    spef = read_spef(source / "start.spef")
    print(f"relax_only: loaded {len(design.inst_names)} instances in {time.monotonic() - started:.1f} s", flush=True)

    def log(message):
        print(f"relax_only: {message}", flush=True)

    # relax alone, or the whole engine with no timer updates
    if args.whole:
        result = optimize(config, design, library, spef, None, log=log)
        stats = result.stats
        history = stats["relax"].get("history", [])
        figures = {key: stats[key] for key in ("cell_leakage_before_pw", "cell_leakage_after_pw", "edits",
                                               "recovery", "sweep", "seconds")}
        figures["removed_buffers"] = stats["buffers"]["removed"]
        figures["predicted"] = {name: {"setup_wns": round(values["setup_wns"], 3),
                                       "hold_wns": round(values["hold_wns"], 3)}
                                for name, values in stats["predicted"].items()}
    else:
        session = Session(design, library, spef, EngineSettings.from_config(config), log=log)
        stats = relax.relax(session, config, None)
        history = stats.get("history", [])
        figures = {key: value for key, value in stats.items() if key != "history"}
    relax.write_iterations(out, history)
    print(f"relax_only: wrote {out}, {len(history)} iterations", flush=True)
    print(json.dumps(figures, indent=2))


if __name__ == "__main__":
    main()
