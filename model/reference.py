"""Floating-point solvers of the same circuits, written apart from the fixed-point model."""

from fractions import Fraction

import circuits
import wdf
from circuits import Adaptor, Capacitor, Inductor, Resistor, Source

SEGMENT_VOLTS = circuits.SEGMENT_VOLTS


def segment_line(table, i):
    """Current at the segment start in amperes, slope in siemens, start in volts."""
    current, slope = table[i]
    return current / circuits.AMPERE, slope / wdf.ONE, (i - 64) * SEGMENT_VOLTS


def solve_pwl(table, a, conductance):
    """Root of f(v) = G (a - v) on the real-valued table, segment by segment."""
    best = None
    for i in range(128):
        current, slope, start = segment_line(table, i)
        v = (conductance * a - current + slope * start) / (slope + conductance)
        low = start if i > 0 else float("-inf")
        high = start + SEGMENT_VOLTS if i < 127 else float("inf")
        if low <= v < high:
            return v
        distance = min(abs(v - low), abs(v - high))
        if best is None or distance < best[0]:
            best = (distance, min(max(v, low), high))
    return best[1]


def exact_root(table, a, conductance):
    """Exact rational root of I + s x / 2^16 = G (a - v) / 2^16 in wave units."""
    for i in range(128):
        current, slope = table[i]
        start = (i - 64) * wdf.SEGMENT
        v = Fraction(conductance * a - current * wdf.ONE + slope * start, slope + conductance)
        low = start if i > 0 else -(1 << 40)
        high = start + wdf.SEGMENT if i < 127 else 1 << 40
        if low <= v < high:
            return v
    raise ValueError("no root on the table")


class FloatWdf:
    """Textbook wave digital filter with full scattering equations."""

    def __init__(self, circuit):
        self.circuit = circuit
        self.state = {}

    def step(self, emf, switch_set):
        circuit = self.circuit
        resistances = circuit.port_resistances(switch_set)
        incident = {}
        up = {}

        def gammas(adaptor, r):
            if adaptor.kind == wdf.SERIES:
                total = sum(r)
                return [2 * x / total for x in r]
            total = sum(1 / x for x in r)
            return [2 / x / total for x in r]

        def leaf_wave(leaf, key):
            stored = self.state.get(key, 0.0)
            if isinstance(leaf, Capacitor):
                return stored
            if isinstance(leaf, Inductor):
                return -stored
            if isinstance(leaf, Source):
                return emf
            return 0.0

        for adaptor in circuit.adaptors:
            j = adaptor.index
            for port, child in enumerate(adaptor.ports, 1):
                if isinstance(child, Adaptor):
                    incident[(j, port)] = up[child.index]
                else:
                    incident[(j, port)] = leaf_wave(child, (j, port))
            g = gammas(adaptor, resistances[j])
            assert abs(g[2] - 1) < 1e-9
            a = [incident[(j, 1)], incident[(j, 2)], 0.0]
            if adaptor.kind == wdf.SERIES:
                up[j] = a[2] - g[2] * sum(a)
            else:
                up[j] = sum(x * y for x, y in zip(g, a)) - a[2]

        root = circuit.adaptors[-1]
        r3 = resistances[root.index][2]
        a_root = up[root.index]
        v = solve_pwl(circuit.table, a_root, 1 / r3)
        down = {root.index: 2 * v - a_root}
        voltages = {}
        self.waves = {}
        self.currents = {}
        for adaptor in reversed(circuit.adaptors):
            j = adaptor.index
            g = gammas(adaptor, resistances[j])
            a = [incident[(j, 1)], incident[(j, 2)], down[j]]
            if adaptor.kind == wdf.SERIES:
                b = [x - y * sum(a) for x, y in zip(a, g)]
            else:
                total = sum(x * y for x, y in zip(g, a))
                b = [total - x for x in a]
            for port, child in enumerate(adaptor.ports, 1):
                voltages[(j, port)] = (a[port - 1] + b[port - 1]) / 2
                self.waves[(j, port)] = (a[port - 1], b[port - 1])
                self.currents[(j, port)] = (a[port - 1] - b[port - 1]) / (2 * resistances[j][port - 1])
                if isinstance(child, Adaptor):
                    down[child.index] = b[port - 1]
                else:
                    self.state[(j, port)] = b[port - 1]
        return v, voltages


