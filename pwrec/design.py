# Exported design in arrays

from __future__ import annotations

import math
import time
from pathlib import Path

import numpy as np

MISSING = "-"
EDGE_COLUMNS = ("arr_max_rise", "arr_max_fall", "arr_min_rise", "arr_min_fall",
                "slack_max_rise", "slack_max_fall", "slack_min_rise", "slack_min_fall",
                "slew_max_rise", "slew_max_fall", "slew_min_rise", "slew_min_fall")


class ExportError(ValueError):
    pass


def split_scenario(name):
    """Return (mode, corner role) of a scenario name such as func_slow."""
    mode, _, corner = name.rpartition("_")
    if not mode or corner not in ("slow", "fast", "typical"):
        raise ExportError(f"scenario name '{name}' is not MODE_ROLE with role slow, fast or typical")
    return mode, corner


def _number(text, path, line, column, required=False):
    if text == MISSING:
        if required:
            raise ExportError(f"{path}:{line}: column {column} has no value")
        return math.nan
    try:
        return float(text)
    except ValueError:
        raise ExportError(f"{path}:{line}: column {column} is not a number: '{text}'") from None


def read_table(path, required):
    """Yield (line number, row dict) of one tab-separated export file."""
    path = Path(path)
    if not path.is_file():
        raise ExportError(f"export file {path} is missing")
    with open(path, encoding="utf-8") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [name for name in required if name not in header]
        if missing:
            raise ExportError(f"{path}: header lacks column(s) {', '.join(missing)}")
        width = len(header)
        for number, raw in enumerate(stream, start=2):
            raw = raw.rstrip("\n")
            if not raw:
                continue
            fields = raw.split("\t")
            if len(fields) != width:
                raise ExportError(f"{path}:{number}: expected {width} fields, found {len(fields)}")
            yield number, dict(zip(header, fields))


class ScenarioTiming:
    """Exported timing of one scenario, indexed like the design's pins and nets."""

    def __init__(self, name, pin_count, net_count):
        self.name = name
        self.mode, self.corner = split_scenario(name)
        nan = math.nan
        self.arr_max = np.full(pin_count, nan)
        self.req_max = np.full(pin_count, nan)
        self.arr_min = np.full(pin_count, nan)
        self.req_min = np.full(pin_count, nan)
        self.slew = np.full(pin_count, nan)
        self.edges = {name: np.full(pin_count, nan) for name in EDGE_COLUMNS}
        self.cap = np.full(pin_count, nan)
        self.wire_delay = np.full(pin_count, nan)
        self.wire_cap = np.full(net_count, nan)
        self.total_cap = np.full(net_count, nan)
        self.max_slew = np.full(net_count, nan)
        self.max_cap = np.full(net_count, nan)
        self.endpoints = {}             # pin index -> (clock, setup slack, hold slack)


