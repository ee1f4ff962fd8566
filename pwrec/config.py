# pwrec configuration

import fnmatch
import glob
import math
import os
import re
import tomllib
from dataclasses import dataclass, field
from pathlib import Path


class ConfigError(Exception):
    pass


ROLES = ("slow", "typical", "fast")

TOP_KEYS = {"name", "database", "work", "rc_rules", "set_rc", "dont_use", "dont_touch",
            "threads", "overlap_judgements", "guard_band_ps", "mode", "corner", "optimize", "route"}
MODE_KEYS = {"name", "sdc", "vars"}
CORNER_KEYS = {"name", "role", "liberty", "macro_liberty"}
OPTIMIZE_KEYS = {"max_iterations", "timer_update_every", "touched_net_price_pw", "max_touched_nets",
                 "forced_edits", "workers", "rebuilt_net_late", "rebuilt_net_early"}
ROUTE_KEYS = {"max_rounds", "closure_sweeps"}


@dataclass
class Mode:
    name: str
    sdc: list
    vars: dict


@dataclass
class Corner:
    name: str
    role: str
    liberty: list
    macro_liberty: list


@dataclass
class Optimize:
    max_iterations: int = 24
    timer_update_every: int = 8
    touched_net_price_pw: float = 30.0
    max_touched_nets: int = 4000
    forced_edits: list = field(default_factory=list)
    workers: int = 1
    rebuilt_net_late: float = 2.0
    rebuilt_net_early: float = 0.5


@dataclass
class Route:
    max_rounds: int = 2
    closure_sweeps: int = 3


@dataclass
class Config:
    path: Path
    name: str
    database: Path
    work: Path
    rc_rules: Path
    set_rc: Path
    dont_use: list
    dont_touch: list
    threads: int
    guard_band_ps: dict
    modes: list
    corners: list
    optimize: Optimize = field(default_factory=Optimize)
    route: Route = field(default_factory=Route)
    overlap_judgements: bool = False

    def corner(self, role):
        for corner in self.corners:
            if corner.role == role:
                return corner
        raise ConfigError(f"{self.path}: no corner of role {role}")

    def scenarios(self):
        return [f"{mode.name}_{role}" for mode in self.modes for role in ("slow", "fast")]

    def is_dont_use(self, master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in self.dont_use)


def _expand(text, base):
    if not isinstance(text, str):
        raise ConfigError(f"expected a path, got {text!r}")
    if "PLATFORM_DIR" not in os.environ:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        os.environ.setdefault("PLATFORM_DIR", f"{flow_home}/platforms/asap7")
    expanded = os.path.expandvars(text)
    if "$" in expanded:
        raise ConfigError(f"unset variable in {text!r}")
    path = Path(expanded)
    return path if path.is_absolute() else (base / path)


def _braces(pattern):
    """Expand {a,b} alternatives, which glob does not."""
    match = re.search(r"\{([^{}]*)\}", pattern)
    if not match:
        return [pattern]
    expanded = []
    for choice in match.group(1).split(","):
        expanded += _braces(pattern[:match.start()] + choice + pattern[match.end():])
    return expanded


def _files(patterns, base, what):
    if isinstance(patterns, str):
        patterns = [patterns]
    found = []
    for pattern in patterns:
        matches = sorted({match for alternative in _braces(str(_expand(pattern, base)))
                          for match in glob.glob(alternative)})
        if not matches:
            raise ConfigError(f"{what}: {pattern!r} matches no file")
        found += [Path(match).resolve() for match in matches]
    return found


def _check_keys(table, allowed, where):
    if not isinstance(table, dict):
        raise ConfigError(f"{where} must be a table")
    unknown = set(table) - allowed
    if unknown:
        raise ConfigError(f"{where}: unknown key {sorted(unknown)[0]!r}")


def load(path):
    path = Path(path).resolve()
    try:
        return _load(path)
    except ConfigError as error:
        text = str(error)
        if not text.startswith(str(path)):
            raise ConfigError(f"{path}: {text}") from None
        raise


