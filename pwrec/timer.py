# Timer processes

from __future__ import annotations

import collections
import itertools
import os
import queue
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

from .changes import read_changes

TCL_DIR = Path(__file__).resolve().parent / "tcl"
SENTINEL = "@@pwrec "
READY = "@@pwrec ready"
DEFAULT_TIMEOUT = 1800.0
START_TIMEOUT = 120.0
LOG_TAIL = 30


class TimerError(RuntimeError):
    def __init__(self, scenario, message, log_tail=()):
        self.scenario = scenario
        self.log_tail = list(log_tail)
        text = f"timer {scenario}: {message}"
        if self.log_tail:
            text += "\nlast lines of its log:\n" + "\n".join(f"  {line}" for line in self.log_tail)
        super().__init__(text)


def progress(message):
    print(f"pwrec timer: {message}", file=sys.stderr, flush=True)


# Tcl quoting

_SPECIAL = set(' \t{}[]$\\";')


def tcl_word(value):
    text = str(value)
    if "\n" in text or "\r" in text:
        raise ValueError(f"line break in Tcl word {text!r}")
    if text == "":
        return "{}"
    if not any(character in _SPECIAL for character in text):
        return text
    return "".join("\\" + character if character in _SPECIAL else character for character in text)


def tcl_list(values):
    return " ".join(tcl_word(value) for value in values)


def tcl_split(text):
    """Split a Tcl list into its elements (braces, quotes and backslashes)."""
    items = []
    index = 0
    length = len(text)
    while True:
        while index < length and text[index].isspace():
            index += 1
        if index >= length:
            return items
        if text[index] == "{":
            depth = 1
            index += 1
            start = index
            while index < length and depth:
                if text[index] == "\\":
                    index += 2
                    continue
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                raise ValueError(f"unbalanced braces in {text!r}")
            items.append(text[start:index - 1])
            continue
        quoted = text[index] == '"'
        if quoted:
            index += 1
        word = []
        while index < length:
            character = text[index]
            if character == "\\" and index + 1 < length:
                following = text[index + 1]
                word.append({"n": "\n", "t": "\t"}.get(following, following))
                index += 2
                continue
            if quoted and character == '"':
                index += 1
                break
            if not quoted and character.isspace():
                break
            word.append(character)
            index += 1
        items.append("".join(word))


def parse_number(text):
    if text in ("-", ""):
        return None
    for kind in (int, float):
        try:
            return kind(text)
        except ValueError:
            pass
    return text


LIST_KEYS = {"cells", "side"}


def parse_result(text):
    words = tcl_split(text)
    if len(words) % 2:
        return words
    result = {}
    for index in range(0, len(words), 2):
        key, value = words[index], words[index + 1]
        result[key] = tcl_split(value) if key in LIST_KEYS else parse_number(value)
    return result


def write_settings(path, settings):
    lines = []
    for key, value in settings.items():
        if isinstance(value, dict):
            value = tcl_list(itertools.chain.from_iterable(value.items()))
        elif isinstance(value, (list, tuple)):
            value = tcl_list(value)
        lines.append(f"{key} {tcl_word(value)}")
    Path(path).write_text("\n".join(lines) + "\n", encoding="utf-8")


# One timer process

