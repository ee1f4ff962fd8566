# Change list replay

from __future__ import annotations

import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import threading
import time
from pathlib import Path

from pwrec import config as config_module
from pwrec.changes import ChangeListError, read_changes, sha256_file

TCL_DIR = Path(__file__).resolve().parent / "tcl"
ROLES = ("slow", "typical", "fast")

# ASAP7 routing layers as the platform's fastroute.tcl sets them
SIGNAL_LAYERS = "M2-M7"
CLOCK_LAYERS = "M4-M7"

REFUSED = 3


class ReplayError(RuntimeError):
    pass


class ReplayRefused(ReplayError):
    def __init__(self, message, line=None):
        super().__init__(message)
        self.line = line


def log(tool, message):
    print(f"pwrec {tool}: {message}", flush=True)


# Settings

def _environment():
    environment = dict(os.environ)
    if "PLATFORM_DIR" not in environment and "FLOW_HOME" in environment:
        environment["PLATFORM_DIR"] = os.path.join(environment["FLOW_HOME"], "platforms", "asap7")
    return environment


def load_settings(config):
    """The parts of a pass configuration that replay and judge use, as plain values.

    config is a loaded configuration or the path of its TOML file.
    """
    if isinstance(config, dict) and "_resolved" in config:
        return config
    if isinstance(config, (str, os.PathLike)):
        try:
            config = config_module.load(config)
        except config_module.ConfigError as error:
            raise ReplayError(str(error)) from None
    try:
        settings = {
            "_resolved": True,
            "name": config.name,
            "rc_rules": str(config.rc_rules),
            "set_rc": str(config.set_rc),
            "dont_use": list(config.dont_use),
            "dont_touch": list(config.dont_touch),
            "threads": int(config.threads),
            "modes": [{"name": mode.name, "sdc": [str(path) for path in mode.sdc], "vars": dict(mode.vars)}
                      for mode in config.modes],
            "corners": {corner.role: {"name": corner.name, "role": corner.role,
                                      "liberty": [str(path) for path in corner.liberty],
                                      "macro_liberty": [str(path) for path in corner.macro_liberty]}
                        for corner in config.corners},
        }
    except AttributeError as error:
        raise ReplayError(f"configuration lacks a field: {error}") from None
    missing = [role for role in ROLES if role not in settings["corners"]]
    if missing:
        raise ReplayError(f"configuration has no corner of role {', '.join(missing)}")
    if not settings["modes"]:
        raise ReplayError("configuration names no mode")
    for key in ("rc_rules", "set_rc"):
        if not Path(settings[key]).is_file():
            raise ReplayError(f"configuration: {key} file {settings[key]} not found")
    for mode in settings["modes"]:
        if not re.fullmatch(r"[A-Za-z0-9]+", mode["name"]):
            raise ReplayError(f"configuration: mode name '{mode['name']}' must be letters and digits")
    return settings


# OpenROAD runs

def tcl_word(value):
    text = str(value)
    if text and not re.search(r"[\s{}\[\]$\"\\;]", text):
        return text
    return "".join("\\" + character if character in "{}[]$\"\\; \t" else character
                   for character in text).replace("\n", "\\n")


def tcl_list(values):
    return " ".join(tcl_word(value) for value in values)


def write_tcl_settings(path, values):
    """Write `set name value` lines; list values become Tcl lists of words or nested lists."""
    lines = []
    for name, value in values.items():
        if isinstance(value, (list, tuple)):
            items = []
            for item in value:
                if isinstance(item, (list, tuple)):
                    items.append("[list " + " ".join(
                        "[list " + tcl_list(part) + "]" if isinstance(part, (list, tuple)) else tcl_word(part)
                        for part in item) + "]")
                else:
                    items.append(tcl_word(item))
            lines.append(f"set {name} [list {' '.join(items)}]")
        else:
            lines.append(f"set {name} {tcl_word(value)}")
    Path(path).write_text("\n".join(lines) + "\n", encoding="utf-8")


def run_openroad(tool, script, settings_file, log_path, echo_prefix, timeout=None, cwd=None):
    """Run one OpenROAD process with its output in log_path; return the exit code."""
    if shutil.which("openroad") is None:
        raise ReplayError(f"{tool}: openroad is not on PATH")
    wrapper = Path(settings_file).with_suffix(".run.tcl")
    wrapper.write_text(f"source {tcl_word(settings_file)}\nsource {tcl_word(script)}\n", encoding="utf-8")
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(wrapper)]

    # echo progress, keep everything in the log
    started = time.monotonic()
    with open(log_path, "w", encoding="utf-8") as log_stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", env=_environment(), cwd=cwd)
        watchdog = None
        if timeout:
            watchdog = threading.Timer(timeout, process.kill)
            watchdog.start()
        for line in process.stdout:
            log_stream.write(line)
            if echo_prefix and line.startswith(echo_prefix):
                print(line.rstrip("\n"), flush=True)
        code = process.wait()
        if watchdog:
            watchdog.cancel()
    if timeout and time.monotonic() - started >= timeout:
        raise ReplayError(f"{tool}: OpenROAD ran past {timeout} s, see {log_path}")
    return code


# Replay