def _load(path):
    if not path.is_file():
        raise ConfigError(f"{path}: no such configuration file")
    try:
        data = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise ConfigError(f"{path}: {error}") from None
    base = path.parent
    _check_keys(data, TOP_KEYS, str(path))

    for key in ("name", "database", "work", "mode", "corner"):
        if key not in data:
            raise ConfigError(f"{path}: missing key {key!r}")

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = f"{flow_home}/platforms/asap7"

    # modes
    modes = []
    for index, table in enumerate(data["mode"]):
        _check_keys(table, MODE_KEYS, f"{path}: mode {index + 1}")
        if "name" not in table or "sdc" not in table:
            raise ConfigError(f"{path}: mode {index + 1} needs name and sdc")
        vars_ = {str(k): str(v) for k, v in table.get("vars", {}).items()}
        modes.append(Mode(table["name"], _files(table["sdc"], base, f"mode {table['name']} sdc"), vars_))
    if len({mode.name for mode in modes}) != len(modes):
        raise ConfigError(f"{path}: mode names repeat")

    # corners
    corners = []
    for index, table in enumerate(data["corner"]):
        _check_keys(table, CORNER_KEYS, f"{path}: corner {index + 1}")
        role = table.get("role", table.get("name"))
        if role not in ROLES:
            raise ConfigError(f"{path}: corner {table.get('name')!r} has role {role!r}, not one of {ROLES}")
        if "liberty" not in table:
            raise ConfigError(f"{path}: corner {table.get('name')!r} names no liberty")
        corners.append(Corner(table.get("name", role), role,
                              _files(table["liberty"], base, f"corner {role} liberty"),
                              _files(table.get("macro_liberty", []), base, f"corner {role} macro_liberty")
                              if table.get("macro_liberty") else []))
    for role in ROLES:
        count = sum(corner.role == role for corner in corners)
        if count != 1:
            raise ConfigError(f"{path}: needs exactly one corner of role {role}, has {count}")

    guard = data.get("guard_band_ps", {"slow": 7.0, "fast": 7.0})
    _check_keys(guard, {"slow", "fast"}, f"{path}: guard_band_ps")
    guard = {"slow": float(guard.get("slow", 7.0)), "fast": float(guard.get("fast", 7.0))}
    if min(guard.values()) < 0:
        raise ConfigError(f"{path}: guard band must not be negative")

    optimize = data.get("optimize", {})
    _check_keys(optimize, OPTIMIZE_KEYS, f"{path}: optimize")
    route = data.get("route", {})
    _check_keys(route, ROUTE_KEYS, f"{path}: route")

    config = Config(
        path=path,
        name=str(data["name"]),
        database=_expand(data["database"], base).resolve(),
        work=_expand(data["work"], base).resolve(),
        rc_rules=_expand(data.get("rc_rules", f"{platform}/rcx_patterns.rules"), base).resolve(),
        set_rc=_expand(data.get("set_rc", f"{platform}/setRC.tcl"), base).resolve(),
        dont_use=list(data.get("dont_use", [])),
        dont_touch=list(data.get("dont_touch", [])),
        threads=int(data.get("threads", 8)),
        guard_band_ps=guard,
        modes=modes,
        corners=corners,
        optimize=Optimize(**optimize),
        route=Route(**route),
        overlap_judgements=data.get("overlap_judgements", False),
    )
    if not isinstance(config.overlap_judgements, bool):
        raise ConfigError(f"{path}: overlap_judgements must be true or false")
    if config.route.max_rounds not in (1, 2):
        raise ConfigError(f"{path}: route.max_rounds must be 1 or 2")
    if config.optimize.timer_update_every < 1:
        raise ConfigError(f"{path}: optimize.timer_update_every must be at least 1")
    if not _whole(config.optimize.workers) or not 1 <= config.optimize.workers <= 16:
        raise ConfigError(f"{path}: optimize.workers must be a whole number from 1 to 16")
    if not _whole(config.route.closure_sweeps) or not 1 <= config.route.closure_sweeps <= 10:
        raise ConfigError(f"{path}: route.closure_sweeps must be a whole number from 1 to 10")
    late, early = config.optimize.rebuilt_net_late, config.optimize.rebuilt_net_early
    if not _real(late) or not _real(early) or not 0 < early <= 1 <= late:
        raise ConfigError(f"{path}: optimize.rebuilt_net_early must lie in (0, 1] and rebuilt_net_late at 1 or more")
    config.optimize.forced_edits = _forced_edits(config.optimize.forced_edits, path)
    return config


def _whole(value):
    # TOML's true and false are ints to Python
    return isinstance(value, int) and not isinstance(value, bool)


def _real(value):
    return (isinstance(value, (int, float)) and not isinstance(value, bool)
            and math.isfinite(value))


def _forced_edits(lines, path):
    """Parse optimize.forced_edits, each a change-list line with its fields split by white space."""
    from pwrec.changes import ChangeListError, Edit, _check_edit

    if not isinstance(lines, list):
        raise ConfigError(f"{path}: optimize.forced_edits must be a list of edit lines")
    edits = []
    seen = {}
    for number, line in enumerate(lines, start=1):
        fields = str(line).split()
        if len(fields) != 4:
            raise ConfigError(f"{path}: optimize.forced_edits entry {number}: expected kind, instance, "
                              f"from-master and to-master, got {line!r}")
        edit = Edit(*fields)
        try:
            _check_edit(edit, {"removals": False, "seen": seen}, None, number)
        except ChangeListError as error:
            raise ConfigError(f"{path}: optimize.forced_edits entry {number}: {error.reason}") from None
        edits.append(edit)
    return edits


def check_files(config):
    """Raise ConfigError for any input file that is missing."""
    for label, file in (("database", config.database), ("rc_rules", config.rc_rules), ("set_rc", config.set_rc)):
        if not file.is_file():
            raise ConfigError(f"{config.path}: {label} {file} does not exist")
    if config.work == config.database.parent:
        raise ConfigError(f"{config.path}: work folder must not hold the start database")
