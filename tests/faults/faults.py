#!/usr/bin/env python3
# Planted faults

"""Draw faults into copies of the tool and the constraints, and check that each is caught.

  faults.py draw --seed N --count K    add K rows to table.tsv (rows are never removed here)
  faults.py run [--only ID ...]        plant each row in a fresh copy and run its check

A row is caught when its check fails on the planted copy. The check must
pass on a clean copy first, or the run fails.
"""

import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).resolve().parent / "table.tsv"
COLUMNS = ("id", "file", "line", "operator", "before", "after", "check", "status")

# files that may take a fault, each with the check that must catch it
TARGETS = {
    "pwrec/ledger.py": "python3 -m pytest -q -x -p no:cacheprovider tests/test_ledger.py tests/test_side_load.py",
    "pwrec/compare.py": "python3 -m pytest -q -x -p no:cacheprovider tests/test_leakage_bar.py tests/test_cli.py",
    "pwrec/changes.py": "python3 -m pytest -q -x -p no:cacheprovider tests/test_changes.py",
    "pwrec/config.py": "python3 -m pytest -q -x -p no:cacheprovider tests/test_config.py",
    "pwrec/library.py": "python3 -m pytest -q -x -p no:cacheprovider tests/test_library.py",
    "blocks/imgpipe/sdc/imgpipe.sdc":
        "signoff run signoff/imgpipe_reduced.toml --only sdc,exceptions,constrained --out build/faults/signoff",
}

# operators, in a fixed order
PYTHON_OPERATORS = [
    ("compare_flip", r"(?<![<>=!])(<=|>=|<|>)(?![<>=])",
     {"<": ">=", ">=": "<", ">": "<=", "<=": ">"}),
    ("equal_flip", r"(==|!=)", {"==": "!=", "!=": "=="}),
    ("arith_swap", r"(?<=\w\)|\w |\) )([+-])(?= [\w(])", {"+": "-", "-": "+"}),
    ("bool_flip", r"\b(True|False)\b", {"True": "False", "False": "True"}),
    ("logic_swap", r"\b(and|or)\b", {"and": "or", "or": "and"}),
]
SDC_OPERATORS = [
    ("number_scale", r"(?<![\w.])(\d+\.\d+|\d+)(?![\w.])", None),
    ("drop_command", r"^(\s*)(set_\w+.*)$", None),
]


def read_table():
    if not TABLE.exists():
        return []
    lines = TABLE.read_text().splitlines()
    rows = []
    for line in lines[1:]:
        if line.strip():
            row = dict(zip(COLUMNS, line.split("\t")))
            row.setdefault("status", "drawn")
            rows.append(row)
    return rows


