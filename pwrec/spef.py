# SPEF reader and RC networks

"""Read the SPEF that OpenRCX writes and time its RC networks.

Names are returned as OpenSTA prints them, with every SPEF escape removed,
so ``u_a\\/b\\[3\\]`` becomes ``u_a/b[3]``. Note that OpenDB's own getName
keeps a backslash before brackets that belong to an escaped identifier
(``ctrl.state.out\\[1\\]``). A lookup drops every backslash from the name it
is given, so either form finds the net. A pin is ``INSTANCE/PIN`` and a
top-level port is its bare name. An internal node is ``NET:INDEX``.

Coupling capacitors are counted as grounded at this net's node, at their
full value, and the other net's node is ignored. OpenSTA's read_spef does
the same by default (a coupling reduction factor of 1).

Values are converted to ohm and fF. Only *D_NET sections are supported.
"""

from __future__ import annotations

import mmap
import os
import re
import dataclasses
from dataclasses import dataclass, field

_C_SCALE = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
_R_SCALE = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
_T_SCALE = {"FS": 1e-3, "PS": 1.0, "NS": 1e3, "US": 1e6}
_ESCAPE = re.compile(r"\\(.)")
_D_NET = re.compile(rb"^\*D_NET[ \t]+(\S+)[ \t]+(\S+)", re.M)
_SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC", "*END")


class SpefError(ValueError):
    """Raised on a SPEF file that cannot be read or is not supported."""

    def __init__(self, message, path=None, line=None):
        where = ""
        if path is not None:
            where = f"{path}:{line}: " if line else f"{path}: "
        super().__init__(where + message)


def unescape(name):
    """Drop SPEF and OpenDB escapes from a name."""
    return _ESCAPE.sub(r"\1", name) if "\\" in name else name


class ElmoreDelays(dict):
    """Elmore delay in ps from the driver to each sink pin. total_cap holds
    the net's wire capacitance plus the sink pin capacitances, in fF."""

    total_cap = 0.0


@dataclass
class RCNetwork:
    """The extracted RC network of one net.

    nodes lists every node once, pins and ports included. caps gives each
    node's capacitance to ground (fF, coupling included). resistors holds
    (node, node, ohm) triples. driver is the driving pin (None if the net
    has none), sinks the loads in file order.
    """

    name: str
    driver: str | None
    sinks: list = field(default_factory=list)
    nodes: list = field(default_factory=list)
    caps: dict = field(default_factory=dict)
    resistors: list = field(default_factory=list)
    coupling_cap: float = 0.0

    @property
    def wire_cap(self):
        return sum(self.caps.values())

    def scaled(self, factor):
        """The same network with every resistance times factor, or itself for a factor of 1."""
        if factor == 1.0:
            return self
        return dataclasses.replace(self, resistors=[(first, second, ohms * factor)
                                                    for first, second, ohms in self.resistors])

    def elmore(self, sink_pin_caps=None):
        """Elmore delay (ps) from the driver to every sink.

        sink_pin_caps maps a sink pin to the pin capacitance (fF) added at
        its node. Returns an ElmoreDelays dict whose total_cap attribute is
        the wire plus sink pin capacitance. Where the resistors form a loop,
        the first moment is solved on the full conductance matrix, which
        equals the Elmore delay on a tree. A sink that no resistor path
        joins to the driver gets a delay of zero.
        """
        # Callers may pass OpenDB names, which keep the escapes.
        asked = {unescape(pin): pin for pin in (sink_pin_caps or {})}
        sink_pin_caps = {unescape(pin): cap for pin, cap in (sink_pin_caps or {}).items()}
        for pin in sink_pin_caps:
            if pin not in self.caps:
                raise SpefError(f"net {self.name} has no sink {pin}")
        if self.driver is None:
            raise SpefError(f"net {self.name} has no driver")

        index = {node: position for position, node in enumerate(self.nodes)}
        load = [self.caps.get(node, 0.0) for node in self.nodes]
        for pin, cap in sink_pin_caps.items():
            load[index[pin]] += cap
        total = sum(load)

        neighbours = [[] for _ in self.nodes]
        for first, second, ohms in self.resistors:
            a, b = index[first], index[second]
            neighbours[a].append((b, ohms))
            neighbours[b].append((a, ohms))

        # Walk the resistor graph from the driver
        root = index[self.driver]
        parent = {root: (None, 0.0)}
        order = [root]
        is_tree = True
        for node in order:
            for other, ohms in neighbours[node]:
                if other not in parent:
                    parent[other] = (node, ohms)
                    order.append(other)
                elif parent[node][0] != other:
                    is_tree = False
            if not is_tree:
                break

        if is_tree:
            delays = self._tree_delays(order, parent, load)
        else:
            delays = self._matrix_delays(root, neighbours, load)

        result = ElmoreDelays()
        for sink in self.sinks:
            result[sink] = delays.get(index[sink], 0.0)
            if sink in asked:
                result[asked[sink]] = result[sink]
        result.total_cap = total
        return result

    @staticmethod
    def _tree_delays(order, parent, load):
        downstream = {node: load[node] for node in order}
        for node in reversed(order[1:]):
            downstream[parent[node][0]] += downstream[node]
        delays = {order[0]: 0.0}
        for node in order[1:]:
            above, ohms = parent[node]
            # ohm times fF is 1e-3 ps
            delays[node] = delays[above] + ohms * downstream[node] * 1e-3
        return delays

    @staticmethod
    def _matrix_delays(root, neighbours, load):
        import numpy as np

        reached = [root]
        seen = {root}
        for node in reached:
            for other, _ in neighbours[node]:
                if other not in seen:
                    seen.add(other)
                    reached.append(other)
        others = [node for node in reached if node != root]
        position = {node: k for k, node in enumerate(others)}
        conductance = np.zeros((len(others), len(others)))
        for node in reached:
            for other, ohms in neighbours[node]:
                if ohms <= 0.0:
                    raise SpefError("loop with a resistor of zero ohm")
                if node in position:
                    conductance[position[node], position[node]] += 1.0 / ohms
                    if other in position:
                        conductance[position[node], position[other]] -= 1.0 / ohms
        charge = np.array([load[node] for node in others])
        moments = np.linalg.solve(conductance, charge) * 1e-3 if others else []
        delays = {root: 0.0}
        delays.update({node: float(moments[k]) for k, node in enumerate(others)})
        return delays


