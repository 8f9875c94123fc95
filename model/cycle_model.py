"""Cycle model of the engine schedule: both contexts, wave-store ports, coefficient memory and Newton unit."""

import argparse
import itertools
import sys

import circuits
import wdf

LOOP = 8            # issue of an operation to issue of one that uses its result
WRITE_STAGE = 7     # result enters the write buffer
NEWTON = 24         # Newton start to a3, table reads and host slots included
HOST_PERIOD = 16
PERIOD = 160
OFFSET = 80
BUDGET = 150
STEPS = 4
HOST_PORTS = 2

# drop revision: the probe multiply, which reads each tap's conductance word
# in the cycle that it picks the tap
PROBE_TAPS = 4      # taps of a context
READ_CAPTURE = 2    # port cycle to data in the capture register, in the operand cycle
PROBE_STAGES = 5    # read, sum and difference, multiply 1, multiply 2, rounding and limit


class Operation:
    def __init__(self, context, step, sweep, adaptor, start):
        self.context = context
        self.step = step
        self.sweep = sweep
        self.adaptor = adaptor
        self.start = start
        self.reads = []
        self.writes = []
        self.coefficient = False
        self.after = []
        self.rank = 0
        self.root = False
        self.issue = None

    def name(self):
        return "k%d %s%d" % (self.context, "U" if self.sweep == "up" else "D", self.adaptor)


class Tree:
    def __init__(self, name, records, count):
        self.name = name
        self.records = records
        self.count = count
        self.levels = wdf.tree_levels(records, count)
        self.height = {}
        for j in range(count):
            below = [self.height[wdf.child_index(c)] for c in records[j].children()
                     if wdf.child_is_adaptor(c)]
            self.height[j] = 1 + max(below, default=0)

    @classmethod
    def of(cls, circuit):
        return cls(circuit.name, circuit.records(), circuit.count)

    def describe(self):
        records = self.records
        kinds = "".join("SP"[records[j].kind] for j in range(self.count))
        profile = [sum(1 for j in self.levels if self.levels[j] == d)
                   for d in range(1, max(self.levels.values()) + 1)]
        leaves = "".join(wdf.LEAF_NAMES[c] for r in records[:self.count] for c in r.children()
                         if not wdf.child_is_adaptor(c))
        return "%s: levels %s, kinds %s, leaves %s" % (self.name, ",".join(map(str, profile)), kinds, leaves)


def stored_read(tree, context, j, port):
    child = tree.records[j].children()[port - 1]
    if wdf.child_is_adaptor(child):
        return (context, wdf.child_index(child))
    if wdf.leaf_child(child) in (wdf.CAPACITOR, wdf.INDUCTOR):
        return (context, wdf.leaf_slot(j, port))
    return None


def build(tree, context, step, start):
    up = {}
    down = {}
    for j in range(tree.count):
        record = tree.records[j]
        operation = Operation(context, step, "up", j, start)
        operation.reads = [a for a in (stored_read(tree, context, j, 1),
                                       stored_read(tree, context, j, 2)) if a]
        operation.writes = [(context, j)]
        operation.coefficient = record.kind == wdf.PARALLEL
        operation.rank = tree.levels[j]
        for child in record.children():
            if wdf.child_is_adaptor(child):
                operation.after.append((up[wdf.child_index(child)], LOOP))
        up[j] = operation
    root = tree.count - 1
    for j in range(root, -1, -1):
        record = tree.records[j]
        operation = Operation(context, step, "down", j, start)
        if record.kind == wdf.SERIES:
            reads = [stored_read(tree, context, j, 1), (context, j)]
        else:
            reads = [stored_read(tree, context, j, 1), stored_read(tree, context, j, 2)]
        operation.reads = [a for a in reads if a]
        operation.writes = [(context, wdf.leaf_slot(j, p)) for p in (1, 2)
                            if not wdf.child_is_adaptor(record.children()[p - 1])]
        operation.coefficient = True
        operation.rank = tree.height[j]
        operation.after.append((up[j], 0))
        for parent in range(j + 1, tree.count):
            if any(wdf.child_is_adaptor(c) and wdf.child_index(c) == j
                   for c in tree.records[parent].children()):
                operation.after.append((down[parent], LOOP))
        down[j] = operation
    down[root].root = True
    return list(up.values()) + [down[j] for j in range(root, -1, -1)]