def write_table(rows):
    with open(TABLE, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")


def code_lines(path):
    """Line numbers that hold code, not comments, docstrings or blank lines."""
    lines = path.read_text().splitlines()
    in_doc = False
    result = []
    for number, line in enumerate(lines, start=1):
        stripped = line.strip()
        if stripped.count('"""') == 1:
            in_doc = not in_doc
            continue
        if in_doc or not stripped or stripped.startswith("#") or stripped.startswith('"""'):
            continue
        result.append((number, line))
    return result


def mutations(path, number, line):
    found = []
    if path.suffix == ".py":
        code = line.split("#")[0]
        if re.search(r"""(['"]).*\1""", code) and not re.search(r"[<>=!]=|[<>]", code.replace("->", "")):
            pass
        for name, pattern, table in PYTHON_OPERATORS:
            for match in re.finditer(pattern, code):
                if _inside_string(code, match.start()):
                    continue
                replaced = table[match.group(1)]
                after = line[:match.start(1)] + replaced + line[match.end(1):]
                found.append((name, after))
    else:
        for name, pattern, _ in SDC_OPERATORS:
            if name == "number_scale":
                if line.lstrip().startswith("#"):
                    continue
                for match in re.finditer(pattern, line):
                    value = float(match.group(1))
                    if value == 0:
                        continue
                    scaled = value * 0.5 if value < 10 else round(value * 0.5)
                    text = f"{scaled:g}"
                    found.append((name, line[:match.start(1)] + text + line[match.end(1):]))
            else:
                match = re.match(pattern, line)
                if match:
                    found.append((name, f"{match.group(1)}# {match.group(2)}"))
    return found


def _inside_string(code, position):
    quotes = 0
    for char in code[:position]:
        if char in "'\"":
            quotes += 1
    return quotes % 2 == 1


def draw(seed, count, only=None):
    """Add count rows for every target file, so that the constraints always get one."""
    rows = read_table()
    taken = {(row["file"], row["line"], row["operator"]) for row in rows}
    generator = random.Random(seed)
    for relative in sorted(TARGETS):
        if only and relative not in only:
            continue
        path = ROOT / relative
        if path.suffix == ".py":
            lines = [item for item in code_lines(path) if mutations(path, *item)]
        else:
            lines = [(number, line) for number, line in enumerate(path.read_text().splitlines(), start=1)
                     if mutations(path, number, line)]
        added = 0
        for _ in range(1000):
            if added == count or not lines:
                break
            number, line = generator.choice(lines)
            operator, after = generator.choice(mutations(path, number, line))
            key = (relative, str(number), operator)
            if key in taken:
                continue
            taken.add(key)
            rows.append({"id": f"F{len(rows) + 1:02d}", "file": relative, "line": number,
                         "operator": operator, "before": line.strip(), "after": after.strip(),
                         "check": TARGETS[relative], "status": "drawn"})
            added += 1
            print(f"faults: drew F{len(rows):02d} {relative}:{number} {operator}")
    write_table(rows)
    return 0


def copy_tree(target):
    if target.exists():
        shutil.rmtree(target)
    ignore = shutil.ignore_patterns("build", ".git", "__pycache__", ".pytest_cache")
    shutil.copytree(ROOT, target, ignore=ignore, symlinks=True)
    # the signoff check reads the routed reduced block from the build folder
    build = target / "build"
    build.mkdir()
    source = ROOT / "build" / "imgpipe_reduced"
    if source.exists():
        (build / "imgpipe_reduced").symlink_to(source.resolve())


def plant(copy, row):
    path = copy / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    number = int(row["line"])
    if number > len(lines) or lines[number - 1].strip() != row["before"]:
        return False
    indent = lines[number - 1][: len(lines[number - 1]) - len(lines[number - 1].lstrip())]
    lines[number - 1] = indent + row["after"] + "\n"
    path.write_text("".join(lines))
    return True


def run_check(copy, command, log):
    started = time.monotonic()
    with open(log, "w") as stream:
        status = subprocess.run(command, shell=True, cwd=copy, stdout=stream, stderr=subprocess.STDOUT,
                                timeout=1200).returncode
    return status, time.monotonic() - started


def run(only):
    rows = read_table()
    if not rows:
        print("faults: table.tsv has no rows")
        return 1
    if only:
        rows = [row for row in rows if row["id"] in only]

    # a fault shown to be equivalent stays listed and is not planted
    for row in rows:
        if row.get("status", "drawn").startswith("equivalent"):
            print(f"faults: {row['id']} {row['file']}:{row['line']} {row['operator']}: {row['status']}")
    rows = [row for row in rows if not row.get("status", "drawn").startswith("equivalent")]
    work = ROOT / "build" / "faults"
    work.mkdir(parents=True, exist_ok=True)

    # each check passes on a clean copy first
    clean = work / "clean"
    copy_tree(clean)
    # the check comes from the target list, so a row keeps its fault when a check is improved
    for row in rows:
        row["check"] = TARGETS[row["file"]]
    for command in sorted({row["check"] for row in rows}):
        status, seconds = run_check(clean, command, work / "clean.log")
        if status != 0:
            print(f"faults: FAIL, the check passes no clean copy: {command} (see {work / 'clean.log'})")
            return 1
        print(f"faults: clean copy passes {command.split()[0]} ... in {seconds:.0f} s", flush=True)

    caught = missed = gone = 0
    for row in rows:
        copy = work / row["id"]
        copy_tree(copy)
        if not plant(copy, row):
            print(f"faults: {row['id']} line is gone from {row['file']}:{row['line']}; the row leaves the table")
            gone += 1
            shutil.rmtree(copy)
            continue
        status, seconds = run_check(copy, row["check"], work / f"{row['id']}.log")
        verdict = "caught" if status != 0 else "MISSED"
        caught += status != 0
        missed += status == 0
        print(f"faults: {row['id']} {row['file']}:{row['line']} {row['operator']}: {verdict} ({seconds:.0f} s)",
              flush=True)
        shutil.rmtree(copy)
    if caught < 3 and not only:
        print(f"faults: only {caught} faults were planted and caught; at least three are needed")
        missed += 1
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("draw")
    command.add_argument("--seed", type=int, required=True)
    command.add_argument("--count", type=int, required=True)
    command.add_argument("--only", nargs="*", help="draw only in these target files")
    command = commands.add_parser("run")
    command.add_argument("--only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        return draw(args.seed, args.count, args.only)
    return run(args.only)


if __name__ == "__main__":
    sys.exit(main())
