#!/usr/bin/env python3
# Planted faults

"""Draw faults into copies of the tool and the constraints, and check that each is caught.

  faults.py draw --seed N --count K [--only FILE ...]   add K rows a target file to table.tsv
  faults.py run [--only ID ...] [--jobs J] [--layout-ready FILE]
                                                        plant each row in a fresh copy and run its check

A row's line is found by its text, nearest the line where it was drawn. A
row leaves the table only when that text is gone from the file or the
planted copy does not build, and its status then says why. A row is caught
when its check fails on the planted copy; the check must pass on a clean
copy first. A row that no check catches stays in as a listed miss.

Rows whose check reads the routed reduced block run after the others. With
--layout-ready they wait until FILE exists, so that the rest can run beside
the stock flow that builds the block.
"""

import argparse
import concurrent.futures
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

# files that may take a fault, each with the check that must catch it and,
# where only part of a file is drawn from, the functions or procs drawn in
ENGINE_TESTS = ("python3 -m pytest -q -x -p no:cacheprovider tests/test_hold_multiplier.py tests/test_side_load.py "
                "tests/test_ledger.py tests/test_reasons.py tests/test_routing_cost.py "
                "tests/test_removal_parasitics.py tests/test_port_buffer.py tests/test_electrical.py "
                "tests/test_hold_chain.py tests/test_guard_band.py tests/test_macro_buffer.py "
                "tests/test_predicted_slack.py tests/test_recovery.py tests/test_fanin_cost.py "
                "tests/test_backprop.py tests/test_conditional_arcs.py tests/test_price_unit.py")
TARGETS = {
    "pwrec/ledger.py": "python3 -m pytest -q -x -p no:cacheprovider tests/test_ledger.py tests/test_side_load.py",
    "pwrec/compare.py": "python3 -m pytest -q -x -p no:cacheprovider tests/test_leakage_bar.py tests/test_cli.py",
    "pwrec/changes.py": "python3 -m pytest -q -x -p no:cacheprovider tests/test_changes.py",
    "pwrec/config.py": "python3 -m pytest -q -x -p no:cacheprovider tests/test_config.py",
    "pwrec/library.py": "python3 -m pytest -q -x -p no:cacheprovider tests/test_library.py",
    "pwrec/relax.py": ENGINE_TESTS,
    "pwrec/engine.py": ENGINE_TESTS,
    "pwrec/buffers.py": ENGINE_TESTS,
    "pwrec/graph.py": ENGINE_TESTS,
    "pwrec/timer.py": "python3 -m pytest -q -x -p no:cacheprovider tests/test_timer_apply.py tests/test_hold_chain.py "
                      "tests/test_rebuilt_nets.py tests/test_electrical.py tests/test_closure_sweeps.py",
    "pwrec/tcl/common.tcl":
        "python3 -m pytest -q -x -p no:cacheprovider tests/test_leakage_bar.py tests/test_hold_chain.py "
        "tests/test_timer_apply.py",
    "pwrec/tcl/judge.tcl": "python3 -m pytest -q -x -p no:cacheprovider tests/test_leakage_bar.py",
    "pwrec/tcl/check.tcl": "python3 -m pwrec check blocks/imgpipe/pwrec/reduced.toml",
    "blocks/imgpipe/sdc/imgpipe.sdc":
        "signoff run signoff/imgpipe_reduced.toml --only sdc,exceptions,constrained --out build/faults/signoff",
}
# checks that read the routed reduced block from the build folder
LAYOUT_TARGETS = ("pwrec/tcl/check.tcl", "blocks/imgpipe/sdc/imgpipe.sdc")
LAYOUT_WAIT_SECONDS = 3600

SCOPES = {
    "pwrec/engine.py": ("recover", "_best_revert", "previous_step"),
}

# files whose faults stand for the constraints and flow settings
SETTINGS = ("blocks/imgpipe/sdc/", "blocks/imgpipe/flow/")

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
# Tcl operators apply only on lines that hold a condition or an expression
TCL_OPERATORS = [
    ("compare_flip", r"(?<![<>=!])(<=|>=|<|>)(?![<>=])",
     {"<": ">=", ">=": "<", ">": "<=", "<=": ">"}),
    ("equal_flip", r"(==|!=|\beq\b|\bne\b)", {"==": "!=", "!=": "==", "eq": "ne", "ne": "eq"}),
    ("logic_swap", r"(&&|\|\|)", {"&&": "||", "||": "&&"}),
]
TCL_CONDITION = re.compile(r"\b(if|elseif|expr|while)\b")