class Schedule:
    """Runs STEPS periods of one engine, cycle by cycle."""

    def __init__(self, trees, phase=0, steps=STEPS, drop=False):
        self.trees = trees
        self.phase = phase
        self.drop = drop
        self.operations = []
        self.starts = {}
        for step in range(steps):
            for context, tree in enumerate(trees):
                if tree is None:
                    continue
                start = step * PERIOD + context * OFFSET
                self.starts[(context, step)] = start
                self.operations += build(tree, context, step, start)
        self.down_children = [o for o in self.operations if o.sweep == "down" and len(o.after) > 1]
        # drop: taps left to pick per step, the cycle from which they may be
        # picked (the write stage of the step's last down operation), and the
        # cycles of the picks
        self.down_left = {}
        for operation in self.operations:
            if operation.sweep == "down":
                key = (operation.context, operation.step)
                self.down_left[key] = self.down_left.get(key, 0) + 1
        self.taps_left = {key: PROBE_TAPS for key in self.starts} if drop else {}
        self.taps_ready = {}
        self.picks = {key: [] for key in self.starts}
        self.trace = {}
        self.buffer_peak = 0
        self.forward_peak = 0
        self.run()

    def host_slot(self, cycle):
        return (cycle - self.phase) % HOST_PERIOD == 0

    def run(self):
        pending = list(self.operations)
        buffer = []
        newton_free = 0
        newton_done = {}
        self.last_write = {}
        self.newton = {}
        cycle = 0
        while pending or buffer or any(self.taps_left.values()):
            host = self.host_slot(cycle)
            ports = 2 - (HOST_PORTS if host else 0)
            coefficient_free = not host
            buffered = {entry[1] for entry in buffer if entry[0] <= cycle}
            in_flight = {entry[1] for entry in buffer}
            issued = None
            port_reads = []
            for operation in self.ready(pending, cycle, newton_done):
                reads = [a for a in operation.reads if a not in buffered]
                if any(a in in_flight and a not in buffered for a in operation.reads):
                    continue
                if len(reads) <= ports and (coefficient_free or not operation.coefficient):
                    issued = operation
                    port_reads = reads
                    break
            record = {"issue": None, "ports": [], "coefficient": "H" if host else "",
                      "newton": "", "buffer": 0}
            if issued:
                issued.issue = cycle
                pending.remove(issued)
                ports -= len(port_reads)
                record["issue"] = issued.name()
                record["ports"] += ["R k%d:%d" % a for a in port_reads]
                record["forwarded"] = len(issued.reads) - len(port_reads)
                if issued.coefficient:
                    record["coefficient"] = "k%d" % issued.context
                for address in issued.writes:
                    buffer.append((cycle + WRITE_STAGE, address, issued.context, issued.step))
                if issued.sweep == "down":
                    key = (issued.context, issued.step)
                    self.down_left[key] -= 1
                    if self.down_left[key] == 0:
                        self.taps_ready[key] = cycle + WRITE_STAGE
                if issued.sweep == "up" and issued.adaptor == self.trees[issued.context].count - 1:
                    begin = max(cycle + LOOP, newton_free)
                    newton_free = begin + NEWTON
                    newton_done[(issued.context, issued.step)] = begin + NEWTON
                    self.newton[(issued.context, issued.step)] = (begin, begin + NEWTON)
            if host:
                record["ports"] += ["H"] * HOST_PORTS

            # retire oldest results into the ports left over
            for entry in sorted(buffer):
                if ports == 0:
                    break
                if entry[0] <= cycle:
                    buffer.remove(entry)
                    ports -= 1
                    record["ports"].append("W k%d:%d" % entry[1])
                    key = (entry[2], entry[3])
                    self.last_write[key] = max(self.last_write.get(key, 0), cycle)

            # The drop picks one tap a cycle for its product, and only in a cycle
            # with a port slot that the issue, the host and the write buffer
            # leave, since the pick reads the tap's conductance word there. So
            # the picks cannot move the schedule. Lower context first.
            for key in sorted(self.taps_left):
                if ports and self.taps_left[key] and self.taps_ready.get(key, cycle + 1) <= cycle:
                    ports -= 1
                    self.taps_left[key] -= 1
                    self.picks[key].append(cycle)
                    record["ports"].append("G k%d" % key[0])
                    break
            occupancy = sum(1 for entry in buffer if entry[0] <= cycle)
            record["buffer"] = occupancy
            self.buffer_peak = max(self.buffer_peak, occupancy)
            for (context, step), (begin, end) in self.newton.items():
                if begin <= cycle < end:
                    record["newton"] = "k%d" % context
            self.forward_peak = max(self.forward_peak, self.forwards_waiting(cycle))
            self.trace[cycle] = record
            cycle += 1
            if cycle > 100 * PERIOD:
                raise RuntimeError("schedule does not finish")

    def ready(self, pending, cycle, newton_done):
        candidates = []
        for operation in pending:
            if cycle < operation.start + 1:
                continue
            if operation.root:
                done = newton_done.get((operation.context, operation.step))
                if done is None or cycle < done:
                    continue
            if all(before.issue is not None and cycle >= before.issue + latency
                   for before, latency in operation.after):
                candidates.append(operation)
        candidates.sort(key=lambda o: (o.start, -o.rank, o.adaptor))
        return candidates

    def forwards_waiting(self, cycle):
        """a3 values made by a down operation and not yet taken by the child."""
        count = 0
        for operation in self.down_children:
            parent = operation.after[1][0]
            if parent.issue is not None and parent.issue + WRITE_STAGE <= cycle and \
                    (operation.issue is None or operation.issue > cycle):
                count += 1
        return count

    def length(self, context, step):
        return self.last_write[(context, step)] + 1 - self.starts[(context, step)]

    def lengths(self):
        return {key: self.length(*key) for key in self.starts}

    def probe_timing(self, context, step):
        """Drop revision, with all four taps on the step's last down operation:
        the cycles that the picks waited for a free port slot, beyond one pick a
        cycle from that operation's write stage, and the last probe word queued,
        from the start edge."""
        start = self.starts[(context, step)]
        picks = self.picks[(context, step)]
        ready = self.taps_ready[(context, step)]
        wait = picks[-1] - (ready + PROBE_TAPS - 1)
        last = picks[-1] + PROBE_STAGES
        return wait, last + 1 - start

    def issues(self):
        return [(o.name(), o.step, o.issue) for o in self.operations]

    def phases(self, context, step):
        start = self.starts[(context, step)]
        operations = [o for o in self.operations if (o.context, o.step) == (context, step)]
        root = self.trees[context].count - 1
        root_up = next(o for o in operations if o.sweep == "up" and o.adaptor == root)
        root_down = next(o for o in operations if o.sweep == "down" and o.adaptor == root)
        end = self.last_write[(context, step)] + 1
        return [("up", start, root_up.issue + LOOP), ("root", root_up.issue + LOOP, root_down.issue),
                ("down", root_down.issue, end)]

    def use(self, begin, end, context=None):
        counts = {"cycles": end - begin, "issues": 0, "reads": 0, "forwarded": 0, "writes": 0,
                  "coefficient": 0, "host": 0, "idle ports": 0}
        tag = None if context is None else "k%d" % context
        for cycle in range(begin, end):
            record = self.trace.get(cycle)
            if record is None:
                continue
            if record["issue"] and (tag is None or record["issue"].startswith(tag)):
                counts["issues"] += 1
                counts["forwarded"] += record.get("forwarded", 0)
            for port in record["ports"]:
                if port == "H":
                    counts["host"] += 1
                elif port[0] == "G":
                    counts["conductance"] = counts.get("conductance", 0) + 1
                elif tag is None or tag + ":" in port:
                    counts["reads" if port[0] == "R" else "writes"] += 1
            if record["coefficient"] and record["coefficient"] != "H" and \
                    (tag is None or record["coefficient"] == tag):
                counts["coefficient"] += 1
            counts["idle ports"] += 2 - len(record["ports"])
        return counts