def join_at_buffer(input_net, output_net, buffer_in_pin, buffer_out_pin):
    """The RC network left when the buffer between two nets is removed.

    The buffer's input and output pins become one node, named after the
    input pin, so the input net's driver drives both wires and every sink
    of the output net. The buffer input leaves the sink list, so its pin
    capacitance is no longer counted. The joined net keeps the input net's
    name.
    """
    buffer_in_pin, buffer_out_pin = unescape(buffer_in_pin), unescape(buffer_out_pin)
    if buffer_in_pin.rpartition("/")[0] != buffer_out_pin.rpartition("/")[0]:
        raise SpefError(f"{buffer_in_pin} and {buffer_out_pin} are not pins of one instance")
    if buffer_in_pin not in input_net.sinks:
        raise SpefError(f"{buffer_in_pin} is not a sink of net {input_net.name}")
    if output_net.driver != buffer_out_pin:
        raise SpefError(f"{buffer_out_pin} does not drive net {output_net.name}")

    def rename(node):
        return buffer_in_pin if node == buffer_out_pin else node

    nodes = list(input_net.nodes)
    known = set(nodes)
    for node in output_net.nodes:
        node = rename(node)
        if node not in known:
            nodes.append(node)
            known.add(node)
    caps = dict(input_net.caps)
    for node, cap in output_net.caps.items():
        caps[rename(node)] = caps.get(rename(node), 0.0) + cap
    resistors = list(input_net.resistors)
    resistors.extend((rename(first), rename(second), ohms) for first, second, ohms in output_net.resistors)
    sinks = [sink for sink in input_net.sinks if sink != buffer_in_pin] + list(output_net.sinks)
    return RCNetwork(name=input_net.name, driver=input_net.driver, sinks=sinks, nodes=nodes,
                     caps=caps, resistors=resistors,
                     coupling_cap=input_net.coupling_cap + output_net.coupling_cap)


