#!/usr/bin/env python3
# Leakage that a change list saves

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from pwrec import config as config_module  # noqa: E402
from pwrec.changes import ChangeListError, read_changes  # noqa: E402
from pwrec.run import _library  # noqa: E402


def main():
    parser = argparse.ArgumentParser(
        description="Typical leakage that each change list saves by the engine's Liberty tables, in uW.")
    parser.add_argument("config", help="pwrec configuration whose libraries to read")
    parser.add_argument("changes", nargs="+", help="change lists")
    parser.add_argument("--cache", required=True, help="folder for the parsed Liberty")
    parser.add_argument("--start-uw", type=float, help="standard-cell leakage of the start, to print what is left")
    args = parser.parse_args()

    config = config_module.load(args.config)
    library = _library(config, cache_dir=Path(args.cache))
    for path in args.changes:
        try:
            changes = read_changes(path)
        except (ChangeListError, OSError) as error:
            sys.exit(f"list_leakage: {error}")

        # a removal saves its whole cell, a swap the difference of its masters
        saved = 0.0
        for edit in changes.edits:
            saved += library.leakage(edit.from_master, "typical")
            if edit.kind != "remove":
                saved -= library.leakage(edit.to_master, "typical")
        line = f"{path}: {len(changes.edits)} edits save {saved / 1e6:.4f} uW"
        if args.start_uw is not None:
            line += f", {args.start_uw - saved / 1e6:.4f} uW left"
        print(line)


if __name__ == "__main__":
    main()