# Trees

def profiles(adaptors=16, levels=6):
    found = []

    def extend(prefix):
        total = sum(prefix)
        if len(prefix) == levels:
            if total == adaptors:
                found.append(tuple(prefix))
            return
        for count in range(1, 2 * prefix[-1] + 1):
            if total + count + (levels - len(prefix) - 1) <= adaptors:
                extend(prefix + [count])
    extend([1])
    return found


REACTIVE = ("C", "L")
MIXED = ("C", "R", "L", "W")


def shaped_tree(profile, kind_name, leaves, attach, first_port):
    kind_of = {"positions-S": circuits.alternate_positions(wdf.SERIES),
               "positions-P": circuits.alternate_positions(wdf.PARALLEL),
               "levels-S": circuits.alternate_levels(wdf.SERIES),
               "levels-P": circuits.alternate_levels(wdf.PARALLEL),
               "series": circuits.all_kinds(wdf.SERIES),
               "parallel": circuits.all_kinds(wdf.PARALLEL)}[kind_name]
    root = circuits.shaped(profile, kind_of, circuits.leaf_cycle(leaves, 1, 0 if leaves == MIXED else None),
                           attach, first_port)
    circuit = circuits.Circuit("%s %s %s %s/%d" % (",".join(map(str, profile)), kind_name,
                                                    "reactive" if leaves == REACTIVE else "mixed",
                                                    attach, first_port), root, None)
    return Tree.of(circuit)