class Timer:
    def __init__(self, scenario, settings, work_dir, timeout=DEFAULT_TIMEOUT, openroad="openroad"):
        self.scenario = scenario
        self.settings = dict(settings)
        self.work_dir = Path(work_dir)
        self.timeout = timeout
        self.openroad = openroad
        self.log_path = self.work_dir / f"{scenario}.log"
        self.process = None
        self._replies = queue.Queue()
        self._tail = collections.deque(maxlen=LOG_TAIL)
        self._sequence = itertools.count(1)
        self._reader = None
        self._pending = set()

    # Process control

    def start(self, timeout=START_TIMEOUT):
        if self.process is not None:
            raise TimerError(self.scenario, "already started")
        self.work_dir.mkdir(parents=True, exist_ok=True)
        log = open(self.log_path, "w", encoding="utf-8", errors="replace")
        try:
            self.process = subprocess.Popen(
                [self.openroad, "-no_init", "-no_splash", "-exit", str(TCL_DIR / "server.tcl")],
                stdin=subprocess.PIPE, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                cwd=self.work_dir, text=True, encoding="utf-8", errors="replace", bufsize=1)
        except OSError as error:
            log.close()
            raise TimerError(self.scenario, f"cannot start {self.openroad}: {error}") from None
        self._reader = threading.Thread(target=self._read, args=(log,), daemon=True,
                                        name=f"timer-{self.scenario}")
        self._reader.start()
        self._wait_reply("ready", timeout)
        return self

    def _read(self, log):
        try:
            for line in self.process.stdout:
                line = line.rstrip("\n")
                log.write(line + "\n")
                log.flush()
                if line.startswith(SENTINEL):
                    self._replies.put(line)
                else:
                    self._tail.append(line)
        finally:
            log.close()
            self._replies.put(None)

    def _fail(self, message):
        tail = list(self._tail)
        self.kill()
        raise TimerError(self.scenario, message, tail)

    def _wait_reply(self, sequence, timeout):
        deadline = time.monotonic() + timeout
        while True:
            remaining = deadline - time.monotonic()
            if remaining <= 0:
                self._fail(f"no reply to request {sequence} within {timeout:.0f} s")
            try:
                line = self._replies.get(timeout=remaining)
            except queue.Empty:
                continue
            if line is None:
                code = self.process.wait()
                self._fail(f"process ended with exit code {code} while waiting for request {sequence}")
            if sequence == "ready":
                if line.strip() == READY:
                    return None
                self._fail(f"unexpected first reply: {line}")
            words = line[len(SENTINEL):].split(" ", 3)
            if len(words) < 3:
                self._fail(f"malformed reply: {line}")
            if words[0] != str(sequence):
                self._fail(f"reply to request {words[0]} while waiting for {sequence}: {line}")
            status, elapsed = words[1], words[2]
            payload = tcl_split(words[3])[0] if len(words) > 3 and words[3].strip() else ""
            if status == "file":
                reply_path = Path(payload)
                try:
                    payload = tcl_split(reply_path.read_text(encoding="utf-8"))[0]
                    reply_path.unlink()
                except (OSError, ValueError, IndexError) as error:
                    self._fail(f"reply file {reply_path} of request {sequence} unreadable: {error}")
                status = "ok"
            if status != "ok":
                raise TimerError(self.scenario, f"request {sequence} failed: {payload}", list(self._tail))
            return parse_result(payload), int(elapsed)

    def kill(self):
        if self.process is not None and self.process.poll() is None:
            self.process.kill()
            self.process.wait()

    @property
    def alive(self):
        return self.process is not None and self.process.poll() is None

    # Requests

    def send(self, command, *args):
        if not self.alive:
            raise TimerError(self.scenario, "process is not running", list(self._tail))
        sequence = next(self._sequence)
        line = tcl_list([sequence, command, *args])
        try:
            self.process.stdin.write(line + "\n")
            self.process.stdin.flush()
        except (BrokenPipeError, OSError) as error:
            self._fail(f"cannot send '{command}': {error}")
        self._pending.add(sequence)
        return sequence

    def wait(self, sequence, timeout=None):
        self._pending.discard(sequence)
        result, _ = self._wait_reply(sequence, self.timeout if timeout is None else timeout)
        return result

    def command(self, command, *args, timeout=None):
        return self.wait(self.send(command, *args), timeout)

    def send_load(self):
        settings_path = self.work_dir / f"{self.scenario}.load.tcl"
        write_settings(settings_path, self.settings)
        return self.send("load", str(settings_path))

    def load(self, timeout=None):
        return self.wait(self.send_load(), timeout)

    def close(self, timeout=60.0):
        if self.process is None:
            return
        try:
            if self.alive and not self._pending:
                self.wait(self.send("quit"), timeout)
                self.process.wait(timeout=timeout)
        except (TimerError, subprocess.TimeoutExpired):
            pass
        finally:
            self.kill()
            if self.process.stdin:
                try:
                    self.process.stdin.close()
                except OSError:
                    pass
            if self._reader is not None:
                self._reader.join(timeout=10)

    def __enter__(self):
        if self.process is None:
            self.start()
        return self

    def __exit__(self, *exc):
        self.close()
        return False


