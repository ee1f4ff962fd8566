#!/usr/bin/env python3
# Masters and removed instances of two databases

"""Check that two routed databases hold the same instances with the same masters.

Fill and decap cells are counted by master and printed, and are not
matched, because every routed replay places them afresh. With --start, the
instances that each database has removed from the start, and the masters it
has changed, are counted too. Exit code 0 when every other instance matches,
1 on any difference, 2 when a database cannot be read.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from pwrec.instances import InstanceError, differences, read_instances  # noqa: E402


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", type=Path, help="a database, such as a pass's result.odb")
    parser.add_argument("second", type=Path, help="the database to match against it")
    parser.add_argument("--start", type=Path, help="the start database of both, to count removals")
    parser.add_argument("--show", type=int, default=20, help="differences to print")
    args = parser.parse_args(argv)

    # read every database in its own OpenROAD process
    try:
        tables = [read_instances(path) for path in (args.first, args.second)]
        start = read_instances(args.start) if args.start else None
    except InstanceError as error:
        print(f"compare_masters: {error}", file=sys.stderr)
        return 2

    lines, summary = differences(*tables, start=start)
    for label, path, index in (("first", args.first, 0), ("second", args.second, 1)):
        text = f"compare_masters: {label} {path}: {summary['instances'][index]} instances, " \
               f"{summary['fill'][index]} fill and decap"
        if start is not None:
            text += f", {summary['removed'][index]} removed and {summary['changed'][index]} " \
                    f"with another master than the start"
            if summary["added"][index]:
                text += f", {summary['added'][index]} not in the start"
        print(text)
    if summary["fill_masters_differ"]:
        print(f"compare_masters: fill counts differ for {', '.join(summary['fill_masters_differ'])} "
              "(not matched)")
    for line in lines[:args.show]:
        print(f"compare_masters: differs: {line}")
    if len(lines) > args.show:
        print(f"compare_masters: {len(lines) - args.show} more differences")
    if lines:
        print(f"compare_masters: FAIL: {len(lines)} {'instance differs' if len(lines) == 1 else 'instances differ'}")
        return 1
    print("compare_masters: every instance has the same master in both, fill aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
