#!/usr/bin/env python3
# In-place closure of one routed round

"""Close a routed round of a pass in place with Vt changes, and judge the result.

ROUND is a round folder of a pass (result.odb, result.spef and judge/),
BASE the base judgement of the same pass (base/judge). The closed database
goes to OUT/closed/result.odb with its extraction and judgement, and the
bars against the base are printed. A Vt change moves no wire, so the
round's route figures carry over and are judged against the pass's empty
change list's route (ROUTE_REFERENCE, null/route.json of the pass). Exit
code 0 when the closed result holds every bar, 1 when one is missed, 2 on
bad input.
"""

import argparse
import dataclasses
import json
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from pwrec import config as config_module  # noqa: E402
from pwrec.run import Clock, _compare, _judge, _library, _timer_config, vt_closure  # noqa: E402
from pwrec.timer import extract_spef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config")
    parser.add_argument("round", type=Path)
    parser.add_argument("base", type=Path)
    parser.add_argument("route_reference", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--library-cache", type=Path, help="folder of the pass's Liberty cache")
    args = parser.parse_args()

    for path in (args.round / "result.odb", args.round / "result.spef", args.round / "judge" / "judge.json",
                 args.round / "route.json", args.base / "judge.json", args.route_reference):
        if not path.is_file():
            print(f"close_round: {path} not found", file=sys.stderr)
            return 2
    try:
        config = config_module.load(args.config)
    except config_module.ConfigError as error:
        print(f"close_round: {error}", file=sys.stderr)
        return 2
    out = args.out.resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    config = dataclasses.replace(config, work=out)

    # close with the timers on the round's own extraction
    clock = Clock()
    library = _library(config, cache_dir=args.library_cache or out / "cache")
    # dont-touch cells, as the round's own judgement lists them, keep their master
    listing = args.round / "judge" / "dont_touch" / "result.tsv"
    if not listing.is_file():
        print(f"close_round: {listing} not found", file=sys.stderr)
        return 2
    frozen = set()
    with open(listing, encoding="utf-8") as stream:
        stream.readline()
        for line in stream:
            kind, name, _ = line.rstrip("\n").split("\t", 2)
            if kind == "inst":
                frozen.add(name)
    print(f"close_round: {len(frozen)} dont-touch cells kept", flush=True)
    swaps, closed = vt_closure(config, args.round, {}, out / "closure", clock, library, args.base, frozen)
    print(f"close_round: {len(swaps)} Vt changes", flush=True)
    if closed is None:
        print("close_round: nothing was closed", flush=True)
        return 1

    # judge the closed database afresh
    result = out / "closed"
    result.mkdir()
    shutil.copy(closed, result / "result.odb")
    shutil.copy(args.round / "route.json", result / "route.json")
    extract_spef(_timer_config(config, result / "result.odb"), result / "result.spef", result / "logs")
    _judge(result / "result.odb", result / "result.spef", config, result / "judge")
    comparison = _compare(args.base, result / "judge", args.route_reference, config.dont_touch)
    (result / "swaps.tsv").write_text("".join(f"{edit.kind}\t{edit.inst}\t{edit.from_master}\t{edit.to_master}\n"
                                              for edit in swaps), encoding="utf-8")
    print(comparison["text"])
    print(json.dumps(clock.steps))
    return 0 if comparison.get("met") else 1


if __name__ == "__main__":
    sys.exit(main())
