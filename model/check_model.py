"""Self-checks of the fixed-point model against the floating-point solvers."""

import math
import random
import sys

import circuits
import reference
import wdf
from circuits import VOLT

# Tolerances, in volts unless stated
MAPPING_TOLERANCE = 1e-9
ADAPTOR_TOLERANCE = 0.5          # wave LSBs, one rounding of p
LINEAR_TREE_TOLERANCE = 1e-3
DIODE_TREE_TOLERANCE = 0.005
SEED_ERROR = 0.008
ROOT_ROUNDING = 3                # wave LSBs

results = []


def check(name, condition, detail=""):
    results.append((name, bool(condition)))
    print("%-4s %s%s" % ("ok" if condition else "FAIL", name, ("  " + detail) if detail else ""))


def sine(amplitude, period, steps, phase=0.0):
    return [amplitude * math.sin(2 * math.pi * (i + phase) / period) for i in range(steps)]


def fixed_run(circuit, emfs, sets):
    state = wdf.ContextState(circuit.records(), circuit.count)
    for emf, switch_set in zip(emfs, sets):
        yield state.step(circuit.coefficients(switch_set), circuit.root_conductance(switch_set),
                         circuit.table, round(emf * VOLT))


def port_volts(result):
    return {key: (result.incident[key] + result.reflected[key]) / 2 / VOLT
            for key in result.incident}


# Arithmetic helpers

def check_helpers():
    check("sat24 limits", wdf.sat24(1 << 23) == wdf.WAVE_MAX and wdf.sat24(-(1 << 23) - 5) == wdf.WAVE_MIN)
    cases = {32767: 0, 32768: 1, -32768: 0, -32769: -1, 98304: 2, -98305: -2}
    check("rnd16 rounds half up", all(wdf.rnd16(x) == y for x, y in cases.items()))
    word = wdf.probe_word(11, 3, 1027, -1, 0x123456)
    check("probe word fields", word == 0xBC03FFFFFF123456, "%016X" % word)


def check_seed():
    worst = 0.0
    for m in range(0, 25):
        for d in sorted({max(1, x) for u in range(64)
                         for x in ((64 + u) << m >> 6, ((65 + u) << m >> 6) - 1)}):
            if d.bit_length() - 1 != m:
                continue
            w, exponent = wdf.reciprocal_seed(d)
            worst = max(worst, abs(w * d / 2 ** (exponent + 16) - 1))
    check("reciprocal seed within 0.8%", worst < SEED_ERROR, "worst %.4f%%" % (100 * worst))


def check_newton_in_segment():
    generator = random.Random(7)
    table = circuits.load_table(3.0)
    worst = 0
    for _ in range(2000):
        G = generator.randint(300, 60000)
        a = generator.randint(-(1 << 21), 1 << 21)
        v0 = generator.randint(-(1 << 21), 1 << 21)
        v, _, iterates, _ = wdf.solve_root(a, G, table, v0)
        exact = reference.exact_root(table, a, G)
        excess = abs(v - exact) - SEED_ERROR ** 2 * abs(v0 - exact)
        worst = max(worst, excess)
    check("two iterations exact on one line", worst <= ROOT_ROUNDING,
          "worst excess %.2f LSB" % worst)


# Records and the refusal rule

def check_records():
    generator = random.Random(3)
    ok = True
    for _ in range(500):
        g = generator.randint(0, wdf.ONE)
        record = wdf.Record(generator.randint(0, 1), generator.randint(0, 63), generator.randint(0, 63))
        ok &= wdf.decode_program_word(wdf.program_word(g, record)) == (g, record)
    check("program word round trip", ok)

    def chain(levels):
        records = [wdf.Record(wdf.SERIES, wdf.leaf_child(wdf.SOURCE), wdf.leaf_child(wdf.RESISTOR))]
        for j in range(1, levels):
            records.append(wdf.Record(wdf.PARALLEL, wdf.adaptor_child(j - 1), wdf.leaf_child(wdf.CAPACITOR)))
        return records

    leaf = wdf.leaf_child(wdf.RESISTOR)
    worst = circuits.worst_tree(circuits.WORST_PROFILES[0], circuits.alternate_levels(), 1, "A")
    other = circuits.worst_tree(circuits.WORST_PROFILES[1], circuits.alternate_positions(), 2, "B")
    cases = [
        ("legal 1,1,1,2,4,7", worst.records(), 16, True),
        ("legal 1,1,2,3,4,5", other.records(), 16, True),
        ("legal six-level chain", chain(6), 6, True),
        ("legal single adaptor", chain(1), 1, True),
        ("seven levels", chain(7), 7, False),
        ("no adaptors", chain(1), 0, False),
        ("17 adaptors", chain(6) * 3, 17, False),
        ("child not below parent", [wdf.Record(0, wdf.adaptor_child(1), leaf),
                                    wdf.Record(0, leaf, leaf)], 2, False),
        ("adaptor with two parents", [wdf.Record(0, leaf, leaf),
                                      wdf.Record(0, wdf.adaptor_child(0), leaf),
                                      wdf.Record(1, wdf.adaptor_child(0), wdf.adaptor_child(1))], 3, False),
        ("adaptor with no parent", [wdf.Record(0, leaf, leaf), wdf.Record(0, leaf, leaf)], 2, False),
        ("child beyond the tree", [wdf.Record(0, leaf, leaf),
                                   wdf.Record(0, wdf.adaptor_child(0), wdf.adaptor_child(5))], 2, False),
    ]
    for name, records, count, legal in cases:
        reason = wdf.check_tree(records + [wdf.Record(0, leaf, leaf)] * (17 - len(records)), count)
        check("refusal rule: " + name, (reason is None) == legal, reason or "")