def named_pairs():
    """The test-case trees, as used by the workload, mixed and host runs."""
    pairs = []
    for name, (first, second) in circuits.named_tree_pairs().items():
        pairs.append((name, Tree.of(first), Tree.of(second)))
    return pairs


def search_trees():
    """Every level profile, with reactive leaves everywhere, which need the most reads."""
    trees = []
    for profile in profiles():
        for kind_name in ("positions-S", "positions-P", "series", "parallel"):
            for attach in ("packed", "spread"):
                trees.append(shaped_tree(profile, kind_name, REACTIVE, attach, 1))
    return trees


def chain_tree(levels):
    return Tree.of(circuits.rc_chain(levels, "chain%d" % levels))


# Report

def worst_length(schedule):
    return max(schedule.lengths().values())


def worst_phase(first, second):
    schedules = [Schedule([first, second], phase) for phase in range(HOST_PERIOD)]
    return max(schedules, key=lambda schedule: (worst_length(schedule), -schedule.phase))


def phase_table(schedule, context, step, out):
    out.append("  context %d, step %d, length %d cycles" % (context, step, schedule.length(context, step)))
    out.append("    %-5s %5s %6s %6s %6s %9s %6s %6s | %-30s" % (
        "phase", "from", "cycles", "issues", "reads", "forwarded", "writes", "coef",
        "engine: reads writes host idle"))
    for name, begin, end in schedule.phases(context, step):
        own = schedule.use(begin, end, context)
        engine = schedule.use(begin, end)
        out.append("    %-5s %5d %6d %6d %6d %9d %6d %6d | %12d %6d %4d %4d" % (
            name, begin - schedule.starts[(context, step)], own["cycles"], own["issues"], own["reads"],
            own["forwarded"], own["writes"], own["coefficient"], engine["reads"], engine["writes"],
            engine["host"], engine["idle ports"]))


def cycle_listing(schedule, begin, end, out):
    out.append("    %5s  %-8s %-10s %-10s %-5s %-6s %s" % (
        "cycle", "issue", "port A", "port B", "coef", "newton", "buffer"))
    for cycle in range(begin, end):
        record = schedule.trace[cycle]
        ports = record["ports"] + ["-"] * (2 - len(record["ports"]))
        out.append("    %5d  %-8s %-10s %-10s %-5s %-6s %d" % (
            cycle, record["issue"] or "-", ports[0], ports[1], record["coefficient"] or "-",
            record["newton"] or "-", record["buffer"]))


# Drop revision

def drop_pair(first, second, phases):
    """The base and the drop schedule of a pair at every phase given. Returns
    whether they issue and write alike, the worst step, the longest wait of the
    picks for a free port slot, and the latest probe word."""
    same = True
    longest = 0
    wait = 0
    latest = 0
    for phase in phases:
        base = Schedule([first, second], phase)
        drop = Schedule([first, second], phase, drop=True)
        same &= base.issues() == drop.issues() and base.lengths() == drop.lengths()
        longest = max(longest, worst_length(drop))
        for key in drop.starts:
            waited, last = drop.probe_timing(*key)
            wait = max(wait, waited)
            latest = max(latest, last)
    return same, longest, wait, latest