class Nodal:
    """Nodal analysis with trapezoidal companion models.

    Each one-port has a + and a - terminal and a current leaving it at +.
    A series adaptor joins its two children in a loop with both turned
    round, a parallel adaptor joins them directly, which is how the
    adaptor's port voltages and currents add up.
    """

    def __init__(self, circuit):
        self.circuit = circuit
        self.nodes = 1
        self.elements = []
        plus = self._node()
        self._build(circuit.root, plus, 0)
        self.terminals = (plus, 0)
        self.history = {}

    def _node(self):
        self.nodes += 1
        return self.nodes - 1

    def _build(self, node, plus, minus, key=None):
        if isinstance(node, Adaptor):
            j = node.index
            if node.kind == wdf.SERIES:
                middle = self._node()
                self._build(node.ports[0], middle, plus, (j, 1))
                self._build(node.ports[1], minus, middle, (j, 2))
            else:
                self._build(node.ports[0], plus, minus, (j, 1))
                self._build(node.ports[1], plus, minus, (j, 2))
        else:
            self.elements.append((key, node, plus, minus))

    def _solve(self, stamps, injections):
        size = self.nodes - 1
        matrix = [[0.0] * (size + 1) for _ in range(size)]
        for p, q, conductance, current in stamps:
            for x, y, sign in ((p, p, 1), (q, q, 1), (p, q, -1), (q, p, -1)):
                if x and y:
                    matrix[x - 1][y - 1] += sign * conductance
            if p:
                matrix[p - 1][size] -= current
            if q:
                matrix[q - 1][size] += current
        for node, current in injections:
            if node:
                matrix[node - 1][size] += current
        for column in range(size):
            pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
            matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
            for row in range(size):
                if row != column and matrix[row][column]:
                    factor = matrix[row][column] / matrix[column][column]
                    for k in range(column, size + 1):
                        matrix[row][k] -= factor * matrix[column][k]
        return [0.0] + [matrix[row][size] / matrix[row][row] for row in range(size)]

    def step(self, emf, switch_set):
        stamps = []
        companions = {}
        for key, leaf, p, q in self.elements:
            v_old, i_old = self.history.get(key, (0.0, 0.0))
            if isinstance(leaf, Capacitor):
                conductance = 2 * leaf.farads / circuits.STEP_SECONDS
                current = -conductance * v_old - i_old
            elif isinstance(leaf, Inductor):
                conductance = circuits.STEP_SECONDS / (2 * leaf.henries)
                current = i_old + conductance * v_old
            elif isinstance(leaf, Source):
                conductance = 1 / leaf.ohms
                current = -emf / leaf.ohms
            else:
                conductance = 1 / leaf.resistance(switch_set)
                current = 0.0
            stamps.append((p, q, conductance, current))
            companions[key] = (conductance, current)

        # Thevenin equivalent at the root element, then its exact solution
        plus, minus = self.terminals
        open_voltages = self._solve(stamps, [])
        unit = self._solve(stamps, [(plus, 1.0), (minus, -1.0)])
        open_circuit = open_voltages[plus] - open_voltages[minus]
        thevenin = (unit[plus] - unit[minus]) - open_circuit
        v = solve_pwl(self.circuit.table, open_circuit, 1 / thevenin)
        diode_current = (open_circuit - v) / thevenin
        voltages_at = self._solve(stamps, [(plus, -diode_current), (minus, diode_current)])

        voltages = {}
        for key, leaf, p, q in self.elements:
            v_leaf = voltages_at[p] - voltages_at[q]
            conductance, current = companions[key]
            self.history[key] = (v_leaf, conductance * v_leaf + current)
            voltages[key] = v_leaf
        return v, voltages, thevenin
