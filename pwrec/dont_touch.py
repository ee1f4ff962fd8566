# Dont-touch nets and cells against the base

from __future__ import annotations

import hashlib
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from pwrec.replay import TCL_DIR, ReplayError, run_openroad, write_tcl_settings

BAR = "dont-touch nets and cells as in the base"
TIMEOUT = 900


class DontTouchError(RuntimeError):
    pass


def write_table(judge_dir, out_dir, label, patterns=(), timeout=TIMEOUT):
    """Write OUT/LABEL.tsv for the database of a judged folder, in a fresh OpenROAD.

    The database and the constraints of every mode are the ones that the
    judgement read, taken from its scenario settings files. Instances whose
    names match one of the patterns (Tcl string match) count as dont-touch
    too.
    """
    judge_dir = Path(judge_dir)
    settings = sorted(path for path in (judge_dir / "settings").glob("*.tcl")
                      if not path.name.endswith(".run.tcl"))
    if not settings:
        raise DontTouchError(f"{judge_dir}: no scenario settings to take the database and constraints from")
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    table = out_dir / f"{label}.tsv"
    if table.exists():
        table.unlink()
    settings_file = out_dir / f"{label}.tcl"
    write_tcl_settings(settings_file, {"table_file": str(table), "settings_files": [str(path) for path in settings],
                                       "dont_touch_patterns": list(patterns)})
    log_path = out_dir / f"{label}.log"
    try:
        code = run_openroad("dont-touch", TCL_DIR / "dont_touch.tcl", settings_file, log_path,
                            "pwrec dont-touch:", timeout=timeout)
    except ReplayError as error:
        raise DontTouchError(str(error)) from None
    if code != 0 or not table.is_file():
        tail = "".join(log_path.read_text(errors="replace").splitlines(True)[-5:])
        raise DontTouchError(f"{label} table failed (exit {code}), see {log_path}:\n{tail}")
    return table


def read_table(path):
    """{(kind, name): {"pin": set, "shape": sorted list, "master": str, "place": str}}"""
    objects = {}
    with open(path, encoding="utf-8") as stream:
        header = stream.readline().rstrip("\n")
        if header != "kind\tname\titem":
            raise DontTouchError(f"{path}: unexpected header {header!r}")
        for number, raw in enumerate(stream, start=2):
            fields = raw.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("net", "inst") or " " not in fields[2]:
                raise DontTouchError(f"{path}:{number}: unparsed row")
            kind, name, item = fields
            field, value = item.split(" ", 1)
            entry = objects.setdefault((kind, name), {"pin": set(), "shape": []})
            if field == "pin":
                entry["pin"].add(value)
            elif field == "shape":
                entry["shape"].append(value)
            elif field in ("master", "place") and kind == "inst":
                entry[field] = value
            else:
                raise DontTouchError(f"{path}:{number}: unknown item {field!r}")
    for entry in objects.values():
        entry["shape"].sort()
    return objects


def wire_digest(shapes):
    return hashlib.sha256("\n".join(shapes).encode()).hexdigest()


def differences(base, result):
    """Plain-language differences between two tables, empty when they agree."""
    found = []
    for key in sorted(set(base) | set(result)):
        kind, name = key
        what = "net" if kind == "net" else "cell"
        if key not in result:
            found.append(f"{what} {name} is gone or no longer dont-touch")
            continue
        if key not in base:
            found.append(f"{what} {name} is dont-touch in the result only")
            continue
        old, new = base[key], result[key]
        if kind == "inst":
            for field in ("master", "place"):
                if old.get(field) != new.get(field):
                    found.append(f"cell {name} {field} {old.get(field)} became {new.get(field)}")
            continue
        if old["pin"] != new["pin"]:
            lost = sorted(old["pin"] - new["pin"])
            gained = sorted(new["pin"] - old["pin"])
            found.append(f"net {name} pins differ (lost {' '.join(lost) or 'none'}, "
                         f"gained {' '.join(gained) or 'none'})")
        if old["shape"] != new["shape"]:
            changed = len(set(old["shape"]) ^ set(new["shape"]))
            found.append(f"net {name} wires differ: digest {wire_digest(old['shape'])[:12]} became "
                         f"{wire_digest(new['shape'])[:12]}, {changed} shapes added or lost")
    return found


def check(base_dir, result_dir, out_dir=None, patterns=()):
    """One bar row (base, result, met, note) for the dont-touch nets and cells.

    patterns are the dont_touch instance patterns of the configuration.
    Tables go to out_dir, by default RESULT/dont_touch.
    """
    out_dir = Path(out_dir) if out_dir else Path(result_dir) / "dont_touch"
    try:
        out_dir.mkdir(parents=True, exist_ok=True)
    except OSError:
        out_dir = Path(tempfile.mkdtemp(prefix="pwrec_dont_touch_"))
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {label: pool.submit(write_table, folder, out_dir, label, patterns)
                   for label, folder in (("base", base_dir), ("result", result_dir))}
        tables = {label: read_table(future.result()) for label, future in futures.items()}
    base, result = tables["base"], tables["result"]
    found = differences(base, result)
    nets = sum(1 for kind, _ in base if kind == "net")
    cells = len(base) - nets
    note = "; ".join(found[:3]) + (f"; {len(found) - 3} more" if len(found) > 3 else "")
    if not base and not result:
        note = "no dont-touch net or cell"
    with open(out_dir / "differences.txt", "w", encoding="utf-8") as stream:
        stream.write("".join(line + "\n" for line in found))
    return f"{nets} nets, {cells} cells", f"{len(found)} differ", not found, note
