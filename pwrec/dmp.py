# Driver and load waveforms on an RC load

from __future__ import annotations

import math
from dataclasses import dataclass

import numpy as np

VTH, VL, VH = 0.5, 0.1, 0.9
TOLERANCE = 0.01


class DmpError(ArithmeticError):
    pass


def pi_model(network, pin_caps):
    """(near, resistance, far) of a net's driving-point admittance, in fF and kOhm.

    The reduction uses the first three admittance moments, as OpenSTA does
    before its effective-capacitance delay calculation. A net with no
    resistor, no driver or a resistor loop gives its total as near.
    """
    from .spef import unescape
    caps = {unescape(pin): cap for pin, cap in pin_caps.items()}
    index = {node: position for position, node in enumerate(network.nodes)}
    load = [network.caps.get(node, 0.0) for node in network.nodes]
    for pin, cap in caps.items():
        if pin in index:
            load[index[pin]] += cap
    total = sum(load)
    if network.driver is None or network.driver not in index or not network.resistors:
        return total, 0.0, 0.0
    neighbours = [[] for _ in network.nodes]
    for first, second, ohms in network.resistors:
        neighbours[index[first]].append((index[second], ohms))
        neighbours[index[second]].append((index[first], ohms))
    root = index[network.driver]
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, ohms in neighbours[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
            elif parent[node][0] != other:
                return total, 0.0, 0.0

    def moments(weights):
        downstream = {node: weights[node] for node in order}
        for node in reversed(order[1:]):
            downstream[parent[node][0]] += downstream[node]
        result = {root: 0.0}
        for node in order[1:]:
            above, ohms = parent[node]
            result[node] = result[above] + ohms * downstream[node] * 1e-3
        return result

    first = moments(load)
    second = moments([load[node] * first.get(node, 0.0) for node in range(len(load))])
    y2 = sum(load[node] * first[node] for node in order)
    y3 = sum(load[node] * second[node] for node in order)
    if y2 <= 1e-12 or y3 <= 1e-12:
        return total, 0.0, 0.0
    far = y2 * y2 / y3
    return max(total - far, 0.0), y3 * y3 / (y2 ** 3), far


def _find_root(function, low, high):
    """Time in [low, high] where function crosses zero upwards, by bisection."""
    value_low, value_high = function(low), function(high)
    if value_low > 0.0 or value_high < 0.0:
        raise DmpError("crossing not bracketed")
    for _ in range(100):
        middle = 0.5 * (low + high)
        if function(middle) < 0.0:
            low = middle
        else:
            high = middle
        if high - low <= 1e-4 * max(abs(high), 1.0):
            break
    return 0.5 * (low + high)


@dataclass
class DriverWave:
    """A gate's output waveform into a pi load, after Dartu, Menezes and Pileggi."""

    table: object           # ceff in fF -> (table delay, table slew) in ps
    c2: float
    rpi: float
    c1: float
    rd: float = 0.0
    kind: str = "cap"
    ceff: float = 0.0
    delay: float = 0.0
    slew: float = 0.0
    valid: bool = False

    @classmethod
    def solve(cls, table, c2, rpi, c1):
        wave = cls(table, c2, rpi, c1)
        total = c1 + c2

        # drive resistance from the table delay's slope over 1 fF, as OpenSTA takes it
        first, second = table(total), table(total + 1.0)
        wave.rd = -math.log(VTH) * abs(second[0] - first[0])
        if wave.rd < 1e-5 or rpi < wave.rd * 1e-3 or c1 == 0.0 or c1 < c2 * 1e-3 or rpi == 0.0:
            wave.ceff = total
            wave.delay, wave.slew = first
            return wave
        if c2 < c1 * 1e-3:
            # a negligible near capacitance leaves one pole and one zero
            wave.kind = "c2=0"
        else:
            wave.kind = "pi"
        failures = (DmpError, ValueError, ZeroDivisionError, OverflowError, np.linalg.LinAlgError)
        # OpenSTA starts from the total and then from the near capacitance. The
        # extra starts stand in for its own Newton iterates, which reach roots
        # that a plain Newton step from those two starts can overshoot.
        for start in (total, c2, 0.5 * total, 0.25 * total, 0.75 * total):
            try:
                wave._driver(start)
                return wave
            except failures:
                continue
        wave.valid = False
        wave.ceff = total
        wave.delay, wave.slew = first
        return wave

    # poles and residues of the pi load's response to a unit ramp source
    def _poles(self):
        rd, c2, rpi, c1 = self.rd, self.c2, self.rpi, self.c1
        if self.kind == "c2=0":
            self.z1 = 1.0 / (rpi * c1)
            self.p1 = 1.0 / (c1 * (rd + rpi))
            self.k0 = self.p1 / self.z1
            self.k2 = 1.0 / self.k0
            self.k1 = (self.p1 - self.z1) / (self.p1 * self.p1)
            self.k3 = -self.k1
            return
        self.z1 = 1.0 / (rpi * c1)
        self.k0 = 1.0 / (rd * c2)
        a = rpi * rd * c1 * c2
        b = rd * (c1 + c2) + rpi * c1
        root = math.sqrt(b * b - 4 * a)
        self.p1 = (b + root) / (2 * a)
        self.p2 = (b - root) / (2 * a)
        product = self.p1 * self.p2
        self.k2 = self.z1 / product
        self.k1 = (1.0 - self.k2 * (self.p1 + self.p2)) / product
        self.k4 = (self.k1 * self.p1 + self.k2) / (self.p2 - self.p1)
        self.k3 = -self.k1 - self.k4
        z = (c1 + c2) / (rpi * c1 * c2)
        self.A = z / product
        self.B = (z - self.p1) / (self.p1 * (self.p1 - self.p2))
        self.D = (z - self.p2) / (self.p2 * (self.p2 - self.p1))

    def _v0(self, t):
        if self.kind == "c2=0":
            return self.k0 * (self.k1 + self.k2 * t + self.k3 * math.exp(-self.p1 * t))
        return self.k0 * (self.k1 + self.k2 * t + self.k3 * math.exp(-self.p1 * t)
                          + self.k4 * math.exp(-self.p2 * t))

    def _vl0(self, t, p3):
        k0, k1, k2, k3 = self.k0, self.k1, self.k2, self.k3
        value = k0 * (k1 - k2 / p3) + t
        tail = k2 / p3 - k1 + p3 * k3 / (self.p1 - p3)
        value += -p3 * k0 * k3 / (self.p1 - p3) * math.exp(-self.p1 * t)
        if self.kind != "c2=0":
            value += -p3 * k0 * self.k4 / (self.p2 - p3) * math.exp(-self.p2 * t)
            tail += p3 * self.k4 / (self.p2 - p3)
        return value + k0 * tail * math.exp(-p3 * t)

    def _ramp(self, shape, t):
        t1 = t - self.t0
        if t1 <= 0.0:
            return 0.0
        if t1 <= self.dt:
            return shape(t1) / self.dt
        return (shape(t1) - shape(t1 - self.dt)) / self.dt

    # lumped response used by the matching equations
    def _y0(self, t, cl):
        tau = self.rd * cl
        return t - tau * (1.0 - math.exp(-t / tau))

    def _y(self, t, t0, dt, cl):
        t1 = t - t0
        if t1 <= 0.0:
            return 0.0
        if t1 <= dt:
            return self._y0(t1, cl) / dt
        return (self._y0(t1, cl) - self._y0(t1 - dt, cl)) / dt

    def _table_times(self, ceff):
        delay, slew = self.table(ceff)
        return delay, delay - slew * (VTH - VL) / (VH - VL), slew

    def _equations(self, x):
        t0, dt, ceff = x
        if ceff < 0.0 or ceff > self.c1 + self.c2 or dt <= 0.0:
            raise DmpError("matching left its range")
        t_vth, t_vl, slew = self._table_times(ceff)
        values = [self._y(t_vl, t0, dt, ceff) - VL, self._y(t_vth, t0, dt, ceff) - VTH]
        if self.kind == "pi":
            time = min(slew / (VH - VL), 1.4 * dt)
            rd = self.rd
            ipi = (self.A * time + (self.B / self.p1) * (1.0 - math.exp(-self.p1 * time))
                   + (self.D / self.p2) * (1.0 - math.exp(-self.p2 * time))) / (rd * time * dt)
            iceff = (rd * ceff * time - (rd * ceff) ** 2 * (1.0 - math.exp(-time / (rd * ceff)))) / (rd * time * dt)
            values.append(ipi - iceff)
        return np.array(values)

    def _driver(self, start):
        self._poles()
        ceff = start if self.kind == "pi" else self.c1
        t_vth, _, slew = self._table_times(ceff)
        dt = slew / (VH - VL)
        t0 = t_vth + math.log(1.0 - VTH) * self.rd * ceff - VTH * dt
        x = np.array([t0, dt, ceff]) if self.kind == "pi" else np.array([t0, dt])
        if self.kind != "pi":
            self.ceff = ceff
        for _ in range(100):
            values = self._equations(x if self.kind == "pi" else np.append(x, ceff))
            jacobian = np.empty((len(x), len(x)))
            for column in range(len(x)):
                step = max(abs(x[column]) * 1e-6, 1e-9)
                moved = x.copy()
                moved[column] += step
                shifted = self._equations(moved if self.kind == "pi" else np.append(moved, ceff))
                jacobian[:, column] = (shifted - values) / step
            change = np.linalg.solve(jacobian, -values)

            # halve a step that leaves the range, where OpenSTA's own iterates may differ
            for _ in range(30):
                moved = x + change
                if moved[1] > 0.0 and (self.kind != "pi" or 0.0 < moved[2] <= self.c1 + self.c2):
                    break
                change = change * 0.5
            x = x + change
            if np.all(np.abs(change) <= np.abs(x) * TOLERANCE * 0.1):
                break
        else:
            raise DmpError("matching did not converge")
        if np.max(np.abs(self._equations(x if self.kind == "pi" else np.append(x, ceff)))) > 1e-3:
            raise DmpError("matching stopped short of a root")
        self.t0, self.dt = float(x[0]), float(x[1])
        if self.kind == "pi":
            self.ceff = float(x[2])
        self.delay = self.table(self.ceff)[0]
        upper = self.t0 + self.dt + (self.c1 + self.c2) * (self.rd + self.rpi) * 2.0
        crossing = lambda level: _find_root(lambda t: self._ramp(self._v0, t) - level, self.t0, upper)
        self.vo_delay = crossing(VTH)
        self.slew = crossing(VH) - crossing(VL)
        if self.kind == "c2=0":
            self.delay = self.vo_delay
        self.valid = True

    def load(self, elmore):
        """(wire delay, slew) in ps at a sink with the given Elmore delay."""
        if not self.valid or elmore <= 0.0 or elmore < self.slew * 1e-3:
            return elmore, self.slew
        p3 = 1.0 / elmore
        upper = self.t0 + self.dt + (self.c1 + self.c2) * (self.rd + self.rpi) * 2.0 + 2.0 * elmore
        shape = lambda t: self._vl0(t, p3)
        try:
            crossing = lambda level: _find_root(lambda t: self._ramp(shape, t) - level, self.t0, upper)
            delay = crossing(VTH) - self.vo_delay
            slew = crossing(VH) - crossing(VL)
        except (DmpError, OverflowError, ZeroDivisionError):
            return elmore, self.slew
        if delay < 0.0:
            delay = elmore
        return delay, max(slew, self.slew)