# Scenario settings

def scenario_settings(config, spef_path):
    """Settings of every timing scenario and of the typical process, in start order."""
    modes = list(config.modes)
    if not modes:
        raise ValueError("configuration has no mode")
    processes = len(modes) * 2 + 1
    threads = max(1, int(config.threads) // processes)
    common = {
        "database": str(config.database),
        "set_rc": str(config.set_rc),
        "spef": str(Path(spef_path).resolve()),
        "dont_touch": list(config.dont_touch),
        "threads": threads,
    }

    settings = {}
    for mode in modes:
        for role in ("slow", "fast"):
            corner = config.corner(role)
            name = f"{mode.name}_{role}"
            settings[name] = dict(common, scenario=name, role=role,
                                  liberty=[str(path) for path in corner.liberty],
                                  macro_liberty=[str(path) for path in corner.macro_liberty],
                                  sdc=[str(path) for path in mode.sdc], vars=dict(mode.vars))
    corner = config.corner("typical")
    settings["typical"] = dict(common, scenario="typical", role="typical",
                               liberty=[str(path) for path in corner.liberty],
                               macro_liberty=[str(path) for path in corner.macro_liberty],
                               sdc=[str(path) for path in modes[0].sdc], vars=dict(modes[0].vars))
    return settings


def extract_spef(config, spef_path, log_dir, timeout=DEFAULT_TIMEOUT, openroad="openroad"):
    """Extract the start database once with the platform RC rules."""
    spef_path = Path(spef_path).resolve()
    log_dir = Path(log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    corner = config.corner("typical")
    environment = dict(os.environ,
                       PWREC_LIBERTY=tcl_list(str(path) for path in corner.liberty),
                       PWREC_DATABASE=str(config.database),
                       PWREC_RC_RULES=str(config.rc_rules),
                       PWREC_SET_RC=str(config.set_rc),
                       PWREC_SPEF=str(spef_path))
    log_path = log_dir / "extract.log"
    progress(f"extracting {config.database} into {spef_path}")
    with open(log_path, "w", encoding="utf-8") as log:
        try:
            code = subprocess.run([openroad, "-no_init", "-no_splash", "-exit",
                                   str(TCL_DIR / "extract.tcl")],
                                  stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT,
                                  cwd=log_dir, env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    if code != 0 or not spef_path.is_file():
        tail = log_path.read_text(errors="replace").splitlines()[-LOG_TAIL:]
        reason = "timed out" if code is None else f"exit code {code}"
        raise TimerError("extract", f"extraction failed ({reason})", tail)
    return spef_path


# Parasitics of merged nets

_ESCAPE = re.compile(r"\\(.)")
_NODE = re.compile(r"^\*(\d+)(?::(\S+))?$")
_MAP_ENTRY = re.compile(r"^\*(\d+)\s+(\S+)")


def unescape(name):
    return _ESCAPE.sub(r"\1", name) if "\\" in name else name


class SpefText:
    """Raw access to the D_NET sections of an OpenRCX SPEF, by OpenDB name."""

    def __init__(self, path):
        self.path = Path(path)
        self.lines = self.path.read_text(encoding="utf-8", errors="replace").split("\n")
        self.header = []
        self.names = {}
        self.indices = {}
        self.sections = {}
        part = "header"
        start = None
        for number, line in enumerate(self.lines):
            if line.startswith("*NAME_MAP"):
                part = "map"
            elif line.startswith("*PORTS") or line.startswith("*POWER_NETS") \
                    or line.startswith("*GROUND_NETS"):
                part = "other"
            elif line.startswith("*D_NET"):
                part = "nets"
                start = number
            elif part == "header":
                self.header.append(line)
            elif part == "map":
                match = _MAP_ENTRY.match(line)
                if match:
                    index, name = match.group(1), match.group(2).strip()
                    self.names[index] = name
                    self.indices.setdefault(unescape(name), index)
            elif part == "nets" and line.startswith("*END") and start is not None:
                token = self.lines[start].split()[1]
                self.sections[token.lstrip("*")] = (start, number)
                start = None
        if not self.names:
            raise TimerError("spef", f"{self.path}: no name map, only mapped SPEF is supported")

    def index(self, db_name):
        index = self.indices.get(unescape(db_name))
        if index is None:
            raise TimerError("spef", f"{self.path}: no name map entry for {db_name}")
        return index

    def section(self, net_name):
        index = self.index(net_name)
        if index not in self.sections:
            raise TimerError("spef", f"{self.path}: no D_NET for {net_name}")
        first, last = self.sections[index]
        return self.lines[first:last + 1]

    def name(self, token):
        # Spell a node with names so that a fragment needs no name map
        match = _NODE.match(token)
        if not match:
            return token
        name = self.names.get(match.group(1))
        if name is None:
            raise TimerError("spef", f"{self.path}: node {token} has no name map entry")
        return name if match.group(2) is None else f"{name}:{match.group(2)}"


def merged_net_section(spef, root_net, member_nets, buffers, resistance_scale=1.0):
    """Join the extracted networks of a surviving net and the output nets of
    its removed buffers. buffers lists (inst, input_pin, output_pin).

    Each removed buffer's input and output pins become one junction node of
    its own, so a chain of removed buffers keeps every wire between them.
    Every resistance is multiplied by resistance_scale, the allowance for
    the router's rebuilt net."""
    root = spef.index(root_net)
    sections = [spef.section(root_net)] + [spef.section(net) for net in member_nets]

    # Number new nodes above every node the root net already uses
    highest = 0
    for section in sections:
        for token in " ".join(section).split():
            match = _NODE.match(token)
            if match and match.group(2) and match.group(2).isdigit():
                highest = max(highest, int(match.group(2)))
    next_node = highest + 1
    shorted = {}
    for inst, input_pin, output_pin in buffers:
        junction = f"*{root}:{next_node}"
        next_node += 1
        for pin in (input_pin, output_pin):
            shorted[f"*{spef.index(inst)}:{pin}"] = junction
    renamed = {}

    def rename(token, own):
        nonlocal next_node
        if token in shorted:
            return shorted[token]
        match = _NODE.match(token)
        if match and match.group(1) in own and match.group(1) != root and match.group(2):
            if token not in renamed:
                renamed[token] = f"*{root}:{next_node}"
                next_node += 1
            return renamed[token]
        return token

    member_indices = {spef.index(net) for net in member_nets}
    total = 0.0
    connections, caps, resistors = [], [], []
    for section in sections:
        total += float(section[0].split()[2])
        part = None
        for line in section[1:]:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                part = words[0]
                continue
            if part == "*CONN" and words[0] in ("*I", "*P"):
                if words[1] in shorted:
                    continue
                connections.append([words[0], rename(words[1], member_indices)] + words[2:])
            elif part == "*CAP" and len(words) in (3, 4):
                nodes = [rename(word, member_indices) for word in words[1:-1]]
                caps.append(nodes + [words[-1]])
            elif part == "*RES" and len(words) >= 4:
                ohms = words[3] if resistance_scale == 1.0 else f"{float(words[3]) * resistance_scale:g}"
                resistors.append([rename(words[1], member_indices), rename(words[2], member_indices), ohms])

    # Spell every node with names
    def spell(token):
        return spef.name(token) if token.startswith("*") and token[1:2].isdigit() else token

    lines = [f"*D_NET {spef.names[root]} {total:g}", "*CONN"]
    for words in connections:
        lines.append(" ".join([words[0], spell(words[1])] + words[2:]))
    lines.append("*CAP")
    for number, words in enumerate(caps, start=1):
        lines.append(" ".join([str(number)] + [spell(word) for word in words[:-1]] + [words[-1]]))
    lines.append("*RES")
    for number, words in enumerate(resistors, start=1):
        lines.append(" ".join([str(number), spell(words[0]), spell(words[1]), words[2]]))
    lines.append("*END")
    return lines


def merged_nets_spef(spef, removals, path, resistance_scale=1.0):
    """Write one SPEF with the joined network of every net merged by removals.

    removals holds rows (inst, master, input_pin, output_pin, in_net, out_net)
    in the order the buffers were removed, and resistance_scale multiplies
    every resistance of the merged nets. Returns the number of nets written.
    """
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for inst, master, input_pin, output_pin, in_net, out_net in removals:
        parent[find(out_net)] = find(in_net)
    groups = {}
    for inst, master, input_pin, output_pin, in_net, out_net in removals:
        root = find(in_net)
        group = groups.setdefault(root, {"members": [], "buffers": []})
        for net in (in_net, out_net):
            if net != root and net not in group["members"]:
                group["members"].append(net)
        group["buffers"].append((inst, input_pin, output_pin))

    lines = [line for line in spef.header if line.strip()]
    for root, group in groups.items():
        lines.append("")
        lines.extend(merged_net_section(spef, root, group["members"], group["buffers"], resistance_scale))
    Path(path).write_text("\n".join(lines) + "\n", encoding="utf-8")
    return len(groups)


# All timer processes

class TimerPool:
    def __init__(self, config, spef_path, work_dir, timeout=DEFAULT_TIMEOUT, openroad="openroad",
                 rebuilt_net=(1.0, 1.0)):
        self.config = config
        # (late, early) resistance scale of merged nets: the slow timers take
        # the late one and the fast timers the early one, each for the check
        # that binds at its corner
        self.rebuilt_net = (float(rebuilt_net[0]), float(rebuilt_net[1]))
        self.spef_path = Path(spef_path)
        self.work_dir = Path(work_dir)
        self.timeout = timeout
        settings = scenario_settings(config, spef_path)
        self.scenarios = [name for name in settings if name != "typical"]
        self.timers = {name: Timer(name, value, self.work_dir, timeout, openroad)
                       for name, value in settings.items()}
        self._request = itertools.count(1)
        self._spef_text = None

    def start(self):
        if not self.spef_path.is_file():
            raise TimerError("pool", f"parasitics {self.spef_path} not found")
        started = time.monotonic()
        progress(f"starting {len(self.timers)} timer processes")
        try:
            for timer in self.timers.values():
                timer.start()
            results = self.command("load")
        except BaseException:
            self.close()
            raise
        for name, result in results.items():
            if isinstance(result, dict) and result.get("unannotated"):
                progress(f"{name}: {result['unannotated']} drivers without parasitics")
        progress(f"timers loaded in {time.monotonic() - started:.0f} s")
        return results

    def command(self, command, *args, names=None, timeout=None):
        """Send one request to several timers at once and gather every reply."""
        names = list(self.timers) if names is None else list(names)
        sequences = {}
        errors = []
        for name in names:
            timer = self.timers[name]
            try:
                if command == "load":
                    sequences[name] = timer.send_load()
                else:
                    sequences[name] = timer.send(command, *args)
            except TimerError as error:
                errors.append(error)
        results = {}
        for name, sequence in sequences.items():
            try:
                results[name] = self.timers[name].wait(sequence, timeout)
            except TimerError as error:
                errors.append(error)
        if errors:
            if len(errors) > 1:
                progress(f"{command} failed in {', '.join(error.scenario for error in errors)}")
            raise errors[0]
        return results

    # Exports

    def export(self, out_root):
        out_root = Path(out_root).resolve()
        started = time.monotonic()
        progress(f"full export into {out_root}")
        targets = {name: out_root / name for name in self.timers}
        sequences = {}
        for name, timer in self.timers.items():
            request = "cells" if name == "typical" else "export"
            sequences[name] = timer.send(request, str(targets[name]))
        self._gather(sequences)
        progress(f"export done in {time.monotonic() - started:.0f} s")
        return targets

    def export_pins(self, pins, out_root):
        out_root = Path(out_root).resolve()
        pins = list(dict.fromkeys(pins))
        list_path = self.work_dir / f"pins.{next(self._request)}.txt"
        list_path.parent.mkdir(parents=True, exist_ok=True)
        list_path.write_text("".join(f"{pin}\n" for pin in pins), encoding="utf-8")
        progress(f"partial export of {len(pins)} pins into {out_root}")
        targets = {name: out_root / name for name in self.scenarios}
        sequences = {name: self.timers[name].send("export_pins", str(targets[name]), str(list_path))
                     for name in self.scenarios}
        self._gather(sequences)
        return targets

    def _gather(self, sequences, timeout=None):
        errors = []
        results = {}
        for name, sequence in sequences.items():
            try:
                results[name] = self.timers[name].wait(sequence, timeout)
            except TimerError as error:
                errors.append(error)
        if errors:
            raise errors[0]
        return results

    # Edits

    def apply(self, changes_path):
        changes = read_changes(changes_path)
        progress(f"applying {len(changes.edits)} edits from {changes_path}")
        results = self.command("apply", str(Path(changes_path).resolve()))
        if changes.removals():
            self._join_parasitics()
        return results

    def revert(self, changes_path):
        changes = read_changes(changes_path)
        progress(f"reverting {len(changes.edits)} edits from {changes_path}")
        results = self.command("revert", str(Path(changes_path).resolve()))
        if changes.removals():
            self._join_parasitics()
        return results

    def _join_parasitics(self):
        # The timer drops the parasitics of a net whose pins change. Give
        # every merged net the input and output networks joined at the
        # removed buffer's pins, as the router will leave them.
        request = next(self._request)
        folder = self.work_dir
        removals_path = folder / f"removed.{request}.tsv"
        self.command("removals", str(removals_path), names=[self.scenarios[0]])
        with open(removals_path, encoding="utf-8") as stream:
            rows = [line.rstrip("\n").split("\t") for line in stream][1:]
        if not rows:
            return 0
        if self._spef_text is None:
            self._spef_text = SpefText(self.spef_path)
        late, early = self.rebuilt_net
        if late == early:
            fragment = folder / f"merged.{request}.spef"
            count = merged_nets_spef(self._spef_text, rows, fragment, late)
            self.command("read_parasitics", str(fragment))
        else:
            fast = [name for name in self.timers if name.endswith("_fast")]
            slow = [name for name in self.timers if name not in fast]
            sequences = {}
            for names, scale, tag in ((slow, late, "late"), (fast, early, "early")):
                fragment = folder / f"merged.{request}.{tag}.spef"
                count = merged_nets_spef(self._spef_text, rows, fragment, scale)
                sequences.update({name: self.timers[name].send("read_parasitics", str(fragment)) for name in names})
            self._gather(sequences)
        progress(f"joined the parasitics of {count} merged nets"
                 + (f", resistance times {late:g} late and {early:g} early" if (late, early) != (1.0, 1.0) else ""))
        return count

    # Figures

    def endpoints(self):
        folder = self.work_dir / f"endpoints.{next(self._request)}"
        folder.mkdir(parents=True, exist_ok=True)
        sequences = {name: self.timers[name].send("endpoints", str(folder / f"{name}.tsv"))
                     for name in self.scenarios}
        self._gather(sequences)
        return {name: read_endpoints(folder / f"{name}.tsv") for name in self.scenarios}

    def failing(self):
        """{(scenario, pin, check): slack} of every endpoint below zero slack."""
        folder = self.work_dir / f"failing.{next(self._request)}"
        folder.mkdir(parents=True, exist_ok=True)
        sequences = {name: self.timers[name].send("failing", str(folder / f"{name}.tsv"))
                     for name in self.scenarios}
        counts = self._gather(sequences)
        state = {}
        for name in self.scenarios:
            path = folder / f"{name}.tsv"
            with open(path, encoding="utf-8") as stream:
                header = stream.readline().rstrip("\n").split("\t")
                if header != ["check", "pin", "slack"]:
                    raise TimerError(name, f"{path}: unexpected header {header}")
                rows = 0
                for number, line in enumerate(stream, start=2):
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != 3 or fields[0] not in ("setup", "hold"):
                        raise TimerError(name, f"{path}:{number}: expected check, pin and slack")
                    state[name, fields[1], fields[0]] = float(fields[2])
                    rows += 1
            reply = counts[name][0] if isinstance(counts[name], tuple) else counts[name]
            if not isinstance(reply, dict) or reply.get("failing") != rows:
                raise TimerError(name, f"{path}: {rows} rows against the reply {reply}")
        shutil.rmtree(folder)
        return state

    def violators(self):
        """{scenario: {(check, pin): (net, limit, value, slack)}} of every slew, capacitance and fanout violator."""
        folder = self.work_dir / f"violators.{next(self._request)}"
        folder.mkdir(parents=True, exist_ok=True)
        sequences = {name: self.timers[name].send("violators", str(folder / f"{name}.tsv"))
                     for name in self.scenarios}
        self._gather(sequences)
        return {name: read_violators(folder / f"{name}.tsv") for name in self.scenarios}

    def summary(self):
        timing = self.command("wns_tns", names=self.scenarios)
        checks = self.command("check_types", names=self.scenarios)
        leakage = self.command("leakage", names=["typical"])
        figures = {}
        for name in self.scenarios:
            figures[name] = {**timing[name], **checks[name]}
        figures["typical"] = leakage["typical"]
        return figures

    def close(self):
        for timer in self.timers.values():
            timer.close()

    def __enter__(self):
        self.start()
        return self

    def __exit__(self, *exc):
        self.close()
        return False


def read_endpoints(path):
    path = Path(path)
    endpoints = {}
    with open(path, encoding="utf-8") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["pin", "clock", "setup_slack", "hold_slack"]:
            raise TimerError(path.stem, f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise TimerError(path.stem, f"{path}:{number}: expected 4 fields, found {len(fields)}")
            setup, hold = (None if value == "-" else float(value) for value in fields[2:])
            endpoints[fields[0]] = (setup, hold)
    return endpoints


VIOLATOR_HEADER = ["check", "pin", "net", "limit", "value", "slack"]


def read_violators(path):
    """{(check, pin): (net, limit, value, slack)} from a violator table of a timer or a judgement."""
    path = Path(path)
    violators = {}
    with open(path, encoding="utf-8") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != VIOLATOR_HEADER:
            raise TimerError(path.stem, f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ("slew", "cap", "fanout"):
                raise TimerError(path.stem, f"{path}:{number}: unreadable violator row {line.strip()!r}")
            try:
                limit, value, slack = (float(field) for field in fields[3:])
            except ValueError:
                raise TimerError(path.stem, f"{path}:{number}: unreadable number in {line.strip()!r}") from None
            key = (fields[0], fields[1])
            if key not in violators or slack < violators[key][3]:
                violators[key] = (fields[2], limit, value, slack)
    return violators
