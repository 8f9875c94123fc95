"""Circuits as adaptor trees, with their element values and tables."""

import random

import wdf

STEP_SECONDS = 1e-6
VOLT = 1 << 18
AMPERE = 1 << 18
SEGMENT_VOLTS = wdf.SEGMENT / VOLT


# Leaves

class Leaf:
    code = None
    symbol = "?"

    def resistance(self, switch_set):
        raise NotImplementedError


class Resistor(Leaf):
    code = wdf.RESISTOR
    symbol = "R"

    def __init__(self, ohms):
        self.ohms = ohms

    def resistance(self, switch_set):
        return self.ohms


class SwitchBank(Resistor):
    """Three switches in parallel, one per bit of the switch set."""

    symbol = "W"

    def __init__(self, on_ohms, off_ohms):
        self.on_ohms = on_ohms
        self.off_ohms = off_ohms
        self.ohms = off_ohms

    def resistance(self, switch_set):
        conductance = 0.0
        for bit, ohms in enumerate(self.on_ohms):
            conductance += 1.0 / (ohms if switch_set >> bit & 1 else self.off_ohms)
        return 1.0 / conductance


class Capacitor(Leaf):
    code = wdf.CAPACITOR
    symbol = "C"

    def __init__(self, farads):
        self.farads = farads

    def resistance(self, switch_set):
        return STEP_SECONDS / (2 * self.farads)


class Inductor(Leaf):
    code = wdf.INDUCTOR
    symbol = "L"

    def __init__(self, henries):
        self.henries = henries

    def resistance(self, switch_set):
        return 2 * self.henries / STEP_SECONDS


class Source(Leaf):
    code = wdf.SOURCE
    symbol = "S"

    def __init__(self, ohms):
        self.ohms = ohms

    def resistance(self, switch_set):
        return self.ohms


class Adaptor:
    def __init__(self, kind, port1, port2):
        self.kind = kind
        self.ports = [port1, port2]
        self.index = None


# Root element tables

def diode_table(knee_segment=65, on_ohms=1.0):
    """Ideal diode with its knee on a segment boundary (65 is 0.5 V)."""
    slope = round(wdf.ONE / on_ohms)
    table = []
    for i in range(128):
        if i < knee_segment:
            table.append((0, 0))
        else:
            current = (i - knee_segment) * slope * wdf.SEGMENT >> 16
            table.append((current, slope))
    check_table(table)
    return table


def load_table(ohms):
    """Linear resistive load over the whole range."""
    slope = round(wdf.ONE / ohms)
    table = [((i - 64) * wdf.SEGMENT * slope >> 16, slope) for i in range(128)]
    check_table(table)
    return table


def check_table(table):
    for current, slope in table:
        if not (wdf.WAVE_MIN <= current <= wdf.WAVE_MAX and 0 <= slope <= wdf.WAVE_MAX):
            raise ValueError("table entry out of range")


# Circuit

class Circuit:
    def __init__(self, name, root, table, description=""):
        self.name = name
        self.root = root
        self.table = table
        self.description = description
        self.adaptors = []
        self._number(root)
        self.count = len(self.adaptors)

    def _number(self, node):
        for child in node.ports:
            if isinstance(child, Adaptor):
                self._number(child)
        node.index = len(self.adaptors)
        self.adaptors.append(node)

    def renumber(self, order):
        """Numbers the adaptors in the given order, every child before its parent
        and the root last."""
        placed = set()
        for adaptor in order:
            if any(isinstance(c, Adaptor) and id(c) not in placed for c in adaptor.ports):
                raise ValueError("%s: a child is numbered after its parent" % self.name)
            placed.add(id(adaptor))
        if len(order) != self.count or order[-1] is not self.root:
            raise ValueError("%s: the order must hold every adaptor, root last" % self.name)
        self.adaptors = list(order)
        for index, adaptor in enumerate(self.adaptors):
            adaptor.index = index

    def records(self):
        records = []
        for adaptor in self.adaptors:
            fields = []
            for child in adaptor.ports:
                if isinstance(child, Adaptor):
                    fields.append(wdf.adaptor_child(child.index))
                else:
                    fields.append(wdf.leaf_child(child.code))
            records.append(wdf.Record(adaptor.kind, fields[0], fields[1]))
        return records

    def leaves(self):
        """(adaptor, port, leaf) for every leaf."""
        found = []
        for adaptor in self.adaptors:
            for port, child in enumerate(adaptor.ports, 1):
                if not isinstance(child, Adaptor):
                    found.append((adaptor.index, port, child))
        return found

    def port_resistances(self, switch_set):
        """(R1, R2, R3) of every adaptor, port 3 adapted."""
        resistances = []
        for adaptor in self.adaptors:
            r1, r2 = (resistances[c.index][2] if isinstance(c, Adaptor)
                      else c.resistance(switch_set) for c in adaptor.ports)
            if adaptor.kind == wdf.SERIES:
                r3 = r1 + r2
            else:
                r3 = r1 * r2 / (r1 + r2)
            resistances.append((r1, r2, r3))
        return resistances

    def coefficients(self, switch_set):
        values = []
        for adaptor, (r1, r2, _) in zip(self.adaptors, self.port_resistances(switch_set)):
            g = r1 / (r1 + r2) if adaptor.kind == wdf.SERIES else r2 / (r1 + r2)
            values.append(min(wdf.ONE, max(0, round(g * wdf.ONE))))
        return values

    def port_conductance(self, switch_set, adaptor, port):
        """Conductance word of a tapped port, 16 fraction bits."""
        r = self.port_resistances(switch_set)[adaptor][port - 1]
        value = round(wdf.ONE / r)
        if not 0 < value <= wdf.WAVE_MAX:
            raise ValueError("%s: conductance of adaptor %d port %d out of range" % (self.name, adaptor, port))
        return value

    def root_conductance(self, switch_set):
        r3 = self.port_resistances(switch_set)[-1][2]
        value = round(wdf.ONE / r3)
        if not 0 < value <= wdf.WAVE_MAX:
            raise ValueError("%s: root conductance out of range" % self.name)
        return value