def read_table():
    if not TABLE.exists():
        return []
    lines = TABLE.read_text().splitlines()
    if not lines or lines[0].split("\t") != list(COLUMNS):
        raise SystemExit(f"faults: {TABLE} has no header of {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"faults: {TABLE}:{number} has {len(fields)} fields, not {len(COLUMNS)}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    with open(TABLE, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")


def kind(path):
    return "python" if path.suffix == ".py" else "tcl" if path.suffix == ".tcl" else "sdc"


def code_lines(path):
    """(number, line) of every line that holds code, not comments, docstrings or blank lines."""
    lines = path.read_text().splitlines()
    in_doc = False
    result = []
    for number, line in enumerate(lines, start=1):
        stripped = line.strip()
        if kind(path) == "python" and stripped.count('"""') == 1:
            in_doc = not in_doc
            continue
        if in_doc or not stripped or stripped.startswith("#") or stripped.startswith('"""'):
            continue
        result.append((number, line))
    return result


def scoped(path, lines, names):
    """Only the lines inside the named functions or procs."""
    if not names:
        return lines
    text = path.read_text().splitlines()
    keep = set()
    opening = re.compile(r"^(\s*)(?:def|proc)\s+(?:\w+::)?(\w+)\b")
    number = 0
    while number < len(text):
        match = opening.match(text[number])
        if not match or match.group(2) not in names:
            number += 1
            continue
        indent = len(match.group(1))
        number += 1
        while number < len(text):
            line = text[number]
            if line.strip() and not line.lstrip().startswith("#") and len(line) - len(line.lstrip()) <= indent:
                break
            keep.add(number + 1)
            number += 1
    return [(number, line) for number, line in lines if number in keep]


def _inside_string(code, position):
    quotes = 0
    for char in code[:position]:
        if char in "'\"":
            quotes += 1
    return quotes % 2 == 1


def mutations(path, line):
    """(operator, mutated line) for every operator that applies to the line."""
    found = []
    if kind(path) in ("python", "tcl"):
        code = line.split("#")[0] if kind(path) == "python" else line
        operators = PYTHON_OPERATORS
        if kind(path) == "tcl":
            if line.lstrip().startswith("#") or not TCL_CONDITION.search(code):
                return []
            operators = TCL_OPERATORS
        for name, pattern, table in operators:
            for match in re.finditer(pattern, code):
                if _inside_string(code, match.start()):
                    continue
                replaced = table[match.group(1)]
                found.append((name, line[:match.start(1)] + replaced + line[match.end(1):]))
        return found
    if line.lstrip().startswith("#"):
        return []
    for name, pattern, _ in SDC_OPERATORS:
        if name == "number_scale":
            for match in re.finditer(pattern, line):
                value = float(match.group(1))
                if value == 0:
                    continue
                scaled = value * 0.5 if value < 10 else round(value * 0.5)
                found.append((name, line[:match.start(1)] + f"{scaled:g}" + line[match.end(1):]))
        else:
            match = re.match(pattern, line)
            if match:
                found.append((name, f"{match.group(1)}# {match.group(2)}"))
    return found


def draw(seed, count, only=None):
    """Add count rows for every target file; a line whose text repeats in its file is never drawn."""
    rows = read_table()
    taken = {(row["file"], row["before"], row["operator"]) for row in rows}
    generator = random.Random(seed)
    for relative in sorted(TARGETS):
        if only and relative not in only:
            continue
        path = ROOT / relative
        lines = scoped(path, code_lines(path), SCOPES.get(relative))
        counts = {}
        for line in path.read_text().splitlines():
            counts[line.strip()] = counts.get(line.strip(), 0) + 1
        lines = [(number, line) for number, line in lines if counts[line.strip()] == 1 and mutations(path, line)]
        added = 0
        for _ in range(1000):
            if added == count or not lines:
                break
            number, line = generator.choice(lines)
            operator, after = generator.choice(mutations(path, line))
            key = (relative, line.strip(), operator)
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

    # the signoff and check rows read the routed reduced block from the build folder
    (target / "build").mkdir()
    link_layout(target)


def link_layout(target):
    source = ROOT / "build" / "imgpipe_reduced"
    link = target / "build" / "imgpipe_reduced"
    if source.exists() and not link.is_symlink():
        link.symlink_to(source.resolve())


def locate(path, row):
    """Line number of the row's text in the file, nearest the line it was drawn on, or None."""
    numbers = [number for number, line in enumerate(path.read_text().splitlines(), start=1)
               if line.strip() == row["before"]]
    if not numbers:
        return None
    return min(numbers, key=lambda number: abs(number - int(row["line"])))


def builds(path):
    """None if the planted file still parses, else the reason."""
    text = path.read_text()
    if kind(path) == "python":
        try:
            compile(text, str(path), "exec")
        except SyntaxError as error:
            return f"{error.msg} at line {error.lineno}"
        return None
    script = "set stream [open [lindex $argv 0]]\nexit [expr {[info complete [read $stream]] ? 0 : 1}]\n"
    completed = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=script, text=True,
                               capture_output=True, timeout=60)
    return None if completed.returncode == 0 else "unbalanced Tcl"


def plant(copy, row, number):
    path = copy / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    line = lines[number - 1]
    indent = line[: len(line) - len(line.lstrip())]
    lines[number - 1] = indent + row["after"] + "\n"
    path.write_text("".join(lines))
    return builds(path)


def run_check(copy, command, log):
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, shell=True, cwd=copy, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=1200).returncode
        except subprocess.TimeoutExpired:
            stream.write("\nfaults: the check timed out\n")
            status = 124
    return status, time.monotonic() - started


