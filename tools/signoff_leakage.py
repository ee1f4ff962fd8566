#!/usr/bin/env python3
# Standard-cell leakage from signoff's power report

"""Sum leakage_w of signoff's power/instances.tsv by the LEF class of each master.

The leakage bar counts class CORE only; BLOCK (the SRAMs) is reported
beside it, and fill, tap and decap cells are left out with the rest.
"""

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

DUMP = r"""
read_db $::env(LEAKAGE_DB)
set out [open $::env(LEAKAGE_OUT) w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $out "[$master getName] [$master getType]"
  }
}
close $out
"""


def master_classes(odb):
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.tcl"
        out = Path(scratch) / "classes.txt"
        script.write_text(DUMP)
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                env={**os.environ, "LEAKAGE_DB": str(Path(odb).resolve()), "LEAKAGE_OUT": str(out)},
                                capture_output=True, text=True)
        if status.returncode != 0 or not out.is_file():
            raise SystemExit(f"signoff_leakage: openroad could not read {odb}")
        return dict(line.split(None, 1) for line in out.read_text().splitlines() if line.strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="power/instances.tsv of a signoff run")
    parser.add_argument("odb", help="the database that the run judged")
    args = parser.parse_args()

    with open(args.instances) as stream:
        header = stream.readline().rstrip("\n").split("\t")
    if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
        raise SystemExit(f"signoff_leakage: unexpected header {header}")

    classes = master_classes(args.odb)
    sums, counts = {}, {}
    with open(args.instances) as stream:
        stream.readline()
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"signoff_leakage: {args.instances}:{number}: {len(fields)} fields")
            kind = classes.get(fields[1])
            if kind is None:
                raise SystemExit(f"signoff_leakage: {args.instances}:{number}: master {fields[1]} not in {args.odb}")
            group = "CORE" if kind.strip() == "CORE" else "BLOCK" if kind.startswith("BLOCK") else "OTHER"
            sums[group] = sums.get(group, 0.0) + float(fields[4])
            counts[group] = counts.get(group, 0) + 1
    for group in ("CORE", "BLOCK", "OTHER"):
        print(f"signoff_leakage: {group:5} {counts.get(group, 0):7d} instances {sums.get(group, 0.0) * 1e6:10.3f} uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