# Builders

def shaped(profile, kind_of, leaf_maker, attach="packed", first_port=1):
    """A tree with profile[i] adaptors on level i + 1.

    kind_of(level, position) gives each adaptor's kind and leaf_maker() the
    next leaf. Children go to the parents of the level above either two at a
    time ("packed") or one each first ("spread").
    """
    levels = [[None] * count for count in profile]
    slots = [[[None, None] for _ in range(count)] for count in profile]
    for depth in range(1, len(profile)):
        parents = profile[depth - 1]
        order = []
        if attach == "packed":
            order = [(p, s) for p in range(parents) for s in (0, 1)]
        else:
            order = [(p, s) for s in (0, 1) for p in range(parents)]
        if first_port == 2:
            order = [(p, 1 - s) for p, s in order]
        for position in range(profile[depth]):
            parent, slot = order[position]
            slots[depth - 1][parent][slot] = (depth, position)
    for depth in range(len(profile) - 1, -1, -1):
        for position in range(profile[depth]):
            ports = []
            for slot in slots[depth][position]:
                ports.append(levels[slot[0]][slot[1]] if slot else leaf_maker())
            levels[depth][position] = Adaptor(kind_of(depth + 1, position), *ports)
    return levels[0][0]


def leaf_cycle(kinds, seed, source_at=0):
    """Leaf maker drawing element values at random. Leaf number source_at, counted
    in the order the leaves are made, is the source."""
    generator = random.Random(seed)
    state = {"made": 0, "n": 0}

    def make():
        number = state["made"]
        state["made"] += 1
        if number == source_at:
            return Source(generator.uniform(0.5, 2.0))
        kind = kinds[state["n"] % len(kinds)]
        state["n"] += 1
        if kind == "R":
            return Resistor(generator.uniform(1.0, 10.0))
        if kind == "C":
            return Capacitor(generator.uniform(0.1e-6, 1e-6))
        if kind == "L":
            return Inductor(generator.uniform(0.5e-6, 5e-6))
        if kind == "W":
            return SwitchBank((generator.uniform(0.5, 1.0), generator.uniform(1.0, 2.0),
                               generator.uniform(2.0, 4.0)), 100.0)
        raise ValueError(kind)
    return make


def alternate_levels(start=wdf.SERIES):
    return lambda level, position: start ^ (level & 1)


def alternate_positions(start=wdf.SERIES):
    return lambda level, position: start ^ ((level + position) & 1)


def all_kinds(kind):
    return lambda level, position: kind


def random_kinds(seed):
    generator = random.Random(seed)
    return lambda level, position: generator.randint(0, 1)


WORST_PROFILES = ((1, 1, 1, 2, 4, 7), (1, 1, 2, 3, 4, 5))


def worst_tree(profile, kind_of, seed, name, leaves=("C", "R", "L", "W"),
               attach="packed", table=None, source_at=0):
    """source_at 0 puts the source on the deepest level, sum(profile) on the root."""
    root = shaped(profile, kind_of, leaf_cycle(leaves, seed, source_at), attach)
    return Circuit(name, root, table or diode_table(),
                   "RLC network of %d adaptors on levels %s, rectifier diode at the root"
                   % (sum(profile), ",".join(map(str, profile))))


def rc_chain(levels, name, table=None):
    """Source, then alternating series resistors and shunt capacitors."""
    node = Adaptor(wdf.SERIES, Source(0.5), Resistor(1.0))
    for level in range(1, levels):
        if level % 2:
            node = Adaptor(wdf.PARALLEL, node, Capacitor(0.47e-6))
        else:
            node = Adaptor(wdf.SERIES, node, Resistor(1.0))
    return Circuit(name, node, table or diode_table(),
                   "RC ladder of %d adaptors into a rectifier diode" % levels)


