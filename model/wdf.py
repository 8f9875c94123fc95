"""Bit-exact fixed-point model of one Bulawayo-WDF context step."""

from dataclasses import dataclass, field

WAVE_MIN = -(1 << 23)
WAVE_MAX = (1 << 23) - 1
ONE = 1 << 16
SEGMENT = 1 << 17
MAX_ADAPTORS = 16
MAX_LEVELS = 6

RESISTOR = 0
CAPACITOR = 1
INDUCTOR = 2
SOURCE = 3
LEAF_NAMES = {RESISTOR: "R", CAPACITOR: "C", INDUCTOR: "L", SOURCE: "S"}

SERIES = 0
PARALLEL = 1


def sat24(x):
    return max(WAVE_MIN, min(WAVE_MAX, x))


def rnd16(x):
    return (x + 32768) >> 16


def signed24(word):
    word &= 0xFFFFFF
    return word - (1 << 24) if word & 0x800000 else word


def signed18(word):
    word &= 0x3FFFF
    return word - (1 << 18) if word & 0x20000 else word


# Tree records

def adaptor_child(index):
    return 0b100000 | (index & 0xF)


def leaf_child(code):
    return code & 0x3


def child_is_adaptor(child):
    return bool(child & 0b100000)


def child_index(child):
    return child & 0xF


@dataclass(frozen=True)
class Record:
    kind: int
    port1: int
    port2: int

    def bits(self):
        return (self.kind << 13) | (self.port1 << 7) | (self.port2 << 1)

    def children(self):
        return (self.port1, self.port2)


def program_word(g, record):
    return ((g & 0x3FFFF) << 14) | record.bits()


def decode_program_word(word):
    g = signed18(word >> 14)
    record = Record((word >> 13) & 1, (word >> 7) & 0x3F, (word >> 1) & 0x3F)
    return g, record


def record_from_bits(bits):
    return Record((bits >> 13) & 1, (bits >> 7) & 0x3F, (bits >> 1) & 0x3F)


def tree_levels(records, count):
    """Level of every adaptor below the root (root is level 1)."""
    level = {count - 1: 1}
    for j in range(count - 1, -1, -1):
        if j not in level:
            continue
        for child in records[j].children():
            if child_is_adaptor(child):
                level[child_index(child)] = level[j] + 1
    return level


def check_tree(records, count):
    """REFUSED rule. Returns None for a legal tree, else the reason. A root
    that is a child fails the index test already."""
    if count == 0 or count > MAX_ADAPTORS:
        return "adaptor count %d" % count
    parents = {}
    for j in range(count):
        for child in records[j].children():
            if not child_is_adaptor(child):
                continue
            index = child_index(child)
            if index >= j:
                return "adaptor %d has child %d" % (j, index)
            parents.setdefault(index, []).append(j)
    for j in range(count - 1):
        if len(parents.get(j, [])) != 1:
            return "adaptor %d has %d parents" % (j, len(parents.get(j, [])))
    depth = max(tree_levels(records, count).values())
    if depth > MAX_LEVELS:
        return "%d levels" % depth
    return None


def leaf_slot(j, port):
    return 16 + 2 * j + port - 1


# Root solution

def reciprocal_seed(d):
    m = d.bit_length() - 1
    u = (d * 64 >> m) - 64
    q = 129 + 2 * u
    w = ((1 << 24) + q) // (2 * q)
    return w, m


def newton_iteration(v, a, G, table):
    i = (v >> 17) + 64
    x = v - (i - 64) * SEGMENT
    current, slope = table[i]
    q1 = rnd16(G * sat24(a - v))
    q2 = rnd16(slope * x)
    r = sat24(current + q2 - q1)
    d = slope + G
    if d <= 0:
        return v, i
    w, m = reciprocal_seed(d)
    h = 1 << (m - 1) if m > 0 else 0
    t = (r * w + h) >> m
    return sat24(v - t), i


def solve_root(a, G, table, v):
    """Two Newton iterations. Returns (v, a3, iterates, segments read)."""
    iterates = [v]
    segments = []
    for _ in range(2):
        v, segment = newton_iteration(v, a, G, table)
        iterates.append(v)
        segments.append(segment)
    return v, sat24(2 * v - a), iterates, segments


# Adaptors

def adaptor_up(kind, a1, a2, g):
    if kind == SERIES:
        return sat24(-(a1 + a2))
    return sat24(a2 + rnd16(sat24(a1 - a2) * g))