class Spef:
    """A SPEF file with its nets indexed.

    Nets are parsed from the file when first asked for and then kept, so
    opening a large SPEF is quick. With nets given to read_spef only those
    nets are kept, they are parsed at once, and the file is closed.
    """

    def __init__(self, path):
        self.path = path
        self.design = None
        self.c_scale = None
        self.r_scale = None
        self.t_scale = None
        self.divider = "/"
        self.delimiter = ":"
        self.names = {}
        self.ports = {}
        self.total_caps = {}
        self._offsets = {}
        self._networks = {}
        self._ambiguous = set()
        self._data = None
        self._handle = None

    def net_names(self):
        return list(self.total_caps)

    def __contains__(self, name):
        return unescape(name) in self.total_caps

    def net(self, name):
        """The RCNetwork of a net, by name with or without escapes."""
        name = unescape(name)
        if name in self._ambiguous:
            raise SpefError(f"net name {name} stands for two SPEF nets once escapes are removed",
                            self.path)
        network = self._networks.get(name)
        if network is None:
            if name not in self._offsets:
                raise SpefError(f"net {name} is not in the SPEF", self.path)
            if self._data is None:
                raise SpefError(f"net {name} was not kept when the SPEF was read", self.path)
            start, end = self._offsets[name]
            network = self._parse_net(name, self._data[start:end].decode(), start)
            self._networks[name] = network
        return network

    def close(self):
        if self._data is not None:
            self._data.close()
            self._handle.close()
            self._data = None
            self._handle = None

    def _resolve(self, token):
        if token.startswith("*"):
            mapped = self.names.get(token)
            if mapped is not None:
                return mapped
        return unescape(token)

    def _node(self, token):
        """Turn a SPEF node into a pin, port or NET:INDEX node name."""
        split = _split_node(token, self.delimiter)
        if split is None:
            return self._resolve(token)
        owner, suffix = split
        return f"{self._resolve(owner)}{':' if suffix.isdigit() else '/'}{unescape(suffix)}"

    def _parse_net(self, name, text, offset):
        lines = text.split("\n")
        section = None
        driver = None
        sinks = []
        nodes = []
        known = set()
        caps = {}
        resistors = []
        coupling = 0.0
        internal_prefix = name + ":"
        c_scale = self.c_scale
        r_scale = self.r_scale

        def add(node):
            if node not in known:
                known.add(node)
                nodes.append(node)

        for number, line in enumerate(lines):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            head = fields[0]
            if head in _SECTIONS or head == "*D_NET":
                section = head
                continue
            try:
                if section == "*CONN":
                    if head not in ("*P", "*I") or len(fields) < 3:
                        raise ValueError
                    pin = self._node(fields[1])
                    direction = fields[2]
                    add(pin)
                    caps.setdefault(pin, 0.0)
                    if head == "*P":
                        is_driver = direction in ("I", "B")
                    else:
                        is_driver = direction in ("O", "B")
                    if is_driver and driver is None:
                        driver = pin
                    else:
                        sinks.append(pin)
                elif section == "*CAP":
                    if len(fields) == 3:
                        node = self._node(fields[1])
                        add(node)
                        caps[node] = caps.get(node, 0.0) + float(fields[2]) * c_scale
                    elif len(fields) == 4:
                        first = self._node(fields[1])
                        second = self._node(fields[2])
                        value = float(fields[3]) * c_scale
                        if first in known or first.startswith(internal_prefix):
                            mine = first
                        elif second in known or second.startswith(internal_prefix):
                            mine = second
                        else:
                            raise ValueError
                        add(mine)
                        caps[mine] = caps.get(mine, 0.0) + value
                        coupling += value
                    else:
                        raise ValueError
                elif section == "*RES":
                    if len(fields) != 4:
                        raise ValueError
                    first = self._node(fields[1])
                    second = self._node(fields[2])
                    add(first)
                    add(second)
                    resistors.append((first, second, float(fields[3]) * r_scale))
                elif section == "*INDUC":
                    continue
                else:
                    raise ValueError
            except ValueError:
                line_number = self._data[:offset].count(b"\n") + number + 1 if self._data else None
                raise SpefError(f"cannot read '{line.strip()}' in net {name}", self.path,
                                line_number) from None
        if section != "*END":
            raise SpefError(f"net {name} has no *END", self.path)
        return RCNetwork(name=name, driver=driver, sinks=sinks, nodes=nodes, caps=caps,
                         resistors=resistors, coupling_cap=coupling)