def _edit_lines(path):
    numbers = []
    for number, raw in enumerate(Path(path).read_text(encoding="utf-8").splitlines(), start=1):
        if raw.strip() and not raw.startswith("#"):
            numbers.append(number)
    return numbers


def replay(changes_path, start_odb, out_dir, config, timeout=None, force_route=False, check_only=False):
    """Replay a change list on a copy of the start database and route it.

    Writes OUT/result.odb, result.def, result.spef, route.json and
    replay.log, and returns the route figures. A refused change list
    raises ReplayRefused and leaves OUT untouched. With check_only, every
    edit is checked as a replay checks it and nothing is written.
    """
    started = time.monotonic()
    changes_path = Path(changes_path)
    start_odb = Path(start_odb).resolve()
    out_dir = Path(out_dir).resolve()
    settings = load_settings(config)

    if not start_odb.is_file():
        raise ReplayError(f"start database {start_odb} not found")
    if start_odb.parent == out_dir or out_dir in start_odb.parents:
        raise ReplayError(f"output folder {out_dir} holds the start database")

    # check the header against the database
    log("replay", f"hashing {start_odb}")
    digest = sha256_file(start_odb)
    try:
        changes = read_changes(changes_path, expected_sha256=digest)
    except ChangeListError as error:
        raise ReplayRefused(str(error), error.line) from None
    numbers = _edit_lines(changes_path)
    if len(numbers) != len(changes.edits):
        raise ReplayError(f"{changes_path}: found {len(numbers)} edit lines for {len(changes.edits)} edits")
    edits = [[number, edit.kind, edit.inst, edit.from_master, edit.to_master]
             for number, edit in zip(numbers, changes.edits)]
    log("replay", f"{len(edits)} edits in {changes_path}")

    corner = settings["corners"]["typical"]
    with tempfile.TemporaryDirectory(prefix="pwrec_replay_") as scratch:
        scratch = Path(scratch)
        settings_file = scratch / "settings.tcl"
        write_tcl_settings(settings_file, {
            "start_odb": str(start_odb),
            "out_dir": str(out_dir),
            "edits": edits,
            "liberty": corner["liberty"] + corner["macro_liberty"],
            "modes": [[mode["name"], mode["sdc"], [item for pair in mode["vars"].items() for item in pair]]
                      for mode in settings["modes"]],
            "dont_touch": settings["dont_touch"],
            "dont_use": settings["dont_use"],
            "rc_rules": settings["rc_rules"],
            "set_rc": settings["set_rc"],
            "threads": settings["threads"],
            "route_layers": [SIGNAL_LAYERS, CLOCK_LAYERS],
            "force_route": 1 if force_route else 0,
            "check_only": 1 if check_only else 0,
        })
        log_path = scratch / "replay.log"
        code = run_openroad("replay", TCL_DIR / "replay.tcl", settings_file, log_path,
                                    "pwrec replay:", timeout=timeout)
        text = Path(log_path).read_text(errors="replace")
        if code == REFUSED:
            reasons = re.findall(r"^pwrec replay: refused: line (\d+): (.*)$", text, re.M)
            if not reasons:
                raise ReplayError(f"replay refused the change list but gave no reason, see {log_path}")
            line, reason = reasons[-1]
            raise ReplayRefused(f"{changes_path}:{line}: {reason}", int(line))
        if check_only:
            if code != 0:
                tail = "".join(text.splitlines(True)[-15:])
                raise ReplayError(f"checking the change list failed (exit {code}):\n{tail}")
            return {"edits": len(edits), "checked": True}
        if out_dir.is_dir():
            shutil.copy(log_path, out_dir / "replay.log")
        if code != 0:
            tail = "".join(text.splitlines(True)[-15:])
            raise ReplayError(f"replay failed (exit {code}), see {out_dir / 'replay.log'}:\n{tail}")

    missing = [name for name in ("result.odb", "result.def", "result.spef", "route.json")
               if not (out_dir / name).is_file()]
    if missing:
        raise ReplayError(f"replay wrote no {', '.join(missing)} in {out_dir}")
    with open(out_dir / "route.json", encoding="utf-8") as stream:
        figures = json.load(stream)
    figures["edits"] = len(edits)
    figures["wall_seconds"] = round(time.monotonic() - started, 1)
    figures["start_sha256"] = digest
    with open(out_dir / "route.json", "w", encoding="utf-8") as stream:
        json.dump(figures, stream, indent=2)
        stream.write("\n")
    log("replay", f"done in {figures['wall_seconds']} s, {figures['router_violations']} router violations, "
                  f"{figures.get('held_nets', 0)} dont-touch nets held")
    return figures


def main(argv=None):
    import argparse

    parser = argparse.ArgumentParser(prog="pwrec replay")
    parser.add_argument("config")
    parser.add_argument("changes")
    parser.add_argument("start")
    parser.add_argument("out")
    arguments = parser.parse_args(argv)
    try:
        replay(arguments.changes, arguments.start, arguments.out, arguments.config)
    except ReplayRefused as error:
        print(f"pwrec replay: refused: {error}", file=sys.stderr)
        return 2
    except ReplayError as error:
        print(f"pwrec replay: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