def adaptor_down(kind, a1, a2, a3, b3, g):
    """b1 and b2. A series adaptor reads a1 and b3, a parallel one a1 and a2."""
    if kind == SERIES:
        p = rnd16(sat24(a3 - b3) * g)
        return sat24(a1 - p), sat24(p - (a1 + a3))
    p = rnd16(sat24(a1 - a2) * g)
    return sat24(p + a3 + a2 - a1), sat24(a3 + p)


# One step of a context

@dataclass
class StepResult:
    incident: dict = field(default_factory=dict)
    reflected: dict = field(default_factory=dict)
    b3: list = field(default_factory=list)
    leaf_writes: dict = field(default_factory=dict)
    a: int = 0
    v: int = 0
    a3: int = 0
    iterates: list = field(default_factory=list)
    segments: list = field(default_factory=list)


def leaf_wave(code, state, sample):
    if code == RESISTOR:
        return 0
    if code == CAPACITOR:
        return state
    if code == INDUCTOR:
        return sat24(-state)
    return sample


def solve_step(records, count, coefficients, G, table, states, sample, v, fresh):
    """One step of a context.

    coefficients[j] is g of adaptor j for the latched switch set, states maps
    leaf slots to the stored waves, and v is the last root voltage. The result
    holds the incident and reflected wave of every port (keyed by (j, port)),
    the b3 values and the leaf states to write back.
    """
    result = StepResult()
    if fresh:
        v = 0

    def incident(j, port):
        child = records[j].children()[port - 1]
        if child_is_adaptor(child):
            return result.b3[child_index(child)]
        state = 0 if fresh else states.get(leaf_slot(j, port), 0)
        return leaf_wave(leaf_child(child), state, sample)

    # up sweep
    for j in range(count):
        a1 = incident(j, 1)
        a2 = incident(j, 2)
        result.incident[(j, 1)] = a1
        result.incident[(j, 2)] = a2
        result.b3.append(adaptor_up(records[j].kind, a1, a2, coefficients[j]))

    # root
    root = count - 1
    result.a = result.b3[root]
    result.v, a3_root, result.iterates, result.segments = solve_root(
        result.a, G, table, v)
    result.a3 = a3_root

    # down sweep
    a3 = {root: a3_root}
    for j in range(root, -1, -1):
        b1, b2 = adaptor_down(records[j].kind, result.incident[(j, 1)], result.incident[(j, 2)],
                              a3[j], result.b3[j], coefficients[j])
        for port, b in ((1, b1), (2, b2)):
            result.reflected[(j, port)] = b
            child = records[j].children()[port - 1]
            if child_is_adaptor(child):
                a3[child_index(child)] = b
            else:
                result.leaf_writes[leaf_slot(j, port)] = b
    return result


# Probe words

def probe_word(context, tap, step, a, b):
    return ((context & 0xF) << 60) | ((tap & 0x3) << 58) | ((step & 0x3FF) << 48) \
        | ((a & 0xFFFFFF) << 24) | (b & 0xFFFFFF)


def tap_fields(register):
    return bool(register & 0x100), 2 if register & 0x10 else 1, register & 0xF


def tap_register(adaptor, port, enable=True):
    return (0x100 if enable else 0) | (0x10 if port == 2 else 0) | (adaptor & 0xF)


class ContextState:
    """Leaf states and root voltage of one context between steps."""

    def __init__(self, records, count):
        self.records = records
        self.count = count
        self.states = {}
        self.v = 0
        self.fresh = True

    def step(self, coefficients, G, table, sample):
        result = solve_step(self.records, self.count, coefficients, G, table,
                            self.states, sample, self.v, self.fresh)
        self.states.update(result.leaf_writes)
        self.v = result.v
        self.fresh = False
        return result


# Probe words of the drop revision

CONDUCTANCE_SLOT = 48
CURRENT_ROUND = 1 << 16
CURRENT_SHIFT = 17


def conductance_slot(switch_set, tap):
    return CONDUCTANCE_SLOT + 4 * switch_set + tap


def port_voltage(a, b):
    """Half sum of the port's waves, formed at 25 bits, so it never saturates."""
    return (a + b) >> 1


def port_current(G, a, b):
    """G (a - b) / 2, with G at 16 fraction bits, rounded half up at bit 17."""
    return sat24((G * (a - b) + CURRENT_ROUND) >> CURRENT_SHIFT)


def drop_probe_word(context, tap, step, a, b, G):
    return probe_word(context, tap, step, port_voltage(a, b), port_current(G, a, b))