def try_row(row, work):
    """(verdict, seconds, note) of one row planted in its own copy."""
    copy = work / row["id"]
    copy_tree(copy)
    try:
        number = locate(copy / row["file"], row)
        if number is None:
            return "left", 0.0, f"left: the text is gone from {row['file']}"
        problem = plant(copy, row, number)
        if problem:
            return "left", 0.0, f"left: the planted copy does not build ({problem})"
        status, seconds = run_check(copy, row["check"], work / f"{row['id']}.log")
        return ("caught" if status != 0 else "missed"), seconds, f"line {number}"
    finally:
        shutil.rmtree(copy, ignore_errors=True)


def wait_for(path):
    """True once path exists, False after LAYOUT_WAIT_SECONDS."""
    deadline = time.monotonic() + LAYOUT_WAIT_SECONDS
    if not path.exists():
        print(f"faults: waiting for {path} before the rows on the routed block", flush=True)
    while not path.exists():
        if time.monotonic() > deadline:
            return False
        time.sleep(5)
    return True


def run(only, jobs, layout_ready=None):
    rows = read_table()
    if not rows:
        print("faults: table.tsv has no rows")
        return 1
    chosen = [row for row in rows if not only or row["id"] in only]

    # equivalent rows and rows that left stay listed and are not planted
    active = []
    for row in chosen:
        if row["status"].startswith(("equivalent", "left")):
            print(f"faults: {row['id']} {row['file']}:{row['line']} {row['operator']}: {row['status']}")
        else:
            active.append(row)
    work = ROOT / "build" / "faults"
    work.mkdir(parents=True, exist_ok=True)

    # the check comes from the target list, so a row keeps its fault when a check is improved
    for row in active:
        row["check"] = TARGETS[row["file"]]

    # rows without the layout first, then the rows that read the routed block
    caught, missed, listed, left = [], [], [], []
    clean = work / "clean"
    copy_tree(clean)
    for needs_layout in (False, True):
        rows_now = [row for row in active if (row["file"] in LAYOUT_TARGETS) == needs_layout]
        if not rows_now:
            continue
        if needs_layout:
            if layout_ready and not wait_for(Path(layout_ready)):
                print(f"faults: FAIL, {layout_ready} did not appear within {LAYOUT_WAIT_SECONDS} s")
                return 1
            link_layout(clean)

        # each check passes on a clean copy first
        for command in sorted({row["check"] for row in rows_now}):
            status, seconds = run_check(clean, command, work / "clean.log")
            if status != 0:
                print(f"faults: FAIL, the check fails on a clean copy: {command} (see {work / 'clean.log'})")
                return 1
            print(f"faults: clean copy passes {' '.join(command.split()[:4])} ... in {seconds:.0f} s", flush=True)

        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = {pool.submit(try_row, row, work): row for row in rows_now}
            for future in concurrent.futures.as_completed(futures):
                row = futures[future]
                verdict, seconds, note = future.result()
                where = f"{row['id']} {row['file']}:{row['line']} {row['operator']}"
                if verdict == "left":
                    row["status"] = note
                    left.append(row)
                    print(f"faults: {where}: {note}; the row leaves the table", flush=True)
                elif verdict == "caught":
                    caught.append(row)
                    print(f"faults: {where}: caught at {note} ({seconds:.0f} s)", flush=True)
                elif row["status"].startswith("listed miss"):
                    listed.append(row)
                    print(f"faults: {where}: missed at {note}, {row['status']} ({seconds:.0f} s)", flush=True)
                else:
                    missed.append(row)
                    print(f"faults: {where}: MISSED at {note} ({seconds:.0f} s)", flush=True)
    shutil.rmtree(clean, ignore_errors=True)

    # a row that left keeps its reason in the table
    if left:
        write_table(rows)
        print(f"faults: {len(left)} rows left the table; {TABLE} now says why")
    problems = len(missed)
    if not only:
        if len(caught) < 3:
            print(f"faults: only {len(caught)} faults were caught; at least three are needed")
            problems += 1
        if not any(row["file"].startswith(SETTINGS) for row in caught):
            print("faults: no fault in the constraints or flow settings was caught")
            problems += 1
    print(f"faults: {len(caught)} caught, {len(missed)} missed, {len(listed)} listed misses, "
          f"{len(left)} left the table")
    return 0 if problems == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("draw")
    command.add_argument("--seed", type=int, required=True)
    command.add_argument("--count", type=int, required=True)
    command.add_argument("--only", nargs="*", help="draw only in these target files")
    command = commands.add_parser("run")
    command.add_argument("--only", nargs="*")
    command.add_argument("--jobs", type=int, default=3)
    command.add_argument("--layout-ready", help="file whose existence means that the routed reduced block is built")
    args = parser.parse_args()
    if args.command == "draw":
        return draw(args.seed, args.count, args.only)
    return run(args.only, args.jobs, args.layout_ready)


if __name__ == "__main__":
    sys.exit(main())
