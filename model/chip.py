"""Registers, memory windows and record copies of the whole block, as the host sees them."""

import wdf

ENGINES = 3
MIN_ENGINES = 3
MAX_ENGINES = 8
ID_BASE = 0x57440000
ID_DROP = 0x100
PERIOD = 160
OFFSET = 80

# Longest time an AHB transfer may take, in core cycles: 16 fabric cycles of
# the interface bound plus a few for the master between transfers.
TRANSFER_CYCLES = 64
# Settling of a step before the bench sees that it has begun, in core cycles.
STEP_SEEN_CYCLES = 64
# Slack of the source stream: extra cycles per word from random valid gaps,
# and the refill time of a freed buffer entry.
SOURCE_GAP_CYCLES = 8
REFILL_CYCLES = 16
# The last CTRL write of a file ends at least this long before step F.
ENABLE_MARGIN = 192
# The tree check of an enabled context, and with it REFUSED, settles within
# this many core cycles of the enabling write. The interface gives no bound,
# so the cases never look closer than this.
CHECK_CYCLES = 64
# Shortest transfer to a core resource: it crosses the bridge both ways, which
# takes at least two fabric cycles.
MIN_TRANSFER_CYCLES = 4
NEVER = 1 << 40


class HostError(Exception):
    pass


class CaseError(Exception):
    pass


# Addresses

def register(engine, offset):
    return 0x1000 + 0x100 * engine + offset


def ctrl(engine, k):
    return register(engine, 4 * k)


def tree(engine, k):
    return register(engine, 0x08 + 4 * k)


def status(engine, k):
    return register(engine, 0x10 + 4 * k)


def root_v(engine, k):
    return register(engine, 0x18 + 4 * k)


def tap(engine, k, t):
    return register(engine, 0x20 + 16 * k + 4 * t)


def root_g(engine, k, switch_set):
    return register(engine, 0x40 + 32 * k + 4 * switch_set)


def window(engine, offset):
    return 0x8000 + 0x1000 * engine + offset


def program_address(engine, k, switch_set, adaptor):
    return window(engine, 4 * ((k << 7) | (switch_set << 4) | adaptor))


def wave_address(engine, k, slot):
    return window(engine, 0x400 + 4 * ((k << 7) | slot))


def table_address(engine, k, segment, half):
    return window(engine, 0x800 + 8 * ((k << 7) | segment) + 4 * half)


STEP = 0x0010
PROBE_DROPS = 0x0014
CONTROL = 0x0018


def sign_word(value):
    return wdf.signed24(value) & 0xFFFFFFFF


class Engine:
    def __init__(self, index):
        self.index = index
        self.program = [None] * 256
        self.wave = [None] * 256
        self.table = [[None, None] for _ in range(256)]
        self.copies = [[None] * 16 for _ in range(2)]
        self.tree = [0, 0]
        self.taps = [[0] * 4 for _ in range(2)]
        self.root_g = [[0] * 8 for _ in range(2)]
        self.enable = [False, False]
        self.refused = [False, False]
        self.root_v = [0, 0]
        self.state = [None, None]
        self.started = [NEVER, NEVER]
        self.underrun_at = [NEVER, NEVER]
        self.disabled_at = [NEVER, NEVER]
        self.checked_at = [-NEVER, -NEVER]

    def table_entry(self, k, segment):
        high, low = self.table[(k << 7) | segment]
        if high is None or low is None:
            raise CaseError("engine %d context %d reads table segment %d, never written"
                            % (self.index, k, segment))
        return wdf.signed24(high), wdf.signed24(low)

    def status(self, k, time):
        if self.refused[k] is None:
            raise CaseError("engine %d context %d: REFUSED of a disabled context is not defined"
                            % (self.index, k))
        if time < self.checked_at[k]:
            raise CaseError("engine %d context %d: STATUS read before the tree check has settled"
                            % (self.index, k))
        value = 0
        if self.refused[k]:
            value |= 1 << 9
        if self.enable[k] and self.started[k] <= time < self.disabled_at[k]:
            value |= 1 << 10
        if self.underrun_at[k] <= time:
            value |= 1 << 11
        return value