def _split_node(token, delimiter):
    """Split INSTANCE:PIN or NET:INDEX at the last unescaped delimiter."""
    position = len(token)
    while True:
        position = token.rfind(delimiter, 0, position)
        if position <= 0:
            return None
        slashes = 0
        probe = position - 1
        while probe >= 0 and token[probe] == "\\":
            slashes += 1
            probe -= 1
        if slashes % 2 == 0:
            return token[:position], token[position + 1:]


def read_spef(path, nets=None):
    """Read a SPEF file and return a Spef.

    nets, if given, is an iterable of net names (escaped or not) to keep;
    every other net is skipped. A requested net that the file lacks is an
    error.
    """
    path = os.fspath(path)
    if not os.path.isfile(path):
        raise SpefError("file not found", path)
    spef = Spef(path)
    handle = open(path, "rb")
    if os.path.getsize(path) == 0:
        handle.close()
        raise SpefError("file is empty", path)
    data = mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ)
    spef._handle = handle
    spef._data = data

    try:
        first = data.find(b"\n*D_NET")
        header_end = len(data) if first < 0 else first
        _read_header(spef, data[:header_end].decode(errors="replace"))

        # Index the nets
        wanted = None if nets is None else {unescape(name) for name in nets}
        starts = [(match.start(), match.group(1).decode(), match.group(2).decode())
                  for match in _D_NET.finditer(data, header_end)]
        if not starts and b"*R_NET" in data:
            raise SpefError("reduced nets (*R_NET) are not supported", path)
        for number, (start, token, total) in enumerate(starts):
            name = spef._resolve(token)
            if wanted is not None and name not in wanted:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(data)
            if name in spef._offsets:
                spef._ambiguous.add(name)
            spef._offsets[name] = (start, end)
            try:
                spef.total_caps[name] = float(total) * spef.c_scale
            except ValueError:
                raise SpefError(f"bad total capacitance '{total}' on net {name}", path) from None

        if wanted is not None:
            missing = sorted(wanted - set(spef._offsets))
            if missing:
                raise SpefError(f"{len(missing)} requested net(s) not in the SPEF: "
                                f"{', '.join(missing[:5])}", path)
            for name in list(spef._offsets):
                if name not in spef._ambiguous:
                    spef.net(name)
            spef.close()
    except Exception:
        spef.close()
        raise
    return spef


def _read_header(spef, text):
    path = spef.path
    lines = text.split("\n")
    if not lines or not lines[0].startswith("*SPEF"):
        raise SpefError("does not begin with *SPEF", path, 1)
    section = None
    for number, line in enumerate(lines, start=1):
        fields = line.split()
        if not fields or fields[0].startswith("//"):
            continue
        head = fields[0]
        if head == "*DESIGN" and len(fields) > 1:
            spef.design = fields[1].strip('"')
        elif head in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
            table = {"*T_UNIT": _T_SCALE, "*C_UNIT": _C_SCALE, "*R_UNIT": _R_SCALE}[head]
            if len(fields) != 3 or fields[2].upper() not in table:
                raise SpefError(f"unsupported unit '{line.strip()}'", path, number)
            try:
                scale = float(fields[1]) * table[fields[2].upper()]
            except ValueError:
                raise SpefError(f"unsupported unit '{line.strip()}'", path, number) from None
            setattr(spef, {"*T_UNIT": "t_scale", "*C_UNIT": "c_scale", "*R_UNIT": "r_scale"}[head],
                    scale)
        elif head == "*DIVIDER" and len(fields) > 1:
            spef.divider = fields[1]
        elif head == "*DELIMITER" and len(fields) > 1:
            spef.delimiter = fields[1]
        elif head in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE",
                      "*VARIATION_PARAMETERS"):
            section = head
        elif head.startswith("*") and section == "*NAME_MAP" and len(fields) == 2:
            spef.names[head] = unescape(fields[1])
        elif section == "*PORTS" and len(fields) >= 2:
            spef.ports[spef._resolve(head)] = fields[1]
    for attribute, unit in (("c_scale", "*C_UNIT"), ("r_scale", "*R_UNIT")):
        if getattr(spef, attribute) is None:
            raise SpefError(f"header has no {unit}", path)
    if spef.divider != "/" and spef.divider != ".":
        raise SpefError(f"unsupported *DIVIDER '{spef.divider}'", path)