def drop_main(arguments):
    out = []
    failures = 0
    out.append("Generated by: python3 model/cycle_model.py --drop --report model/schedule_report_drop.txt")
    out.append("")
    out.append("Drop revision. The probe path takes each down-sweep result of a tapped port from the write "
               "stage and picks one tap a cycle for its product, in a cycle with a wave-store port slot that the "
               "issue, the host slot and the write buffer leave free: the pick reads the tap's conductance word "
               "there, and the word is in the port's capture register %d cycles later, beside the tap's waves. "
               "From the pick the path has %d stages (read, sum and difference, multiply 1, multiply 2, rounding "
               "and limit) to the queued word. It is off the operand loop, which stays at %d cycles. Budget %d cycles for the "
               "step, and every step's %d words queued within the period of %d cycles."
               % (READ_CAPTURE, PROBE_STAGES, LOOP, BUDGET, PROBE_TAPS, PERIOD))
    out.append("Columns: same = every issue cycle and step length equal to the base schedule's; step = longest "
               "step; wait = most cycles that a step's picks waited for free port slots, beyond one pick a "
               "cycle; probe = latest last probe word, all four taps on the last down operation, from the "
               "start edge.")
    out.append("")

    out.append("Test-case tree pairs, all 16 host-slot phases")
    for name, first, second in named_pairs():
        same, longest, wait, latest = drop_pair(first, second, range(HOST_PERIOD))
        ok = same and longest <= BUDGET and latest <= PERIOD
        failures += not ok
        out.append("  %-8s same %-3s step %3d, wait %3d, probe %3d  %s"
                   % (name, "yes" if same else "NO", longest, wait, latest, "ok" if ok else "FAIL"))
    out.append("")

    out.append("Chain trees, one context alone, all host phases")
    chain_ok = True
    for phase in range(HOST_PERIOD):
        six = Schedule([chain_tree(6), None], phase, drop=True)
        five = Schedule([chain_tree(5), None], phase, drop=True)
        base_six = Schedule([chain_tree(6), None], phase)
        chain_ok &= worst_length(six) - worst_length(five) == 2 * LOOP
        chain_ok &= six.issues() == base_six.issues() and six.lengths() == base_six.lengths()
        chain_ok &= all(six.probe_timing(*key)[1] <= PERIOD for key in six.starts)
    out.append("  six levels %d cycles, five levels %d cycles, difference %d (loop %d), same as the base and "
               "probe words within the period at every host phase: %s"
               % (worst_length(six), worst_length(five), worst_length(six) - worst_length(five),
                  (worst_length(six) - worst_length(five)) // 2, "yes" if chain_ok else "NO"))
    failures += not chain_ok
    out.append("")

    if not arguments.quick:
        out.append("Search over legal 16-adaptor six-level trees, both contexts the same tree, host phases 0 and 8, "
                   "three periods")
        rows = []
        for tree in search_trees():
            same = True
            longest = 0
            wait = 0
            latest = 0
            for phase in (0, 8):
                base = Schedule([tree, tree], phase, steps=3)
                drop = Schedule([tree, tree], phase, steps=3, drop=True)
                same &= base.issues() == drop.issues() and base.lengths() == drop.lengths()
                longest = max(longest, worst_length(drop))
                for key in drop.starts:
                    waited, last = drop.probe_timing(*key)
                    wait = max(wait, waited)
                    latest = max(latest, last)
            rows.append((same, longest, wait, latest, tree))
        differing = sum(1 for row in rows if not row[0])
        out.append("  %d trees over %d level profiles: %d schedules differ from the base, worst step %d cycles, "
                   "longest wait %d cycles, latest probe word %d cycles"
                   % (len(rows), len(profiles()), differing, max(r[1] for r in rows), max(r[2] for r in rows),
                      max(r[3] for r in rows)))
        for same, longest, wait, latest, tree in sorted(rows, key=lambda r: (-r[3], -r[2], -r[1]))[:4]:
            out.append("    probe %3d, wait %3d, step %3d  %s" % (latest, wait, longest, tree.describe()))
        failures += differing > 0 or max(r[1] for r in rows) > BUDGET or max(r[3] for r in rows) > PERIOD
        out.append("")

    name, first, second = named_pairs()[0]
    schedule = Schedule([first, second], worst_phase(first, second).phase, drop=True)
    out.append("Cycle listing of one period in steady state, pair '%s', host phase %d, with the picks and "
               "their conductance reads (G)" % (name, schedule.phase))
    cycle_listing(schedule, PERIOD, 2 * PERIOD, out)
    out.append("")
    out.append("Drop schedule: %s" % ("same as the base, budget met" if failures == 0 else "NOT MET"))

    text = "\n".join(out) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
        print("\n".join(line for line in out if not line.startswith("    ")))
    else:
        print(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", help="write the schedule report to this file")
    parser.add_argument("--quick", action="store_true", help="test-case trees and chains only")
    parser.add_argument("--drop", action="store_true", help="the drop revision's conductance reads and probe path")
    arguments = parser.parse_args()
    if arguments.drop:
        return drop_main(arguments)
    out = []
    failures = 0

    out.append("Generated by: python3 model/cycle_model.py --report model/schedule_report.txt")
    out.append("")
    out.append("Loop %d cycles (write stage %d), Newton %d cycles from the b3 of the root, contexts %d cycles "
               "apart, host slot one cycle in %d taking both wave-store ports and the coefficient memory."
               % (LOOP, WRITE_STAGE, NEWTON, OFFSET, HOST_PERIOD))
    out.append("Operand loop: issue (both reads and the coefficient read), read, capture, pre-add, "
               "multiply 1, multiply 2, post-add, write into the write buffer. Down sweeps write every "
               "leaf state, a3 for a child adaptor waits in a register, and the Newton unit is free "
               "of the ports.")
    out.append("Issue order among ready operations: the step that started first, then the longest "
               "remaining dependency chain, then the lower adaptor. Step length runs from the start "
               "edge to the end of the last wave-store write cycle. Budget %d cycles." % BUDGET)
    out.append("")

    # named pairs, every host phase
    out.append("Test-case tree pairs, worst over the 16 host-slot phases")
    worst_named = 0
    for name, first, second in named_pairs():
        schedule = worst_phase(first, second)
        length = worst_length(schedule)
        phase = schedule.phase
        worst_named = max(worst_named, length)
        by_context = [max(v for (k, s), v in schedule.lengths().items() if k == c) for c in (0, 1)]
        ok = length <= BUDGET
        failures += not ok
        out.append("  %-8s context 0 %3d, context 1 %3d cycles (phase %2d), write buffer %d, a3 registers %d  %s"
                   % (name, by_context[0], by_context[1], phase, schedule.buffer_peak,
                      schedule.forward_peak, "ok" if ok else "OVER BUDGET"))
        out.append("    " + first.describe())
        out.append("    " + second.describe())
    out.append("")

    # chains
    out.append("Chain trees, one context alone")
    chain_ok = True
    chain_lengths = {}
    for phase in range(HOST_PERIOD):
        six = worst_length(Schedule([chain_tree(6), None], phase))
        five = worst_length(Schedule([chain_tree(5), None], phase))
        chain_lengths[phase] = (six, five)
        chain_ok &= six - five == 2 * LOOP
    six, five = chain_lengths[0]
    out.append("  six levels %d cycles, five levels %d cycles, difference %d (loop %d), same at every "
               "host phase: %s" % (six, five, six - five, (six - five) // 2, "yes" if chain_ok else "NO"))
    failures += not chain_ok
    out.append("")

    # search
    if not arguments.quick:
        out.append("Search over legal 16-adaptor six-level trees, both contexts the same tree, host phases 0 and 8, "
                   "three periods")
        trees = search_trees()
        ranked = []
        for tree in trees:
            length = max(worst_length(Schedule([tree, tree], phase, steps=3)) for phase in (0, 8))
            ranked.append((length, tree))
        ranked.sort(key=lambda r: -r[0])
        out.append("  %d trees over %d level profiles, worst step %d cycles" % (
            len(trees), len(profiles()), ranked[0][0]))
        for length, tree in ranked[:8]:
            out.append("    %3d  %s" % (length, tree.describe()))
        failures += ranked[0][0] > BUDGET
        cross = []
        for first, second in itertools.product([r[1] for r in ranked[:4]], repeat=2):
            length = max(worst_length(Schedule([first, second], phase)) for phase in range(HOST_PERIOD))
            cross.append((length, first, second))
        cross.sort(key=lambda r: -r[0])
        out.append("  the worst four paired both ways, all host phases: %d cycles (%s with %s)"
                   % (cross[0][0], cross[0][1].name, cross[0][2].name))
        failures += cross[0][0] > BUDGET
        out.append("")

    # port use of the first named pair
    name, first, second = named_pairs()[0]
    schedule = worst_phase(first, second)
    phase = schedule.phase
    out.append("Port use by phase, pair '%s', host phase %d (reads and writes count wave-store port "
               "slots, forwarded counts operands taken from the write buffer)" % (name, phase))
    for context in (0, 1):
        for step in (1, 2):
            phase_table(schedule, context, step, out)
    out.append("")
    out.append("Cycle listing of one period in steady state, pair '%s', host phase %d" % (name, phase))
    cycle_listing(schedule, PERIOD, 2 * PERIOD, out)
    out.append("")
    out.append("Worst named pair %d cycles, budget %d: %s" % (worst_named, BUDGET,
                                                            "met" if failures == 0 else "NOT MET"))

    text = "\n".join(out) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
        summary = [line for line in out if not line.startswith("    ")]
        print("\n".join(summary[:40]))
    else:
        print(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
