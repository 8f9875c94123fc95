"""Writes the testbench's case files from the fixed-point model."""

import argparse
import itertools
import math
import os
import sys

import chip
import circuits
import wdf
from chip import CaseError, HostError
from circuits import VOLT

OP_WRITE, OP_ENABLE, OP_READ, OP_WAIT, OP_ERROR = 0, 1, 2, 3, 4
FLAG_PROBE_HELD = 1
FLAG_RUN_ON = 2
FLAG_LOOP = 4
WAVE_LIMIT = 3 << 21
ALL = 0xFFFFFFFF
IGNORED_LEAF_BITS = 0b011100


def program_word(g, record):
    """Program word with ones in the ignored bits of each leaf field. An engine
    that took them for an adaptor index would wait on adaptor 12 + code."""
    fields = [child if wdf.child_is_adaptor(child) else child | IGNORED_LEAF_BITS
              for child in record.children()]
    return wdf.program_word(g, wdf.Record(record.kind, *fields))


class Case:
    # main sets drop for the drop revision's cases
    drop = False

    def __init__(self, name, steps, engines):
        self.name = name
        self.wave_limit = WAVE_LIMIT
        self.steps = steps
        self.engines = engines
        self.ops = []
        self.changes = []
        self.initial_sets = {}
        self.src = []
        self.flags = 0
        self.held = (0, 0)
        self.loop = (0, 0)
        self.fill_unused = False

    # host operations

    def write(self, address, data):
        self.ops.append([OP_WRITE, address, 0, data & ALL])

    def enable(self, engine, k):
        self.ops.append([OP_ENABLE, chip.ctrl(engine, k), 0, 1])

    def enable_now(self, engine, k):
        """Plain CTRL write with START_STEP 0, for trees that are refused or
        that must wait beyond the run."""
        self.write(chip.ctrl(engine, k), 1)

    def disable(self, engine, k):
        self.write(chip.ctrl(engine, k), 0)

    def settle(self):
        """Wait for the first step that begins after every earlier operation
        has ended and the tree checks it started have settled."""
        self.ops.append(["settle"])

    def load_records(self, engine, k, records, count):
        for j, record in enumerate(records):
            self.write(chip.program_address(engine, k, 0, j), program_word(wdf.ONE // 2, record))
        self.write(chip.tree(engine, k), count)

    def read(self, address, mask=ALL, data=None):
        self.ops.append([OP_READ, address, mask, data])

    def wait(self, step):
        self.ops.append([OP_WAIT, 0, 0, step])

    def error(self, address):
        self.ops.append([OP_ERROR, address, 0, 0])

    def load_table(self, engine, k, table):
        """engine None loads every engine through BROADCAST."""
        self.ops.append(["table", engine, k, table])

    def read_table(self, engine, k):
        self.ops.append(["table reads", engine, k, None])

    def load_context(self, engine, k, circuit, sets, taps):
        for switch_set in sets:
            for j, (g, record) in enumerate(zip(circuit.coefficients(switch_set), circuit.records())):
                self.write(chip.program_address(engine, k, switch_set, j), program_word(g, record))
        self.configure(engine, k, circuit, sets, taps)

    def configure(self, engine, k, circuit, sets, taps):
        for switch_set in sets:
            self.write(chip.root_g(engine, k, switch_set), circuit.root_conductance(switch_set))
        self.write(chip.tree(engine, k), circuit.count)
        for t, (adaptor, port) in enumerate(taps):
            self.write(chip.tap(engine, k, t), wdf.tap_register(adaptor, port))
        if self.drop:
            for switch_set in sets:
                for t, (adaptor, port) in enumerate(taps):
                    self.write(chip.wave_address(engine, k, wdf.conductance_slot(switch_set, t)),
                               circuit.port_conductance(switch_set, adaptor, port))

    # switch states and samples

    def switch(self, context, step, switch_set, offset=None):
        """Switch set of a context from a step on. Without an offset the change lands
        40 cycles before the start edge."""
        if offset is None:
            edge = chip.PERIOD * step + chip.OFFSET * (context & 1)
            time = edge - 40
        else:
            time = chip.PERIOD * step + offset
        self.changes.append((time, context, switch_set))

    def sample(self, context, volts):
        if not 0 <= context < 16:
            raise CaseError("context %d does not fit the word" % context)
        value = round(volts * VOLT)
        if not wdf.WAVE_MIN <= value <= wdf.WAVE_MAX:
            raise CaseError("sample out of range")
        word = (context << 28) | (value & 0xFFFFFF)
        if word == ALL:
            raise CaseError("sample word equals the end marker")
        self.src.append(word)

    def sine_samples(self, contexts, count, amplitude, period, phase=0.0):
        """Samples interleaved by step, so that no buffer holds up the stream for long."""
        for step in range(count):
            for n, context in enumerate(contexts):
                volts = amplitude[n] * math.sin(2 * math.pi * (step + 0.25 + phase * n) / period[n])
                self.sample(context, volts)

    def sw_lines(self):
        """With fill_unused, the fields of contexts that do not run, absent ones
        included, change at every line, which no context may see."""
        def filler(line):
            value = 0
            if self.fill_unused:
                for context in range(16):
                    if context not in self.initial_sets:
                        value |= ((line + 3 * context) & 7) << (3 * context)
            return value

        value = 0
        for context, switch_set in self.initial_sets.items():
            value |= switch_set << (3 * context)
        lines = [(0xFFFF, 0, value | filler(0))]
        timeline = {}
        for time, context, switch_set in sorted(self.changes):
            timeline.setdefault(time, []).append((context, switch_set))
        for time in sorted(timeline):
            for context, switch_set in timeline[time]:
                value = (value & ~(7 << (3 * context))) | (switch_set << (3 * context))
            step, offset = divmod(time, chip.PERIOD)
            lines.append((step, offset, value | filler(len(lines))))
        return lines


# Model run

class Result:
    def __init__(self):
        self.words = {}
        self.segments = {}
        self.largest = 0
        self.used = []
        self.writes = []
        self.crossings = 0
        self.sets_seen = {}


def op_windows(ops):
    """Earliest and latest core cycle, from the start edge of step F, at which each
    host operation can take effect."""
    windows = []
    early, late = -chip.NEVER, -chip.NEVER
    enabled = False
    for op in ops:
        if op[0] == OP_WAIT:
            early = max(early, chip.PERIOD * op[3])
            late = max(late, chip.PERIOD * op[3] + chip.STEP_SEEN_CYCLES)
            windows.append((early, late))
            continue
        if op[0] == OP_ENABLE:
            enabled = True
            late = -chip.ENABLE_MARGIN
            windows.append((early, late))
            continue
        if enabled:
            late += chip.TRANSFER_CYCLES
        windows.append((early, late))
    return windows


def switch_set_at(lines, context, edge):
    value = None
    for step, offset, word in lines:
        time = -chip.NEVER if step == 0xFFFF else chip.PERIOD * step + offset
        if time == edge:
            raise CaseError("sw_state changes on a start edge (%d)" % edge)
        if time < edge:
            value = word
    return (value >> (3 * context)) & 7


class Sources:
    """Buffer contents at every start edge, from the order and the timing bounds of
    the words.

    A running context keeps two samples and holds the stream at a third until its
    next start edge. That holds before its first step too, so the third word for
    a context waits for step F. A context that waits for a START_STEP beyond the
    run would hold the stream for good, and may get two words at most. Words for
    a refused, disabled or absent context are taken and discarded.
    """

    def __init__(self, words, running, waiting, steps):
        self.samples = {c: [] for c in running}
        self.taken = {c: [] for c in running}
        self.underrun = {}
        self.consumed_at = {c: [] for c in running}
        self.next_step = {c: 0 for c in running}
        self.steps = steps
        self.last = -chip.NEVER
        kept = {c: 0 for c in waiting}
        early, late = -chip.NEVER, -chip.ENABLE_MARGIN
        for word in words:
            context = word >> 28
            value = wdf.signed24(word)
            early += 1
            late += 1 + chip.SOURCE_GAP_CYCLES
            if context in waiting:
                kept[context] += 1
                if kept[context] > 2:
                    raise CaseError("a third word for context %d, which waits beyond the run, "
                                    "holds the stream for good" % context)
            if context in running:
                arrived = self.samples[context]
                m = len(arrived)
                if m >= 2:
                    freed = self.consumption(context, m - 2)
                    early = max(early, freed + 1)
                    late = max(late, freed + chip.REFILL_CYCLES)
                arrived.append((early, late, value))
            self.last = late
        for context in running:
            while self.next_step[context] < steps:
                self.advance(context)

    def edge(self, context, step):
        return chip.PERIOD * step + chip.OFFSET * (context & 1)

    def consumption(self, context, m):
        while len(self.consumed_at[context]) <= m:
            if self.next_step[context] >= self.steps:
                raise CaseError("context %d never takes sample %d, the stream stalls" % (context, m))
            self.advance(context)
        return self.consumed_at[context][m]

    def advance(self, context):
        step = self.next_step[context]
        edge = self.edge(context, step)
        m = len(self.consumed_at[context])
        arrived = self.samples[context]
        if m < len(arrived) and arrived[m][1] <= edge - chip.REFILL_CYCLES:
            self.consumed_at[context].append(edge)
            self.taken[context].append(arrived[m][2])
        elif m < len(arrived) and arrived[m][0] < edge:
            raise CaseError("context %d sample %d may or may not be there at step %d"
                            % (context, m, step))
        else:
            previous = self.taken[context][-1] if self.taken[context] else 0
            self.taken[context].append(previous)
            self.underrun.setdefault(context, edge)
        self.next_step[context] = step + 1


def simulate(case, segments=None):
    """Runs the case in the model. segments limits the table loads to those read."""
    ops = expand(case, segments)
    windows = op_windows(ops)
    model = chip.Chip(case.engines, case.drop)
    result = Result()
    lines = case.sw_lines()

    # configuration before any CTRL write, then the enables
    first_enable = next(i for i, op in enumerate(ops) if op[0] == OP_ENABLE)
    for op in ops[:first_enable]:
        apply_op(model, op, -chip.NEVER, -chip.NEVER, result)
    position = first_enable
    while position < len(ops) and ops[position][0] == OP_ENABLE:
        model.write(ops[position][1], ops[position][3], -chip.ENABLE_MARGIN, start_step=0)
        position += 1

    running, refused, waiting = set(), set(), set()
    for engine in model.engines:
        for k in (0, 1):
            context = 2 * engine.index + k
            if not engine.enable[k]:
                continue
            if engine.refused[k]:
                refused.add(context)
            elif engine.started[k] == chip.NEVER:
                waiting.add(context)
            else:
                running.add(context)
    check_source_contexts(case, ops, first_enable, position, refused)
    last_late = max([w[1] for w in windows] + [0])
    simulated = max(case.steps, last_late // chip.PERIOD + 3)
    sources = Sources(case.src, running, waiting, simulated)
    if sources.last >= chip.PERIOD * case.steps:
        raise CaseError("%s: source words still waiting at the end of the run" % case.name)
    for context, edge in sources.underrun.items():
        model.engines[context >> 1].underrun_at[context & 1] = edge

    # steps and the remaining host operations in time order
    events = []
    for step in range(simulated):
        for context in sorted(running):
            events.append((chip.PERIOD * step + chip.OFFSET * (context & 1), 0, step, context))
    for index in range(position, len(ops)):
        events.append((windows[index][1], 1, index, None))
    events.sort(key=lambda e: (e[0], e[1], e[2]))
    for time, kind, index, context in events:
        if kind == 1:
            apply_op(model, ops[index], windows[index][0], windows[index][1], result)
            continue
        engine = model.engines[context >> 1]
        k = context & 1
        if engine.disabled_at[k] <= time:
            continue
        switch_set = switch_set_at(lines, context, time)
        sample = sources.taken[context][index]
        words, used, step_result, read = model.run_step(engine, k, index, switch_set, sample)
        result.used.append((context, time, used))
        result.segments.setdefault((engine.index, k), set()).update(read)
        result.sets_seen.setdefault(context, []).append(switch_set)
        waves = list(step_result.incident.values()) + list(step_result.reflected.values()) + \
            [step_result.a, step_result.a3] + step_result.b3
        result.largest = max(result.largest, max(map(abs, waves)))
        iterates = step_result.iterates
        result.crossings += (iterates[0] < wdf.SEGMENT) != (iterates[-1] < wdf.SEGMENT)
        if index < case.steps:
            result.words.setdefault(context, []).extend(words)

    check_disables(ops, windows, running)
    check_timing(result)
    if case.wave_limit and result.largest > case.wave_limit:
        raise CaseError("%s: a wave reaches %.1f V" % (case.name, result.largest / VOLT))
    return ops, result


def expand(case, segments):
    ops = []
    for op in case.ops:
        if op[0] == "settle":
            late = op_windows(ops)[-1][1] + chip.CHECK_CYCLES
            ops.append([OP_WAIT, 0, 0, late // chip.PERIOD + 1])
        elif op[0] == "table":
            _, engine, k, table = op
            key = engine if engine is not None else 0
            if segments is None:
                wanted = range(128)
            else:
                wanted = sorted(set().union(*[found for (e, kk), found in segments.items()
                                              if kk == k and (engine is None or e == engine)]))
            for i in wanted:
                current, slope = table[i]
                ops.append([OP_WRITE, chip.table_address(key, k, i, 1), 0, current & 0xFFFFFF])
                ops.append([OP_WRITE, chip.table_address(key, k, i, 0), 0, slope & 0xFFFFFF])
        elif op[0] == "table reads":
            _, engine, k, _ = op
            for i in sorted(segments.get((engine, k), ())) if segments is not None else ():
                for half in (1, 0):
                    ops.append([OP_READ, chip.table_address(engine, k, i, half), 0xFFFFFF, None])
        else:
            ops.append(list(op))
    return ops


def location(address):
    """What a host write changes, as the step's used list names it."""
    if 0x8000 <= address:
        engine, offset = divmod(address - 0x8000, 0x1000)
        if offset < 0x400:
            return engine, ("program", offset // 4)
        if offset < 0x800:
            return engine, ("wave", (offset - 0x400) // 4)
        return engine, ("table", (offset - 0x800) // 8)
    if 0x1000 <= address < 0x8000:
        engine, offset = divmod(address - 0x1000, 0x100)
        if 0x20 <= offset < 0x40:
            return engine, ("tap", divmod(offset - 0x20, 16)[0], (offset % 16) // 4)
        if 0x40 <= offset < 0x80:
            return engine, ("root_g", divmod(offset - 0x40, 32)[0], (offset % 32) // 4)
    return None, None


def apply_op(model, op, early, late, result):
    code, address, mask, data = op
    if code == OP_WRITE:
        engine, where = location(address)
        if where is not None:
            before = model.read(address, late) if where[0] != "wave" else None
            targets = range(len(model.engines)) if model.broadcast and where[0] != "tap" \
                and where[0] != "root_g" else [engine]
            changed = before is None or before != (data & (0xFFFFFF if where[0] in ("table", "root_g") else ALL))
            if changed:
                for target in targets:
                    result.writes.append((target, where, early, late))
        model.write(address, data, late)
    elif code == OP_READ:
        value = model.read(address, late)
        if address in [chip.status(e, k) for e in range(len(model.engines)) for k in (0, 1)]:
            if model.read(address, early) != value:
                raise CaseError("STATUS at 0x%04X changes while it is read" % address)
        if value is None:
            if mask:
                raise CaseError("read of 0x%04X has no fixed value" % address)
            value = 0
        if op[3] is not None and (op[3] & mask) != (value & mask):
            raise CaseError("read of 0x%04X: the model gives 0x%08X, expected 0x%08X"
                            % (address, value, op[3]))
        op[3] = value & ALL
    elif code == OP_ERROR:
        try:
            model.decode(address)
        except HostError:
            return
        raise CaseError("0x%04X is mapped" % address)


def check_timing(result):
    """A host write may not land in a step that uses what it changes."""
    for target, where, early, late in result.writes:
        key = where if where[0] not in ("tap", "root_g") else (where[0], (where[1], where[2]))
        for context, start, used in result.used:
            if context >> 1 != target:
                continue
            k = context & 1
            if key[0] == "wave":
                slot = key[1]
                if slot >> 7 == k and (slot & 0x7F) < 48:
                    raise CaseError("host write to a wave-store slot of running context %d" % context)
                if key not in used:
                    continue
            if key in used and start + chip.PERIOD > early and start < late:
                raise CaseError("host write of %s may land in step at %d of context %d"
                                % (key, start, context))


def check_disables(ops, windows, running):
    for op, (early, late) in zip(ops, windows):
        if op[0] == OP_WRITE and 0x1000 <= op[1] < 0x8000 and (op[1] - 0x1000) % 0x100 < 8 \
                and not op[3] & 1:
            engine, offset = divmod(op[1] - 0x1000, 0x100)
            context = 2 * engine + offset // 4
            if context not in running:
                continue
            for step in range(0, 1000):
                edge = chip.PERIOD * step + chip.OFFSET * (context & 1)
                if early < edge <= late:
                    raise CaseError("disable of context %d may land on a start edge" % context)


def check_source_contexts(case, ops, first_enable, last_enable, refused):
    """Words for a refused context must find its check settled. The stream starts
    when the last op 1 ends, so the context must be enabled by a plain write
    with at least CHECK_CYCLES / MIN_TRANSFER_CYCLES transfers after it. Words
    for a context that is enabled during the stream could be kept or discarded."""
    fed = {word >> 28 for word in case.src}
    needed = chip.CHECK_CYCLES // chip.MIN_TRANSFER_CYCLES
    for index, op in enumerate(ops):
        if op[0] not in (OP_WRITE, OP_ENABLE) or not 0x1000 <= op[1] < 0x8000 \
                or (op[1] - 0x1000) % 0x100 >= 8:
            continue
        engine, offset = divmod(op[1] - 0x1000, 0x100)
        context = 2 * engine + offset // 4
        if context not in fed:
            continue
        if index >= last_enable and op[3] & 1:
            raise CaseError("%s: context %d gets words and is enabled during the stream" % (case.name, context))
        if context in refused and op[3] & 1:
            transfers = sum(1 for later in ops[index + 1:last_enable] if later[0] != OP_WAIT)
            if op[0] == OP_ENABLE or transfers < needed:
                raise CaseError("%s: words for refused context %d may arrive before its check settles"
                                % (case.name, context))


def build(case):
    """Two passes: the first finds the table segments that the roots read."""
    _, first = simulate(case)
    ops, result = simulate(case, first.segments)
    if result.segments != first.segments:
        raise CaseError("%s: table segments differ between passes" % case.name)
    return ops, result


# Taps

def choose_taps(circuit, count=4):
    order = {"S": 0, "C": 1, "L": 2, "W": 3, "R": 4}
    leaves = sorted(circuit.leaves(), key=lambda item: (order[item[2].symbol], -item[0]))
    taps = []
    kinds = set()
    for j, port, leaf in leaves:
        if leaf.symbol not in kinds:
            kinds.add(leaf.symbol)
            taps.append((j, port))
    for j, port, leaf in leaves:
        if len(taps) >= count:
            break
        if (j, port) not in taps:
            taps.append((j, port))
    root = circuit.count - 1
    while len(taps) < count:
        taps.append((root, len(taps) % 2 + 1))
    return taps[:count]


# Runs

def workload(engines):
    case = Case("workload", 8, engines)
    first, second = circuits.workload_pair()
    sets = (0, 5)
    case.write(chip.CONTROL, 1)
    for k, circuit in ((0, first), (1, second)):
        for switch_set in sets:
            for j, (g, record) in enumerate(zip(circuit.coefficients(switch_set), circuit.records())):
                case.write(chip.program_address(0, k, switch_set, j), program_word(g, record))
        case.load_table(None, k, circuit.table)
    case.write(chip.CONTROL, 0)
    for engine in range(engines):
        for k, circuit in ((0, first), (1, second)):
            case.configure(engine, k, circuit, sets, choose_taps(circuit))
    for engine in range(engines):
        for k in (0, 1):
            case.enable(engine, k)
    contexts = list(range(2 * engines))
    for context in contexts:
        case.initial_sets[context] = 0
        case.switch(context, 3 + context % 4, 5)
    case.sine_samples(contexts, case.steps + 1, [2.0 + 0.25 * c for c in contexts],
                      [6 + c % 5 for c in contexts], phase=0.3)
    case.wait(2)
    for engine in range(engines):
        for k in (0, 1):
            case.read(chip.status(engine, k), 0xF00)
    case.flags = FLAG_RUN_ON
    return case


def loop(engines):
    case = Case("loop", 6, engines)
    for engine, levels in ((0, 6), (1, 5)):
        circuit = circuits.rc_chain(levels, "chain%d" % levels)
        case.load_context(engine, 0, circuit, (0,), [(circuit.count - 1, 1)])
        case.load_table(engine, 0, circuit.table)
    case.enable(0, 0)
    case.enable(1, 0)
    case.initial_sets = {0: 0, 2: 0}
    case.sine_samples([0, 2], case.steps + 1, [3.0, 3.0], [8, 8])
    case.wait(1)
    case.read(chip.status(0, 0), 0xF00)
    case.read(chip.status(1, 0), 0xF00)
    case.flags = FLAG_RUN_ON | FLAG_LOOP
    case.loop = (0, 2)
    return case


def high_impedance():
    """A source and a capacitor behind 40 kOhm into the diode, so that s + G is 2
    below the knee and the Newton step rests on its lowest product bits. Driven
    across the knee, the second iteration of a step often runs below it."""
    supply = circuits.Adaptor(wdf.SERIES, circuits.Source(0.5), circuits.Resistor(20e3))
    storage = circuits.Adaptor(wdf.SERIES, circuits.Capacitor(1e-9), circuits.Resistor(20e3))
    root = circuits.Adaptor(wdf.SERIES, supply, storage)
    circuit = circuits.Circuit("high-z", root, circuits.diode_table(),
                               "source and capacitor through 40 kOhm into the diode")
    if circuit.root_conductance(0) > 3:
        raise CaseError("high-z: root conductance %d" % circuit.root_conductance(0))
    return circuit


def mixed(engines):
    """The worst trees on the last engine. In engine 0 the leaf states written at
    the end of the first context's down sweep meet the second context's up sweep,
    whose leaf adaptors read two states each, so the write buffer fills to six.
    Engine 1 runs the high-impedance root beside a six-level tree whose last
    down operation takes its a3 from pool entry 0 in the cycle in which the
    root's first child holds entry 0 of the other context. The ignored
    leaf bits of the wide tree's adaptor 11 point above it."""
    case = Case("mixed", 10, engines)
    engine = engines - 1
    first, second = circuits.mixed_pair()
    longest = circuits.capture_tree()
    filling = circuits.worst_tree((1, 1, 1, 2, 3, 2), circuits.alternate_positions(wdf.SERIES), 61,
                                  "A-fill", leaves=("C", "L"))
    wide = circuits.worst_tree((1, 2, 4, 8), circuits.alternate_positions(wdf.PARALLEL), 52, "B-wide",
                               leaves=("C", "L"))
    loads = {(engine, 0): first, (engine, 1): second,
             (0, 0): filling, (0, 1): wide,
             (1, 0): longest, (1, 1): high_impedance()}
    for (target, k), circuit in loads.items():
        case.load_context(target, k, circuit, (0, 2), choose_taps(circuit))
        case.load_table(target, k, circuit.table)
    for target, k in loads:
        case.enable(target, k)
    contexts = sorted(2 * target + k for target, k in loads)
    case.initial_sets = {context: 0 for context in contexts}
    case.switch(2 * engine, 4, 2)
    case.switch(2 * engine + 1, 6, 2)
    amplitudes = {2 * engine: 4.0, 2 * engine + 1: 3.5, 0: 2.0, 1: 2.5, 2: 3.0, 3: 2.0}
    periods = {2 * engine: 7, 2 * engine + 1: 9, 0: 6, 1: 8, 2: 9, 3: 5}
    case.sine_samples(contexts, case.steps + 1, [amplitudes[c] for c in contexts],
                      [periods[c] for c in contexts], phase=0.5)
    case.wait(1)
    for target, k in loads:
        case.read(chip.status(target, k), 0xF00)
    case.flags = FLAG_RUN_ON
    return case


def switch(engines):
    """Every coefficient changes at each event. Changes one cycle before a start
    edge are seen at that edge, one cycle after it at the next step."""
    case = Case("switch", 10, engines)
    circuit = circuits.chopper_ladder()
    sets = (0, 3, 5, 6)
    users = ((0, 0), (0, 1), (engines - 1, 1))
    last = 2 * engines - 1
    case.write(chip.CONTROL, 1)
    for k in (0, 1):
        for switch_set in sets:
            for j, (g, record) in enumerate(zip(circuit.coefficients(switch_set), circuit.records())):
                case.write(chip.program_address(0, k, switch_set, j), program_word(g, record))
        case.load_table(None, k, circuit.table)
    case.write(chip.CONTROL, 0)
    for engine, k in users:
        case.configure(engine, k, circuit, sets, choose_taps(circuit))
    for engine, k in users:
        case.enable(engine, k)
    case.initial_sets = {0: 3, 1: 5, last: 6}
    case.fill_unused = True
    schedule = {0: [(1, 159, 5), (4, 1, 6), (6, 159, 0), (8, 1, 3)],
                1: [(2, 79, 6), (3, 81, 3), (6, 81, 0)],
                last: [(1, 79, 0), (4, 81, 5), (7, 79, 3)]}
    for context, changes in schedule.items():
        for step, offset, switch_set in changes:
            case.switch(context, step, switch_set, offset)
    case.sine_samples([0, 1, last], case.steps + 1, [5.0, 4.0, 4.5], [10, 10, 10], phase=0.3)
    for before, after in ((3, 5), (5, 6), (6, 0), (0, 3), (5, 3), (3, 0), (6, 0), (0, 5)):
        unchanged = [j for j, (x, y) in enumerate(zip(circuit.coefficients(before), circuit.coefficients(after)))
                     if x == y]
        if unchanged or circuit.root_conductance(before) == circuit.root_conductance(after):
            raise CaseError("switch: sets %d and %d share coefficients %s" % (before, after, unchanged))
    case.flags = FLAG_RUN_ON
    case.expected_sets = {0: [3, 3, 5, 5, 5, 6, 6, 0, 0, 3],
                          1: [5, 5, 6, 6, 3, 3, 3, 0, 0, 0],
                          last: [6, 0, 0, 0, 0, 5, 5, 3, 3, 3]}
    return case


def refusals():
    """Illegal trees as (what fails, records, adaptor count), each failing one rule."""
    leaf = wdf.leaf_child(wdf.RESISTOR)
    cap = wdf.leaf_child(wdf.CAPACITOR)
    child = wdf.adaptor_child
    bushy = circuits.worst_tree((1, 1, 1, 1, 2, 4, 6), circuits.alternate_positions(), 41, "seven")
    trees = [
        ("seven levels, 16 adaptors", bushy.records(), 16),
        ("child index above its parent", [wdf.Record(wdf.SERIES, cap, leaf),
                                          wdf.Record(wdf.SERIES, child(2), leaf),
                                          wdf.Record(wdf.PARALLEL, child(0), cap),
                                          wdf.Record(wdf.SERIES, child(1), leaf)], 4),
        ("17 adaptors", [], 17),
        ("an adaptor with two parents", [wdf.Record(wdf.SERIES, cap, leaf),
                                         wdf.Record(wdf.SERIES, child(0), leaf),
                                         wdf.Record(wdf.PARALLEL, child(0), child(1))], 3),
        ("the root its own child", [wdf.Record(wdf.SERIES, cap, leaf),
                                    wdf.Record(wdf.PARALLEL, child(0), child(1))], 2),
        ("no adaptors", [], 0),
        ("an adaptor with no parent", [wdf.Record(wdf.SERIES, cap, leaf),
                                       wdf.Record(wdf.SERIES, cap, leaf),
                                       wdf.Record(wdf.PARALLEL, child(1), leaf)], 3),
        ("seven levels in a chain", circuits.rc_chain(7, "chain7").records(), 7),
    ]
    for name, records, count in trees:
        if wdf.check_tree(records, count) is None:
            raise CaseError("host: the tree with %s passes the check" % name)
    return trees


def host(engines):
    """Host traffic to the memories of an engine running the worst trees, and
    refused trees on the other engines, more of them after a second enable."""
    case = Case("host", 12, engines)
    engine = 1
    first, second = circuits.workload_pair()
    taps = {0: choose_taps(first), 1: choose_taps(second)}
    for k, circuit in ((0, first), (1, second)):
        case.load_context(engine, k, circuit, (0,), taps[k])
        case.load_table(engine, k, circuit.table)

    # refused trees, a first round enabled for step F
    others = [(e, k) for e in range(engines) if e != engine for k in (0, 1)]
    trees = refusals()
    first_round = dict(zip(others, trees))
    trees = trees[len(first_round):]
    legal = circuits.rc_chain(2, "chain2")
    second_round = {others[0]: ("a legal tree", legal.records(), legal.count)}
    second_round.update(zip(others[1:], trees))
    trees = trees[len(others) - 1:] or refusals()[-1:]
    rounds = [first_round, second_round, {others[0]: trees[0]}]
    for (refused_engine, k), (_, records, count) in rounds[0].items():
        case.load_records(refused_engine, k, records, count)
        case.write(chip.root_g(refused_engine, k, 0), wdf.ONE)
        case.write(chip.tap(refused_engine, k, 0), wdf.tap_register(0, 1))
    case.enable(engine, 0)
    case.enable(engine, 1)
    for refused_engine, k in rounds[0]:
        case.enable(refused_engine, k)
    running = (2 * engine, 2 * engine + 1)
    case.initial_sets = {context: 0 for context in running}
    case.switch(running[0], 10, 7)
    case.sine_samples(running, case.steps + 1, [3.0, 2.5], [8, 11], phase=0.2)

    # running: coefficients of an unused switch set, with records that the engine
    # must ignore because the context is enabled; set 7 is selected at step 10
    case.wait(1)
    for j, (g, record) in enumerate(zip(first.coefficients(7), first.records())):
        altered = wdf.Record(record.kind ^ 1, record.port2, record.port1)
        case.write(chip.program_address(engine, 0, 7, j), program_word(g, altered))
    case.write(chip.root_g(engine, 0, 7), first.root_conductance(7))
    if case.drop:
        for t, (adaptor, port) in enumerate(taps[0]):
            case.write(chip.wave_address(engine, 0, wdf.conductance_slot(7, t)),
                       first.port_conductance(7, adaptor, port))
    for j in (0, 7, 15):
        case.read(chip.program_address(engine, 0, 7, j))
    for k in (0, 1):
        case.read(chip.status(engine, k), 0xF00, 0x400)
    for refused_engine, k in rounds[0]:
        case.read(chip.status(refused_engine, k), 0xF00, 0x200)

    # second and third rounds: disable, load other records, enable again
    for number in (1, 2):
        for (refused_engine, k), (name, records, count) in rounds[number].items():
            case.disable(refused_engine, k)
            case.load_records(refused_engine, k, records, count)
            case.enable_now(refused_engine, k)
        case.settle()
        for (refused_engine, k), (name, _, _) in rounds[number].items():
            case.read(chip.status(refused_engine, k), 0xF00, 0 if name == "a legal tree" else 0x200)

    # running: registers
    case.read(0x0000)
    case.read(chip.STEP, 0)
    case.read(chip.CONTROL, 1, 0)
    case.read(chip.PROBE_DROPS, 0xFFFF, 0)
    case.read(chip.ctrl(engine, 0), 1, 1)
    for k in (0, 1):
        case.read(chip.tree(engine, k), 0x1F, 16)
        case.read(chip.root_v(engine, k), 0)
        case.read(chip.root_g(engine, k, 0), 0xFFFFFF)
        for t in range(4):
            case.read(chip.tap(engine, k, t), 0x11F)
    for refused_engine, k in rounds[0]:
        case.read(chip.root_v(refused_engine, k), 0xFFFFFF, 0)
    case.write(chip.tree(engine, 0), 5)
    case.read(chip.tree(engine, 0), 0x1F, 16)

    for k in (0, 1):
        for j in range(k, 16, 2):
            case.read(chip.program_address(engine, k, 0, j))

    # running: wave store, conductances, unused slots and live ones
    if case.drop:
        for switch_set in (0, 7):
            for t in range(4):
                case.read(chip.wave_address(engine, 0, wdf.conductance_slot(switch_set, t)))
    patterns = (0x00000001, 0x007FFFFF, 0x00800000, 0xAB123456, 0x12FEDCBA)
    unused = 80 if case.drop else 48
    for n, pattern in enumerate(patterns):
        case.write(chip.wave_address(engine, 0, unused + n), pattern)
        case.write(chip.wave_address(engine, 1, 120 + n), pattern ^ 0x00FFFFFF)
    for n in range(len(patterns)):
        case.read(chip.wave_address(engine, 0, unused + n))
        case.read(chip.wave_address(engine, 1, 120 + n))
    case.read(chip.wave_address(engine, 0, 0), 0)
    case.read(chip.wave_address(engine, 1, 16), 0)

    # running: table, segments far from the roots and the loaded ones
    for k in (0, 1):
        for segment in (0, 127):
            case.write(chip.table_address(engine, k, segment, 1), 0x123456 + segment + k)
            case.write(chip.table_address(engine, k, segment, 0), 0x0ABCDE - segment - k)
            case.read(chip.table_address(engine, k, segment, 1), 0xFFFFFF)
            case.read(chip.table_address(engine, k, segment, 0), 0xFFFFFF)
        case.read_table(engine, k)

    # top registers, then ERROR for unmapped addresses, an unaligned one, and the
    # registers and windows of absent engines (so of absent contexts)
    case.write(chip.PROBE_DROPS, 0)
    case.read(chip.PROBE_DROPS, 0xFFFF, 0)
    case.write(chip.CONTROL, 1)
    case.read(chip.CONTROL, 1, 1)
    case.write(chip.CONTROL, 0)
    case.read(chip.CONTROL, 1, 0)
    for address in (0x0004, 0x001C, 0x0FFC, 0x1080, chip.register(engines - 1, 0xFC), 0x2000, 0x7FFC, 0x8002):
        case.error(address)
    for absent in sorted({engines, 7} & set(range(engines, chip.MAX_ENGINES))):
        for offset in (0x00, 0x14, 0x1C, 0x3C, 0x7C):
            case.error(chip.register(absent, offset))
        for offset in (0x000, 0x7FC, 0x800, 0xFFC):
            case.error(chip.window(absent, offset))
    case.flags = FLAG_RUN_ON
    case.expected_sets = {running[0]: [0] * 10 + [7, 7]}
    return case


def sources(engines):
    """Discarded samples, a full buffer holding the stream, and underruns."""
    case = Case("sources", 8, engines)
    rectifier = circuits.rectifier()
    buck = circuits.buck()
    refused = (engines - 1, 0)
    refused_context = 2 * refused[0]

    # the refused context is enabled first, so that its check has long settled
    # when the stream starts
    case.load_records(*refused, circuits.rc_chain(7, "chain7").records(), 7)
    case.write(chip.root_g(*refused, 0), wdf.ONE)
    case.write(chip.tap(*refused, 0), wdf.tap_register(0, 1))
    case.enable_now(*refused)
    case.load_context(0, 0, rectifier, (0,), choose_taps(rectifier))
    case.load_table(0, 0, rectifier.table)
    case.load_context(1, 1, buck, (0, 7), choose_taps(buck))
    case.load_table(1, 1, buck.table)
    case.enable(0, 0)
    case.enable(1, 1)
    case.initial_sets = {0: 0, 3: 7}
    for step in range(2, case.steps, 2):
        case.switch(3, step, 0 if step % 4 == 2 else 7)

    # three words for the refused context lead the stream, then words for
    # disabled contexts (1 and the last) and absent ones
    absent = sorted({c for c in (2 * engines, 2 * engines + 1, 15) if 2 * engines <= c < 16})
    for volts in (1.5, -1.5, 2.5):
        case.sample(refused_context, volts)
    case.sample(1, 1.0)
    case.sample(1, -1.0)
    case.sample(2 * engines - 1, 0.75)
    if absent:
        case.sample(absent[0], 2.0)
    for volts in (5.0, 4.0, 5.5, 3.0, 4.5):
        case.sample(3, volts)
    for context, volts in zip(absent[1:], (-2.0, 0.5)):
        case.sample(context, volts)
    case.sample(0, 4.0)
    case.sample(0, 6.0)

    case.wait(1)
    case.read(chip.status(0, 0), 0xF00)
    case.read(chip.status(1, 1), 0xF00)
    case.read(chip.status(*refused), 0xF00, 0x200)
    case.wait(6)
    case.read(chip.status(0, 0), 0xF00)
    case.read(chip.status(1, 1), 0xF00)
    case.flags = FLAG_RUN_ON
    return case


def overflow(engines):
    case = Case("overflow", 10, engines)
    rectifier = circuits.rectifier()
    case.load_context(0, 0, rectifier, (0,), choose_taps(rectifier))
    case.load_table(0, 0, rectifier.table)
    case.enable(0, 0)
    case.initial_sets = {0: 0}
    case.sine_samples([0], case.steps + 1, [6.0], [8])
    case.wait(case.steps - 1)
    case.write(chip.ctrl(0, 0), 0)
    case.read(chip.status(0, 0), 0x400, 0)
    case.flags = FLAG_PROBE_HELD
    case.held = (0, 6)
    return case


def switch_all_sets(engines):
    """Drop revision: every context goes through all eight switch sets, and the
    taps sit on ports whose conductance changes with the set, so a change one
    cycle before or after a start edge shows in the current field."""
    case = Case("switch", 10, engines)
    circuit = circuits.chopper_ladder()
    sets = tuple(range(8))
    taps = ((0, 2), (1, 2), (3, 1), (5, 1))
    users = ((0, 0), (0, 1), (engines - 1, 1))
    last = 2 * engines - 1
    case.write(chip.CONTROL, 1)
    for k in (0, 1):
        for switch_set in sets:
            for j, (g, record) in enumerate(zip(circuit.coefficients(switch_set), circuit.records())):
                case.write(chip.program_address(0, k, switch_set, j), program_word(g, record))
        case.load_table(None, k, circuit.table)
    case.write(chip.CONTROL, 0)
    for engine, k in users:
        case.configure(engine, k, circuit, sets, taps)
    for engine, k in users:
        case.enable(engine, k)
    case.initial_sets = {0: 0, 1: 7, last: 4}
    case.fill_unused = True
    schedule = {0: [(0, 159, 1), (1, 1, 2), (2, 159, 3), (3, 1, 4), (4, 159, 5), (5, 1, 6), (6, 159, 7),
                    (7, 1, 0)],
                1: [(0, 81, 6), (2, 79, 5), (2, 81, 4), (4, 79, 3), (4, 81, 2), (6, 79, 1), (6, 81, 0)],
                last: [(1, 79, 5), (1, 81, 6), (3, 79, 7), (3, 81, 0), (5, 79, 1), (5, 81, 2), (7, 79, 3)]}
    for context, changes in schedule.items():
        for step, offset, switch_set in changes:
            case.switch(context, step, switch_set, offset)
    case.sine_samples([0, 1, last], case.steps + 1, [5.0, 4.0, 4.5], [10, 10, 10], phase=0.3)
    expected = {0: [0, 1, 2, 3, 4, 5, 6, 7, 0, 0],
                1: [7, 6, 5, 4, 3, 2, 1, 0, 0, 0],
                last: [4, 5, 6, 7, 0, 1, 2, 3, 3, 3]}
    for context, order in expected.items():
        for before, after in zip(order, order[1:]):
            if before == after:
                continue
            same = [t for t, (j, port) in enumerate(taps)
                    if circuit.port_conductance(before, j, port) == circuit.port_conductance(after, j, port)]
            if same:
                raise CaseError("switch: sets %d and %d share the conductance of taps %s" % (before, after, same))
    case.flags = FLAG_RUN_ON
    case.expected_sets = expected
    return case


def full_scale_tree():
    """Four adaptors under a series root, fed by three sources. With samples at
    full scale the waves saturate: the root's source port sees a = b at either
    end of the range, and the parallel adaptors' source ports a = -b with a
    current beyond the range in both directions."""
    shorted = circuits.Adaptor(wdf.PARALLEL, circuits.Source(0.01), circuits.Capacitor(10e-6))
    loaded = circuits.Adaptor(wdf.PARALLEL, circuits.Source(0.5), circuits.Capacitor(1e-6))
    inner = circuits.Adaptor(wdf.SERIES, shorted, loaded)
    root = circuits.Adaptor(wdf.SERIES, circuits.Source(1.0), inner)
    return circuits.Circuit("full-scale", root, circuits.diode_table(),
                            "three sources at full scale, two of them shorted by capacitors")


# conductance words of set 7 in the full-scale run, the ends of the format
EXTREME_CONDUCTANCES = (1, wdf.WAVE_MAX, wdf.ONE, wdf.ONE + 1)

# Rounding edges: bits 16:0 of G * d, for the product G * d + 2^16 to end just
# below the rounding point (all ones in its bits 16:0) or on it (all zeros),
# and whether G's radix-4 digit at bits 5:3 is to be negative. Each tap of an
# edge context takes one of the four. Where the factors of two in d or the
# digit asked for leave no G on the edge itself, the product ends up to
# EDGE_SLACK - 1 short of it, on its side, so that any change of its bits 16:0
# by EDGE_SLACK or more across the rounding point moves the current.
ROUND_BELOW = wdf.CURRENT_ROUND - 1
ROUND_AT = wdf.CURRENT_ROUND
EDGE_TARGETS = ((ROUND_BELOW, False), (ROUND_AT, True), (ROUND_BELOW, True), (ROUND_AT, False))
EDGE_BITS = wdf.CURRENT_SHIFT
EDGE_SLACK = 8


def negative_digit(G):
    """Whether the radix-4 digit of G at bits 5:3 is negative (-1 or -2)."""
    return ((G >> 3) & 7) in (4, 5, 6)


def edge_conductance(d, edge, negative):
    """Smallest positive conductance word G below 2^23 whose digit at bits 5:3
    is negative or not, with G * d equal modulo 2^17 to the edge, or to the
    nearest value on its side within EDGE_SLACK that admits such a G, and
    whose current is not limited: (G, bits 16:0 of G * d), or None."""
    if d == 0:
        return None
    zeros = ((d & -d).bit_length() - 1)
    side = -1 if edge == ROUND_BELOW else 1
    for offset in range(EDGE_SLACK):
        target = edge + side * offset
        if zeros >= EDGE_BITS or target % (1 << zeros):
            continue
        free = EDGE_BITS - zeros
        low = ((target >> zeros) * pow(d >> zeros, -1, 1 << free)) % (1 << free)
        for G in range(low, 1 << 23, 1 << free):
            if G <= 0 or negative_digit(G) != negative:
                continue
            product = (G * d + wdf.CURRENT_ROUND) >> wdf.CURRENT_SHIFT
            if wdf.sat24(product) == product:
                return G, target
            break
    return None


def edge_conductances(case, users):
    """Conductance words of set 0 for each tap of the edge contexts, from the
    waves of a run of the case in the base revision. The four targets of
    EDGE_TARGETS go to the four taps in the first order in which each tap has
    a step whose difference d = a - b admits its target (an odd target needs
    an odd d); the tap's first such step sets its word. The words do not
    change the waves, so the drop's run has the same d."""
    case.drop = False
    try:
        _, result = simulate(case)
    finally:
        del case.drop
    conductances = {}
    points = []
    for engine, k in users:
        context = 2 * engine + k
        differences = {}
        for word in result.words.get(context, []):
            t = (word >> 58) & 3
            a = wdf.signed24((word >> 24) & 0xFFFFFF)
            b = wdf.signed24(word & 0xFFFFFF)
            differences.setdefault(t, []).append(((word >> 48) & 0x3FF, a - b))

        def first_edge(t, edge, negative):
            for step, d in differences.get(t, []):
                found = edge_conductance(d, edge, negative)
                if found is not None:
                    return step, d, found[0], found[1]
            return None

        for order in itertools.permutations(EDGE_TARGETS):
            found = [first_edge(t, *order[t]) for t in range(4)]
            if all(found):
                break
        else:
            raise CaseError("%s: the taps of context %d admit no order of the rounding edges"
                            % (case.name, context))
        for t, (step, d, G, target) in enumerate(found):
            edge, negative = order[t]
            if (G * d) % (1 << EDGE_BITS) != target or abs(target - edge) >= EDGE_SLACK \
                    or negative_digit(G) != negative:
                raise CaseError("%s: conductance 0x%06X misses the rounding edge" % (case.name, G))
            conductances[(engine, k, t)] = G
            points.append((context, t, step, G, d, target))
    return conductances, points


def check_edge_points(case, result):
    """Each rounding edge of the case lies in a word that the run sends."""
    for context, t, step, _, _, _ in getattr(case, "edge_points", []):
        if not any((word >> 58) & 3 == t and (word >> 48) & 0x3FF == step
                   for word in result.words.get(context, [])):
            raise CaseError("%s: context %d tap %d sends no word at step %d"
                            % (case.name, context, t, step))


def full_scale(engines):
    """Drop revision: samples at both ends of the range, so the port voltage
    reaches both ends and the current saturates both ways. Set 7 carries the
    smallest and largest conductance words. Beside them, one context in each
    engine runs a worst tree on moderate samples, with conductance words that
    put one product of each tap on a rounding edge (EDGE_TARGETS)."""
    case = full_scale_case(engines, None)
    conductances, points = edge_conductances(case, case.edge_users)
    case = full_scale_case(engines, conductances)
    case.edge_points = points
    return case


def full_scale_case(engines, conductances):
    case = Case("fullscale", 8, engines)
    case.wave_limit = None
    circuit = full_scale_tree()
    taps = ((0, 1), (0, 2), (1, 1), (3, 1))
    users = ((0, 0), (engines - 1, 1))
    edge_circuit = circuits.workload_pair()[0]
    edge_taps = choose_taps(edge_circuit)
    edge_users = [(engine, 1 if engine == 0 else 0) for engine in range(engines)]
    case.edge_users = edge_users
    for engine, k in users:
        case.load_context(engine, k, circuit, (0, 7), taps)
        case.load_table(engine, k, circuit.table)
        for t, value in enumerate(EXTREME_CONDUCTANCES):
            case.write(chip.wave_address(engine, k, wdf.conductance_slot(7, t)), value)
    for engine, k in edge_users:
        case.load_context(engine, k, edge_circuit, (0,), edge_taps)
        case.load_table(engine, k, edge_circuit.table)
        if conductances:
            # in place of the ports' own conductances
            for t in range(4):
                case.write(chip.wave_address(engine, k, wdf.conductance_slot(0, t)),
                           conductances[(engine, k, t)])
    for engine, k in sorted(list(users) + edge_users):
        case.enable(engine, k)
    contexts = [2 * engine + k for engine, k in users]
    edge_contexts = [2 * engine + k for engine, k in edge_users]
    case.initial_sets = {contexts[0]: 0, contexts[1]: 7}
    for context in edge_contexts:
        case.initial_sets[context] = 0
    case.switch(contexts[0], 4, 7)
    case.switch(contexts[1], 4, 0)
    levels = (wdf.WAVE_MAX, wdf.WAVE_MIN, wdf.WAVE_MAX, wdf.WAVE_MAX, wdf.WAVE_MIN, wdf.WAVE_MIN, 0,
              wdf.WAVE_MAX, wdf.WAVE_MIN)
    opposite = {wdf.WAVE_MAX: wdf.WAVE_MIN, wdf.WAVE_MIN: wdf.WAVE_MAX, 0: 0}
    for step, level in enumerate(levels):
        case.sample(contexts[0], level / VOLT)
        case.sample(contexts[1], opposite[level] / VOLT)
        for n, context in enumerate(edge_contexts):
            case.sample(context, (1.5 + 0.25 * n) * math.sin(2 * math.pi * (step + 0.25 + 0.3 * n) / 7))
    case.wait(1)
    for engine, k in sorted(list(users) + edge_users):
        case.read(chip.status(engine, k), 0xF00)
    case.flags = FLAG_RUN_ON
    case.expected_sets = {contexts[0]: [0] * 4 + [7] * 4, contexts[1]: [7] * 4 + [0] * 4}
    return case


RUNS = (workload, loop, mixed, switch, host, sources, overflow)
DROP_RUNS = (workload, loop, mixed, switch_all_sets, host, sources, overflow, full_scale)


# Files

def write_case(directory, case, ops, result):
    def put(kind, lines):
        with open(os.path.join(directory, "%s.%s.hex" % (case.name, kind)), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    put("host", ["%X%04X%08X%08X" % (op[0], op[1], op[2], op[3]) for op in ops] + ["F" + "0" * 20])
    put("sw", ["%04X%02X%012X" % line for line in case.sw_lines()] + ["F" * 18])
    put("src", ["%08X" % word for word in case.src] + ["F" * 8])
    words = [word for context in sorted(result.words) for word in result.words[context]]
    put("probe", ["%016X" % word for word in words] + ["F" * 16])
    put("meta", ["%08X" % value for value in (case.steps, len(words), case.flags)] + ["F" * 8])
    params = (case.held[0], case.held[1], case.loop[0], case.loop[1])
    put("params", ["%08X" % value for value in params] + ["F" * 8])
    return len(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--engines", type=int, default=chip.ENGINES,
                        choices=range(chip.MIN_ENGINES, chip.MAX_ENGINES + 1), metavar="N")
    parser.add_argument("--revision", choices=("base", "drop"), default="base")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    Case.drop = arguments.revision == "drop"
    failures = 0
    for run in DROP_RUNS if Case.drop else RUNS:
        try:
            case = run(arguments.engines)
            ops, result = build(case)
            expected = getattr(case, "expected_sets", None)
            if expected:
                for context, sets in expected.items():
                    if result.sets_seen[context][:case.steps] != sets:
                        raise CaseError("context %d saw sets %s" % (context, result.sets_seen[context]))
            check_edge_points(case, result)
            count = write_case(arguments.out, case, ops, result)
        except CaseError as error:
            print("FAIL %s: %s" % (run.__name__, error))
            failures += 1
            continue
        print("ok   %-9s %3d host operations, %3d source words, %4d probe words, %d steps, "
              "largest wave %.1f V, %d root crossings"
              % (case.name, len(ops), len(case.src), count, case.steps, result.largest / VOLT,
                 result.crossings))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