# Floating-point solvers agree with each other

def named_circuits():
    shapes = []
    for n, profile in enumerate(circuits.WORST_PROFILES):
        shapes.append(circuits.worst_tree(profile, circuits.alternate_levels(), 10 + n, "alt%d" % n))
    return [circuits.rectifier(), circuits.buck(), circuits.chopper_ladder(),
            circuits.rc_chain(6, "chain6"), circuits.rc_chain(5, "chain5")] + shapes


def check_mapping():
    for circuit in named_circuits():
        wave = reference.FloatWdf(circuit)
        nodal = reference.Nodal(circuit)
        worst = 0.0
        worst_thevenin = 0.0
        for step, emf in enumerate(sine(4.0, 16, 80)):
            switch_set = (step // 5) % 8
            v_wave, volts_wave = wave.step(emf, switch_set)
            v_nodal, volts_nodal, thevenin = nodal.step(emf, switch_set)
            r3 = circuit.port_resistances(switch_set)[-1][2]
            worst_thevenin = max(worst_thevenin, abs(thevenin / r3 - 1))
            worst = max(worst, abs(v_wave - v_nodal),
                        max(abs(volts_wave[k] - volts_nodal[k]) for k in volts_nodal))
        check("nodal and wave solvers agree: " + circuit.name,
              worst < MAPPING_TOLERANCE and worst_thevenin < 1e-9, "%.1e V" % worst)


# Adaptor equations

def check_adaptors():
    generator = random.Random(11)
    worst = {wdf.SERIES: 0.0, wdf.PARALLEL: 0.0}
    for _ in range(20000):
        kind = generator.randint(0, 1)
        g = generator.randint(0, wdf.ONE)
        a1, a2, a3 = (generator.randint(-(1 << 21), 1 << 21) for _ in range(3))
        b3 = wdf.adaptor_up(kind, a1, a2, g)
        b1, b2 = wdf.adaptor_down(kind, a1, a2, a3, b3, g)

        # full scattering, port 3 adapted, for the exact coefficient
        x = g / wdf.ONE
        gamma = (x, 1 - x, 1.0)
        incident = (a1, a2, 0.0)
        if kind == wdf.SERIES:
            up = incident[2] - gamma[2] * sum(incident)
        else:
            up = sum(p * q for p, q in zip(gamma, incident)) - incident[2]
        full = (a1, a2, a3)
        if kind == wdf.SERIES:
            down = [p - q * sum(full) for p, q in zip(full, gamma)]
        else:
            total = sum(p * q for p, q in zip(gamma, full))
            down = [total - p for p in full]
        worst[kind] = max(worst[kind], abs(b3 - up), abs(b1 - down[0]), abs(b2 - down[1]))
    for kind, name in ((wdf.SERIES, "series"), (wdf.PARALLEL, "parallel")):
        check("%s adaptor matches full scattering" % name, worst[kind] <= ADAPTOR_TOLERANCE,
              "worst %.2f LSB" % worst[kind])


def mixed_trees():
    patterns = [("levels-S", circuits.alternate_levels(wdf.SERIES)),
                ("levels-P", circuits.alternate_levels(wdf.PARALLEL)),
                ("positions-S", circuits.alternate_positions(wdf.SERIES)),
                ("positions-P", circuits.alternate_positions(wdf.PARALLEL))]
    trees = []
    for n, profile in enumerate(circuits.WORST_PROFILES):
        for m, (name, kind_of) in enumerate(patterns):
            for attach in ("packed", "spread"):
                trees.append((profile, name + "-" + attach, kind_of, 100 * n + 10 * m, attach))
        for seed in (1, 2):
            trees.append((profile, "random%d" % seed, circuits.random_kinds(seed), 100 * n + seed, "packed"))
    return trees


def mixes_every_level(circuit):
    """Both kinds on every level of two or more adaptors, and a series-parallel
    connection between every two adjacent levels."""
    records = circuit.records()
    levels = wdf.tree_levels(records, circuit.count)
    for depth in range(1, max(levels.values()) + 1):
        members = [j for j in levels if levels[j] == depth]
        if len(members) > 1 and len({records[j].kind for j in members}) < 2:
            return False
        if depth > 1 and not any(records[child_parent[j]].kind != records[j].kind
                                 for child_parent in [parents(records, circuit.count)]
                                 for j in members):
            return False
    return True


def parents(records, count):
    found = {}
    for j in range(count):
        for child in records[j].children():
            if wdf.child_is_adaptor(child):
                found[wdf.child_index(child)] = j
    return found


def compare_tree(circuit, emfs, sets):
    nodal = reference.Nodal(circuit)
    worst = 0.0
    largest = 0
    for result, emf, switch_set in zip(fixed_run(circuit, emfs, sets), emfs, sets):
        v_nodal, volts, _ = nodal.step(emf, switch_set)
        fixed = port_volts(result)
        worst = max(worst, abs(result.v / VOLT - v_nodal), max(abs(fixed[k] - volts[k]) for k in volts))
        largest = max(largest, max(map(abs, list(result.incident.values()) + list(result.reflected.values()))))
    return worst, largest


def check_trees():
    emfs = sine(3.0, 14, 96)
    sets = [(i // 12) % 8 for i in range(96)]
    mixed = 0
    for profile, name, kind_of, seed, attach in mixed_trees():
        for table_name, table, tolerance in (("load", circuits.load_table(10.0), LINEAR_TREE_TOLERANCE),
                                             ("diode", circuits.diode_table(), DIODE_TREE_TOLERANCE)):
            circuit = circuits.worst_tree(profile, kind_of, seed, name, attach=attach, table=table)
            mixed += mixes_every_level(circuit)
            worst, largest = compare_tree(circuit, emfs, sets)
            check("fixed point matches nodal, %s %s %s" % (",".join(map(str, profile)), name, table_name),
                  worst < tolerance and largest < 1 << 22,
                  "%.2f mV, largest wave %.1f V" % (1e3 * worst, largest / VOLT))
    check("trees mix series and parallel on every level", mixed >= 16, "%d of the trees" % mixed)


# Root solution across the diode knee

def check_rectifier():
    circuit = circuits.rectifier()
    emfs = sine(6.0, 20, 400) + sine(9.0, 7, 200)
    sets = [0] * len(emfs)
    knee = wdf.SEGMENT
    crossings = {"reverse to forward": 0, "forward to reverse": 0}
    worst_bound = 0.0
    worst_error = 0
    worst_line = 0
    nodal = reference.Nodal(circuit)
    worst_nodal = 0.0
    for result, emf, switch_set in zip(fixed_run(circuit, emfs, sets), emfs, sets):
        G = circuit.root_conductance(switch_set)
        exact = reference.exact_root(circuit.table, result.a, G)
        v0, v1, v2 = result.iterates
        if v0 < knee <= exact:
            crossings["reverse to forward"] += 1
        if exact < knee <= v0:
            crossings["forward to reverse"] += 1
        error = abs(v2 - exact)
        worst_error = max(worst_error, error)
        worst_bound = max(worst_bound, error - SEED_ERROR * abs(v1 - exact))
        if (v0 < knee) == (exact < knee):
            worst_line = max(worst_line, error - SEED_ERROR ** 2 * abs(v0 - exact))
        v_nodal, _, _ = nodal.step(emf, switch_set)
        worst_nodal = max(worst_nodal, abs(v2 / VOLT - v_nodal))
    for name, count in crossings.items():
        check("rectifier root crosses " + name, count >= 10, "%d steps" % count)
    check("root within 0.8% of the first iterate's error", worst_bound <= ROOT_ROUNDING,
          "worst error %.0f LSB (%.2f mV)" % (worst_error, 1e3 * worst_error / VOLT))
    check("root exact when the start is on the root's line", worst_line <= ROOT_ROUNDING,
          "worst excess %.2f LSB" % worst_line)
    check("rectifier root matches nodal", worst_nodal < DIODE_TREE_TOLERANCE,
          "%.2f mV" % (1e3 * worst_nodal))


def main():
    check_helpers()
    check_seed()
    check_newton_in_segment()
    check_records()
    check_mapping()
    check_adaptors()
    check_trees()
    check_rectifier()
    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