class Chip:
    """drop selects the drop revision: its ID and its probe words of port
    voltage and current."""

    def __init__(self, engines=ENGINES, drop=False):
        if not MIN_ENGINES <= engines <= MAX_ENGINES:
            raise ValueError("ENGINES must lie from %d to %d" % (MIN_ENGINES, MAX_ENGINES))
        self.engines = [Engine(e) for e in range(engines)]
        self.drop = drop
        self.broadcast = False
        self.probe_drops = 0

    # host side

    def decode(self, address):
        if address & 3:
            raise HostError("unaligned")
        if address in (0x0000, STEP, PROBE_DROPS, CONTROL):
            return ("top", address, None)
        count = len(self.engines)
        if 0x1000 <= address < 0x1000 + 0x100 * count:
            engine, offset = divmod(address - 0x1000, 0x100)
            if offset < 0x80:
                return ("register", offset, self.engines[engine])
        if 0x8000 <= address < 0x8000 + 0x1000 * count:
            engine, offset = divmod(address - 0x8000, 0x1000)
            return ("window", offset, self.engines[engine])
        raise HostError("unmapped 0x%04X" % address)

    def read(self, address, time):
        kind, offset, engine = self.decode(address)
        if kind == "top":
            identity = ID_BASE + (ID_DROP if self.drop else 0) + len(self.engines)
            return {0x0000: identity, STEP: None,
                    PROBE_DROPS: self.probe_drops, CONTROL: int(self.broadcast)}[offset]
        if kind == "register":
            k = (offset >> 2) & 1
            if offset < 0x08:
                return int(engine.enable[k])
            if offset < 0x10:
                return engine.tree[k]
            if offset < 0x18:
                return engine.status(k, time)
            if offset < 0x20:
                return None if engine.state[k] else sign_word(engine.root_v[k])
            if offset < 0x40:
                k, t = divmod(offset - 0x20, 16)
                return engine.taps[k][t // 4]
            k, s = divmod(offset - 0x40, 32)
            return engine.root_g[k][s // 4]
        if offset < 0x400:
            return engine.program[offset // 4]
        if offset < 0x800:
            return engine.wave[(offset - 0x400) // 4]
        high, low = engine.table[(offset - 0x800) // 8]
        return high if offset & 4 else low

    def write(self, address, data, time, start_step=None):
        kind, offset, engine = self.decode(address)
        if kind == "top":
            if offset == PROBE_DROPS:
                self.probe_drops = 0
            elif offset == CONTROL:
                self.broadcast = bool(data & 1)
            else:
                raise HostError("read-only register")
            return
        if kind == "register":
            k = (offset >> 2) & 1
            if offset < 0x08:
                self.control(engine, k, data, time, start_step)
            elif offset < 0x10:
                if not engine.enable[k]:
                    engine.tree[k] = data & 0x1F
            elif offset < 0x18:
                raise CaseError("STATUS writes are not modelled")
            elif offset < 0x20:
                raise HostError("read-only register")
            elif offset < 0x40:
                k, t = divmod(offset - 0x20, 16)
                engine.taps[k][t // 4] = data & 0x11F
            else:
                k, s = divmod(offset - 0x40, 32)
                engine.root_g[k][s // 4] = data & 0xFFFFFF
            return
        targets = self.engines if self.broadcast else [engine]
        for target in targets:
            if offset < 0x400:
                word = offset // 4
                target.program[word] = data & 0xFFFFFFFF
                k = word >> 7
                if not target.enable[k]:
                    target.copies[k][word & 0xF] = wdf.record_from_bits(data & 0x3FFE)
            elif offset < 0x800:
                target.wave[(offset - 0x400) // 4] = sign_word(data)
            else:
                index = (offset - 0x800) // 8
                target.table[index][0 if offset & 4 else 1] = data & 0xFFFFFF

    def control(self, engine, k, data, time, start_step):
        """start_step 0 is an op 1 write, which starts the context at step F. A
        plain write must carry START_STEP 0, which lies 65536 steps ahead in
        any run, so a legal tree enabled that way waits for the whole run."""
        enable = bool(data & 1)
        if enable and not engine.enable[k]:
            if start_step is None:
                if data >> 16:
                    raise CaseError("a plain CTRL write must carry START_STEP 0")
            elif start_step != 0:
                raise CaseError("contexts are enabled only for step F")
            engine.enable[k] = True
            engine.disabled_at[k] = NEVER
            engine.checked_at[k] = time + CHECK_CYCLES
            count = engine.tree[k]
            records = engine.copies[k]
            if count <= 16 and any(records[j] is None for j in range(count)):
                raise CaseError("engine %d context %d enabled with unwritten records" % (engine.index, k))
            reason = wdf.check_tree(records, count) if count <= 16 else "adaptor count %d" % count
            engine.refused[k] = reason is not None
            engine.state[k] = None
            engine.started[k] = NEVER
            if not engine.refused[k]:
                engine.state[k] = wdf.ContextState(records, count)
                if start_step == 0:
                    engine.started[k] = OFFSET * k
        elif not enable and engine.enable[k]:
            engine.enable[k] = False
            engine.disabled_at[k] = time
            # Whether REFUSED stays set once a refused context is disabled is not
            # stated, so the cases must not read it then.
            if engine.refused[k]:
                engine.refused[k] = None

    # engine side

    def run_step(self, engine, k, step, switch_set, sample):
        """Step of one context at its start edge. Returns the probe words and what it used."""
        state = engine.state[k]
        count = state.count
        coefficients = []
        used = []
        for j in range(count):
            word = engine.program[(k << 7) | (switch_set << 4) | j]
            if word is None:
                raise CaseError("engine %d context %d set %d adaptor %d has no coefficient"
                                % (engine.index, k, switch_set, j))
            coefficients.append(wdf.signed18(word >> 14))
            used.append(("program", (k << 7) | (switch_set << 4) | j))
        G = engine.root_g[k][switch_set]
        used.append(("root_g", (k, switch_set)))
        if G <= 0:
            raise CaseError("engine %d context %d set %d has no root conductance"
                            % (engine.index, k, switch_set))
        table = _Table(engine, k)
        result = state.step(coefficients, G, table, sample)
        for segment in table.read:
            used.append(("table", (k << 7) | segment))
        engine.root_v[k] = result.v
        for slot in list(range(count)) + list(result.leaf_writes):
            engine.wave[(k << 7) | slot] = None
        words = []
        context = 2 * engine.index + k
        for t, register_value in enumerate(engine.taps[k]):
            enabled, port, adaptor = wdf.tap_fields(register_value)
            if not enabled:
                continue
            if adaptor >= count:
                raise CaseError("tap on an adaptor outside the tree")
            a = result.incident[(adaptor, port)]
            b = result.reflected[(adaptor, port)]
            used.append(("tap", (k, t)))
            if not self.drop:
                words.append(wdf.probe_word(context, t, step, a, b))
                continue
            word = (k << 7) | wdf.conductance_slot(switch_set, t)
            if engine.wave[word] is None:
                raise CaseError("engine %d context %d set %d tap %d has no conductance"
                                % (engine.index, k, switch_set, t))
            words.append(wdf.drop_probe_word(context, t, step, a, b, wdf.signed24(engine.wave[word])))
            used.append(("wave", word))
        return words, used, result, table.read


class _Table:
    def __init__(self, engine, k):
        self.engine = engine
        self.k = k
        self.read = set()

    def __getitem__(self, segment):
        self.read.add(segment)
        return self.engine.table_entry(self.k, segment)