def rectifier():
    """AC source, two RC sections, diode, then C parallel R load."""
    section = Adaptor(wdf.SERIES, Resistor(1.0), Source(0.5))
    section = Adaptor(wdf.PARALLEL, Capacitor(0.47e-6), section)
    section = Adaptor(wdf.SERIES, Resistor(1.0), section)
    ladder = Adaptor(wdf.PARALLEL, Capacitor(0.47e-6), section)
    load = Adaptor(wdf.PARALLEL, Capacitor(10e-6), Resistor(20.0))
    root = Adaptor(wdf.SERIES, ladder, load)
    return Circuit("rectifier", root, diode_table(),
                   "AC source, RC ladder, diode, C parallel R load")


def buck():
    """Source through a switch bank, body diode at the root, LC output."""
    supply = Adaptor(wdf.SERIES, Source(0.1), SwitchBank((0.1, 0.2, 0.4), 1e3))
    output = Adaptor(wdf.PARALLEL, Capacitor(0.47e-6), Resistor(10.0))
    filter_ = Adaptor(wdf.SERIES, Inductor(10e-6), output)
    root = Adaptor(wdf.PARALLEL, supply, filter_)
    return Circuit("buck", root, diode_table(),
                   "buck converter, switch bank and body diode, LC output filter")


def chopper_ladder():
    """Switched source at the bottom of a six-level LC ladder.

    Every adaptor lies on the path from the switch bank to the root, so a
    change of switch set changes every coefficient.
    """
    node = Adaptor(wdf.SERIES, Source(0.2), SwitchBank((0.3, 0.6, 1.2), 1e3))
    node = Adaptor(wdf.PARALLEL, Capacitor(0.1e-6), node)
    node = Adaptor(wdf.SERIES, Inductor(0.5e-6), node)
    node = Adaptor(wdf.PARALLEL, node, Capacitor(0.1e-6))
    node = Adaptor(wdf.SERIES, node, Inductor(0.5e-6))
    root = Adaptor(wdf.SERIES, node, Resistor(4.0))
    return Circuit("chopper", root, diode_table(),
                   "switched source, LC ladder of six levels, diode into a resistor")


def capture_tree():
    """The worst tree's levels (1, 1, 1, 2, 4, 7), numbered so that in engine 1
    the last two down operations wait behind the write buffer while the second
    context's root goes, and then take pool entries 0 and 6. The operation in
    entry 0 is captured in the first cycle in which the second context (the
    high-impedance root) holds its own entry 0."""
    node = {}

    def adaptor(index, kind, first, second):
        node[index] = Adaptor(kind, first, second)
        return node[index]

    S, P = wdf.SERIES, wdf.PARALLEL
    adaptor(0, S, Inductor(2e-6), Capacitor(0.47e-6))
    adaptor(1, S, Capacitor(0.47e-6), Inductor(2e-6))
    adaptor(2, S, node[1], Inductor(2e-6))
    adaptor(3, S, Capacitor(0.47e-6), Source(1.0))
    adaptor(4, P, Inductor(2e-6), Capacitor(0.47e-6))
    adaptor(5, P, node[3], node[4])
    adaptor(6, P, Inductor(2e-6), Capacitor(0.47e-6))
    adaptor(7, S, Inductor(2e-6), Capacitor(0.47e-6))
    adaptor(8, S, Inductor(2e-6), Capacitor(0.47e-6))
    adaptor(9, S, node[0], node[6])
    adaptor(10, P, node[7], node[8])
    adaptor(11, P, node[10], node[2])
    adaptor(12, S, node[5], node[9])
    adaptor(13, P, node[12], node[11])
    adaptor(14, S, node[13], Capacitor(0.47e-6))
    adaptor(15, P, node[14], Inductor(2e-6))
    circuit = Circuit("A-capture", node[15], diode_table(),
                      "LC network of 16 adaptors on levels 1,1,1,2,4,7, rectifier diode at the root")
    circuit.renumber([node[j] for j in range(16)])
    return circuit


# Trees of the test cases

def workload_pair():
    first = worst_tree(WORST_PROFILES[0], alternate_positions(wdf.SERIES), 21, "A-work", source_at=16)
    second = worst_tree(WORST_PROFILES[1], alternate_positions(wdf.PARALLEL), 22, "B-work")
    return first, second


def mixed_pair():
    first = worst_tree(WORST_PROFILES[0], alternate_positions(wdf.PARALLEL), 31, "A-mixed",
                       leaves=("L", "C", "W", "R"), attach="spread", source_at=16)
    second = worst_tree(WORST_PROFILES[1], alternate_positions(wdf.SERIES), 32, "B-mixed",
                        leaves=("R", "L", "C", "W"), attach="spread")
    return first, second


def named_tree_pairs():
    return {"workload": workload_pair(), "mixed": mixed_pair()}