class Design:
    """Pins, nets, instances and per-scenario timing read from the export files.

    Instances, pins and nets are numbered in the order of cells.tsv, the first
    scenario's pins.tsv and its nets.tsv. A pin whose name does not start with
    an instance name followed by '/' is a top-level port (pin_inst -1).
    """

    def __init__(self):
        self.scenarios = []
        self.timing = {}
        self.inst_names = []
        self.inst_index = {}
        self.masters = []
        self.inst_class = []
        self.leakage = None
        self.dont_touch = None
        self.clock = None
        self.port = None
        self.fixed = None
        self.x = self.y = self.width = None
        self.inst_pins = []
        self.pin_names = []
        self.pin_index = {}
        self.pin_inst = None
        self.pin_short = []
        self.pin_is_output = None
        self.pin_net = None
        self.net_names = []
        self.net_index = {}
        self.net_driver = None
        self.net_sinks = []
        self.net_dont_touch = None
        self.load_seconds = 0.0

    # loading
    @classmethod
    def load(cls, export_root, scenarios):
        """Read export_root/typical/cells.tsv and export_root/SCENARIO/*.tsv."""
        started = time.monotonic()
        design = cls()
        root = Path(export_root)
        if not scenarios:
            raise ExportError("no scenarios given")
        design.scenarios = list(scenarios)
        for name in design.scenarios:
            split_scenario(name)

        design._read_cells(root / "typical" / "cells.tsv")
        design._read_pins_structure(root / design.scenarios[0] / "pins.tsv")
        design._read_nets_structure(root / design.scenarios[0] / "nets.tsv")
        for name in design.scenarios:
            timing = ScenarioTiming(name, len(design.pin_names), len(design.net_names))
            design.timing[name] = timing
            design._read_pin_timing(root / name / "pins.tsv", timing, complete=True)
            design._read_net_timing(root / name / "nets.tsv", timing)
            design._read_wires(root / name / "wires.tsv", timing)
            design._read_endpoints(root / name / "endpoints.tsv", timing)
        design.load_seconds = time.monotonic() - started
        return design

    def refresh(self, export_root, scenarios=None):
        """Overwrite timing with whatever rows a partial re-export holds.

        Files that a partial export does not write are left as they are.
        """
        root = Path(export_root)
        for name in scenarios or self.scenarios:
            timing = self.timing[name]
            folder = root / name
            if (folder / "pins.tsv").is_file():
                self._read_pin_timing(folder / "pins.tsv", timing, complete=False)
            if (folder / "nets.tsv").is_file():
                self._read_net_timing(folder / "nets.tsv", timing)
            if (folder / "wires.tsv").is_file():
                self._read_wires(folder / "wires.tsv", timing)
            if (folder / "endpoints.tsv").is_file():
                self._read_endpoints(folder / "endpoints.tsv", timing, replace=False)

    def _read_cells(self, path):
        columns = ("inst", "master", "class", "leakage", "dont_touch", "clock", "port",
                   "fixed", "x", "y", "width")
        leakage, flags, place = [], [], []
        for number, row in read_table(path, columns):
            name = row["inst"]
            if name in self.inst_index:
                raise ExportError(f"{path}:{number}: instance {name} listed twice")
            self.inst_index[name] = len(self.inst_names)
            self.inst_names.append(name)
            self.masters.append(row["master"])
            self.inst_class.append(row["class"])
            leakage.append(_number(row["leakage"], path, number, "leakage"))
            flag_values = []
            for column in ("dont_touch", "clock", "port", "fixed"):
                value = row[column]
                if value not in ("0", "1"):
                    raise ExportError(f"{path}:{number}: column {column} must be 0 or 1, not '{value}'")
                flag_values.append(value == "1")
            flags.append(flag_values)
            place.append([_number(row[c], path, number, c) for c in ("x", "y", "width")])
        self.leakage = np.array(leakage, dtype=float)
        flag_array = np.array(flags, dtype=bool).reshape(-1, 4)
        self.dont_touch, self.clock, self.port, self.fixed = (flag_array[:, k].copy() for k in range(4))
        place_array = np.array(place, dtype=float).reshape(-1, 3)
        self.x, self.y, self.width = (place_array[:, k].copy() for k in range(3))
        self.inst_pins = [[] for _ in self.inst_names]

    def _read_pins_structure(self, path):
        pin_inst, pin_output, pin_net_names = [], [], []
        for number, row in read_table(path, ("pin", "net", "dir")):
            name = row["pin"]
            if name in self.pin_index:
                raise ExportError(f"{path}:{number}: pin {name} listed twice")
            direction = row["dir"]
            if direction not in ("in", "out"):
                raise ExportError(f"{path}:{number}: dir must be 'in' or 'out', not '{direction}'")
            instance, _, short = name.rpartition("/")
            index = self.inst_index.get(instance, -1) if instance else -1
            pin = len(self.pin_names)
            self.pin_index[name] = pin
            self.pin_names.append(name)
            if index < 0:
                self.pin_short.append(name)
            else:
                self.pin_short.append(short)
                self.inst_pins[index].append(pin)
            pin_inst.append(index)
            pin_output.append(direction == "out")
            pin_net_names.append(row["net"])
        self.pin_inst = np.array(pin_inst, dtype=np.int32)
        self.pin_is_output = np.array(pin_output, dtype=bool)
        self._pin_net_names = pin_net_names

    def _read_nets_structure(self, path):
        drivers, dont_touch = [], []
        for number, row in read_table(path, ("net", "driver", "sinks", "dont_touch")):
            name = row["net"]
            if name in self.net_index:
                raise ExportError(f"{path}:{number}: net {name} listed twice")
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
            driver = row["driver"]
            if driver == MISSING:
                drivers.append(-1)
            elif driver in self.pin_index:
                drivers.append(self.pin_index[driver])
            else:
                raise ExportError(f"{path}:{number}: driver {driver} of net {name} is not in pins.tsv")
            sinks = []
            for sink in row["sinks"].split():
                if sink == MISSING:
                    continue
                if sink not in self.pin_index:
                    raise ExportError(f"{path}:{number}: sink {sink} of net {name} is not in pins.tsv")
                sinks.append(self.pin_index[sink])
            self.net_sinks.append(sinks)
            if row["dont_touch"] not in ("0", "1"):
                raise ExportError(f"{path}:{number}: dont_touch of net {name} is {row['dont_touch']!r}")
            dont_touch.append(row["dont_touch"] == "1")
        self.net_driver = np.array(drivers, dtype=np.int32)
        self.net_dont_touch = np.array(dont_touch, dtype=bool)

        # pin to net
        pin_net = np.full(len(self.pin_names), -1, dtype=np.int32)
        for pin, net_name in enumerate(self._pin_net_names):
            if net_name != MISSING:
                net = self.net_index.get(net_name)
                if net is None:
                    raise ExportError(f"pin {self.pin_names[pin]} names net {net_name}, "
                                      f"which nets.tsv lacks")
                pin_net[pin] = net
        self.pin_net = pin_net
        del self._pin_net_names

    def _read_pin_timing(self, path, timing, complete):
        columns = ("pin", "arr_max", "req_max", "arr_min", "req_min", "slew_max", "cap")
        seen = 0
        targets = (timing.arr_max, timing.req_max, timing.arr_min, timing.req_min,
                   timing.slew, timing.cap)
        edges = timing.edges
        for number, row in read_table(path, columns):
            pin = self.pin_index.get(row["pin"])
            if pin is None:
                raise ExportError(f"{path}:{number}: pin {row['pin']} is not in the first scenario")
            for target, column in zip(targets, columns[1:]):
                target[pin] = _number(row[column], path, number, column)

            # an export without edge columns gives both edges the folded values
            if EDGE_COLUMNS[0] in row:
                for column in EDGE_COLUMNS:
                    edges[column][pin] = _number(row[column], path, number, column)
            else:
                setup = timing.req_max[pin] - timing.arr_max[pin]
                hold = timing.arr_min[pin] - timing.req_min[pin]
                for edge in ("rise", "fall"):
                    edges[f"arr_max_{edge}"][pin] = timing.arr_max[pin]
                    edges[f"arr_min_{edge}"][pin] = timing.arr_min[pin]
                    edges[f"slack_max_{edge}"][pin] = setup
                    edges[f"slack_min_{edge}"][pin] = hold
                    edges[f"slew_max_{edge}"][pin] = timing.slew[pin]
                    edges[f"slew_min_{edge}"][pin] = timing.slew[pin]
            seen += 1
        if complete and seen != len(self.pin_names):
            raise ExportError(f"{path}: {seen} pins, the first scenario has {len(self.pin_names)}")

    def _read_net_timing(self, path, timing):
        columns = ("net", "wire_cap", "total_cap", "max_slew_limit", "max_cap_limit")
        targets = (timing.wire_cap, timing.total_cap, timing.max_slew, timing.max_cap)
        for number, row in read_table(path, columns):
            net = self.net_index.get(row["net"])
            if net is None:
                raise ExportError(f"{path}:{number}: net {row['net']} is not in the first scenario")
            for target, column in zip(targets, columns[1:]):
                target[net] = _number(row[column], path, number, column)

    def _read_wires(self, path, timing):
        for number, row in read_table(path, ("net", "driver", "sink", "wire_delay")):
            sink = self.pin_index.get(row["sink"])
            if sink is None:
                raise ExportError(f"{path}:{number}: sink {row['sink']} is not in pins.tsv")
            timing.wire_delay[sink] = _number(row["wire_delay"], path, number, "wire_delay")

    def _read_endpoints(self, path, timing, replace=True):
        if replace:
            timing.endpoints = {}
        for number, row in read_table(path, ("pin", "clock", "setup_slack", "hold_slack")):
            pin = self.pin_index.get(row["pin"])
            if pin is None:
                raise ExportError(f"{path}:{number}: endpoint {row['pin']} is not in pins.tsv")
            timing.endpoints[pin] = (row["clock"],
                                     _number(row["setup_slack"], path, number, "setup_slack"),
                                     _number(row["hold_slack"], path, number, "hold_slack"))

    # queries
    def inst_of(self, name):
        index = self.inst_index.get(name)
        if index is None:
            raise KeyError(f"no instance {name}")
        return index

    def pin_of(self, name):
        index = self.pin_index.get(name)
        if index is None:
            raise KeyError(f"no pin {name}")
        return index

    def net_of(self, name):
        index = self.net_index.get(name)
        if index is None:
            raise KeyError(f"no net {name}")
        return index

    def inst_pin(self, inst, short):
        """Pin index of pin `short` on instance `inst`, or -1."""
        for pin in self.inst_pins[inst]:
            if self.pin_short[pin] == short:
                return pin
        return -1

    def inst_nets(self, inst):
        return sorted({int(self.pin_net[pin]) for pin in self.inst_pins[inst] if self.pin_net[pin] >= 0})

    def endpoint_pins(self):
        pins = set()
        for timing in self.timing.values():
            pins.update(timing.endpoints)
        return sorted(pins)

    def summary(self):
        return (f"{len(self.inst_names)} instances, {len(self.pin_names)} pins, "
                f"{len(self.net_names)} nets, {len(self.endpoint_pins())} endpoints, "
                f"{len(self.scenarios)} scenarios, read in {self.load_seconds:.1f} s")
