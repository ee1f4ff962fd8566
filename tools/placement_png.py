#!/usr/bin/env python3
# Placement picture by Vt flavor

"""Draw a routed database's placement as a small PNG, cells colored by Vt flavor.

RVT cells are blue, LVT green, SLVT red, macros grey, and tap, fill and
decap cells are left out. With --removed, the buffers that a change list
removes are marked black at their place in the start database.
"""

import argparse
import struct
import subprocess
import sys
import tempfile
import zlib
from pathlib import Path

import numpy as np

DUMP = r"""
read_db $::env(PLACEMENT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PLACEMENT_OUT) w]
set die [$block getDieArea]
puts $out "die [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  puts $out "[$inst getName] [$master getName] [$master getType] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
}
close $out
"""

COLORS = {"R": (60, 90, 220), "L": (40, 170, 60), "SL": (220, 50, 40), "BLOCK": (150, 150, 150)}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                           chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def dump_placement(odb, scratch):
    dump = Path(scratch) / f"placement_{abs(hash(str(odb)))}.txt"
    script = Path(scratch) / "dump.tcl"
    script.write_text(DUMP)
    environment = {"PLACEMENT_DB": str(Path(odb).resolve()), "PLACEMENT_OUT": str(dump)}
    import os
    status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            env={**os.environ, **environment}, capture_output=True, text=True)
    if status.returncode != 0 or not dump.exists():
        print(status.stdout[-2000:], status.stderr[-2000:])
        raise SystemExit(f"placement_png: openroad could not read {odb}")
    return dump.read_text().splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--size", type=int, default=480, help="longer side in pixels")
    parser.add_argument("--removed", nargs=2, metavar=("START_ODB", "CHANGES"),
                        help="mark the buffers that CHANGES removes, placed as in START_ODB")
    args = parser.parse_args()

    removed = set()
    with tempfile.TemporaryDirectory() as scratch:
        lines = dump_placement(args.odb, scratch)
        if args.removed:
            start, changes = args.removed
            sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
            from pwrec.changes import read_changes
            names = {edit.inst for edit in read_changes(changes).edits if edit.kind == "remove"}
            removed = [line for line in dump_placement(start, scratch)[1:] if line.split()[0] in names]
            if len(removed) != len(names):
                raise SystemExit(f"placement_png: {len(names) - len(removed)} removed buffers are not in {start}")

    _, die_x, die_y = lines[0].split()
    die_x, die_y = float(die_x), float(die_y)
    scale = args.size / max(die_x, die_y)
    width, height = int(die_x * scale) + 1, int(die_y * scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    counts = {}
    for line in lines[1:]:
        _, master, kind, x0, y0, x1, y1 = line.split()
        if kind in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL") or master.startswith(("TAP", "FILL", "DECAP")):
            continue
        flavor = "BLOCK" if kind.startswith("BLOCK") else master.rsplit("_", 1)[-1]
        color = COLORS.get(flavor)
        if color is None:
            continue
        counts[flavor] = counts.get(flavor, 0) + 1
        left, right = int(float(x0) * scale), max(int(float(x1) * scale), int(float(x0) * scale) + 1)
        bottom, top = int(float(y0) * scale), max(int(float(y1) * scale), int(float(y0) * scale) + 1)
        image[height - top:height - bottom, left:right] = color
    # mark each removed buffer with a 3-pixel square
    for line in removed:
        _, _, _, x0, y0, x1, y1 = line.split()
        column = int((float(x0) + float(x1)) / 2 * scale)
        row = height - 1 - int((float(y0) + float(y1)) / 2 * scale)
        image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = (0, 0, 0)
    if removed:
        counts["removed"] = len(removed)
    write_png(args.png, image)
    print(f"placement_png: wrote {args.png} ({width} x {height}), cells by flavor {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
