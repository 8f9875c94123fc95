"""Self-checks of the drop revision's probe words: voltage and current of the tapped port."""

import math
import random
import sys
from fractions import Fraction

import check_model
import chip
import circuits
import reference
import wdf
from check_model import check
from circuits import AMPERE, VOLT

M = wdf.WAVE_MAX
N = wdf.WAVE_MIN

# One LSB of the conductance word, in siemens, and half an LSB of a probe field
CONDUCTANCE_STEP = 2.0 ** -16
HALF_LSB = 0.5 / VOLT

# Worked full-scale cases: a, b, G, then v and i
FULL_SCALE = (
    (M, M, wdf.ONE, M, 0),
    (N, N, wdf.ONE, N, 0),
    (M, M, M, M, 0),
    (N, N, M, N, 0),
    (M, N, 1, -1, 128),
    (N, M, 1, -1, -128),
    (M, N, wdf.ONE // 2, -1, 4194304),
    (N, M, wdf.ONE // 2, -1, -4194304),
    (M, N, wdf.ONE - 1, -1, 8388480),
    (M, N, wdf.ONE, -1, M),
    (N, M, wdf.ONE, -1, -8388607),
    (N, M, wdf.ONE + 1, -1, N),
    (M, N, M, -1, M),
    (N, M, M, -1, N),
    (M, 0, 2 * wdf.ONE, M >> 1, M),
    (0, N, 2 * wdf.ONE, N >> 1, M),
    (N, 0, 2 * wdf.ONE, N >> 1, N),
    (-1, 0, 1, -1, 0),
    (0, 0, M, 0, 0),
)


def exact_current(G, a, b):
    """G (a - b) / 2 with G at 16 fraction bits, half up, then limited."""
    value = Fraction(G * (a - b), 1 << 17) + Fraction(1, 2)
    return max(N, min(M, value.numerator // value.denominator))


def check_full_scale():
    bad = [(a, b, G, wdf.port_voltage(a, b), wdf.port_current(G, a, b))
           for a, b, G, v, i in FULL_SCALE
           if (wdf.port_voltage(a, b), wdf.port_current(G, a, b)) != (v, i)]
    check("worked full-scale cases", not bad, "%d cases, wrong: %s" % (len(FULL_SCALE), bad))


def check_rounding():
    generator = random.Random(17)
    edges = [N, N + 1, -1, 0, 1, M - 1, M]
    conductances = [1, 2, wdf.ONE - 1, wdf.ONE, wdf.ONE + 1, M - 1, M]
    cases = [(a, b, G) for a in edges for b in edges for G in conductances]
    for _ in range(50000):
        cases.append((generator.randint(N, M), generator.randint(N, M), generator.randint(1, M)))
    for _ in range(20000):
        # differences near the rounding point
        G = generator.randint(1, 1 << 12)
        a = generator.randint(-(1 << 20), 1 << 20)
        cases.append((a, a - generator.randint(-(1 << 8), 1 << 8), G))
    wrong_v = [c for c in cases if wdf.port_voltage(c[0], c[1]) != math.floor(Fraction(c[0] + c[1], 2))]
    wrong_i = [c for c in cases if wdf.port_current(c[2], c[0], c[1]) != exact_current(c[2], c[0], c[1])]
    check("v is floor((a + b) / 2)", not wrong_v, "%d cases" % len(cases))
    check("i is G (a - b) / 2 rounded half up and limited", not wrong_i, "%d cases" % len(cases))


def check_widths():
    """The sum and difference need 25 bits, the product and rounding 48 of the
    multiplier's 49, and v always fits 24 bits."""
    sums = [a + b for a in (N, M) for b in (N, M)]
    differences = [a - b for a in (N, M) for b in (N, M)]
    products = [G * d + wdf.CURRENT_ROUND for G in (N, 1, M) for d in differences]
    fits = lambda values, bits: all(-(1 << (bits - 1)) <= x < 1 << (bits - 1) for x in values)
    check("sum and difference fit 25 bits", fits(sums, 25) and fits(differences, 25) and not fits(differences, 24))
    check("rounded product fits 48 bits", fits(products, 48), "largest %d, 2^47 = %d" % (max(map(abs, products)), 1 << 47))
    check("v never saturates", fits([s >> 1 for s in sums], 24))


def check_saturation_threshold():
    """At full-scale waves of opposite signs the current leaves the range from
    G = 1 S up (a above b) and from one LSB above 1 S (a below b)."""
    first_high = next(G for G in range(wdf.ONE - 4, wdf.ONE + 4) if wdf.port_current(G, M, N) == M)
    first_low = next(G for G in range(wdf.ONE - 4, wdf.ONE + 4) if wdf.port_current(G, N, M) == N)
    check("current saturates from G = 1 S and 1 S + 1 LSB", (first_high, first_low) == (wdf.ONE, wdf.ONE + 1),
          "%d and %d" % (first_high, first_low))


# Against the floating-point filter

def check_against_float():
    """v and i of every port, switch set changing every 12 steps. The waves
    must lie within the trees' tolerance E of the floating-point waves. Then
    |v - v_f| <= E + 1/2 LSB, and
    |i - i_f| <= G E + 2^-17 S |a_f - b_f| / 2 + 1/2 LSB,
    the middle term from the conductance word's rounding."""
    emfs = check_model.sine(3.0, 14, 96)
    sets = [(step // 12) % 8 for step in range(96)]
    for table_name, table, tolerance in (("load", circuits.load_table(10.0), check_model.LINEAR_TREE_TOLERANCE),
                                         ("diode", circuits.diode_table(), check_model.DIODE_TREE_TOLERANCE)):
        worst_wave = worst_v = worst_i = 0.0
        ports = 0
        for profile, name, kind_of, seed, attach in check_model.mixed_trees():
            circuit = circuits.worst_tree(profile, kind_of, seed, name, attach=attach, table=table)
            floating = reference.FloatWdf(circuit)
            for result, emf, switch_set in zip(check_model.fixed_run(circuit, emfs, sets), emfs, sets):
                floating.step(emf, switch_set)
                for key, (a_f, b_f) in floating.waves.items():
                    a = result.incident[key]
                    b = result.reflected[key]
                    G = circuit.port_conductance(switch_set, *key)
                    v = wdf.port_voltage(a, b) / VOLT
                    i = wdf.port_current(G, a, b) / AMPERE
                    worst_wave = max(worst_wave, abs(a / VOLT - a_f), abs(b / VOLT - b_f))
                    bound_v = tolerance + HALF_LSB
                    bound_i = G / wdf.ONE * tolerance + CONDUCTANCE_STEP / 2 * abs(a_f - b_f) / 2 + HALF_LSB
                    worst_v = max(worst_v, abs(v - (a_f + b_f) / 2) / bound_v)
                    worst_i = max(worst_i, abs(i - floating.currents[key]) / bound_i)
                    ports += 1
        check("port waves within %.0f mV of floating point, %s" % (1e3 * tolerance, table_name),
              worst_wave <= tolerance, "worst %.2f mV" % (1e3 * worst_wave))
        check("probe v and i match floating point, %s" % table_name, worst_v <= 1 and worst_i <= 1,
              "%d port steps, worst v at %.2f and i at %.2f of their bounds" % (ports, worst_v, worst_i))


def check_chip_words():
    """The chip model takes G from slot 48 + 4s + t of the step's switch set."""
    model = chip.Chip(3, drop=True)
    circuit = circuits.rectifier()
    taps = ((0, 1), (1, 2), (2, 1), (4, 2))
    engine, k = 1, 1
    for switch_set in (2, 6):
        for j, (g, record) in enumerate(zip(circuit.coefficients(switch_set), circuit.records())):
            model.write(chip.program_address(engine, k, switch_set, j), wdf.program_word(g, record), 0)
        model.write(chip.root_g(engine, k, switch_set), circuit.root_conductance(switch_set), 0)
        for t, (j, port) in enumerate(taps):
            value = (0xA5 << 24) | (1000 + 100 * switch_set + 10 * t)
            model.write(chip.wave_address(engine, k, wdf.conductance_slot(switch_set, t)), value, 0)
    for i in range(128):
        model.write(chip.table_address(engine, k, i, 1), circuit.table[i][0] & 0xFFFFFF, 0)
        model.write(chip.table_address(engine, k, i, 0), circuit.table[i][1], 0)
    model.write(chip.tree(engine, k), circuit.count, 0)
    for t, (j, port) in enumerate(taps):
        model.write(chip.tap(engine, k, t), wdf.tap_register(j, port), 0)
    model.write(chip.ctrl(engine, k), 1, 0, start_step=0)
    reference_state = wdf.ContextState(circuit.records(), circuit.count)
    ok = model.read(0x0000, 0) == chip.ID_BASE + chip.ID_DROP + 3
    for step, switch_set in enumerate((2, 6, 6, 2)):
        sample = 300000 * (1 - step)
        words, _, _, _ = model.run_step(model.engines[engine], k, step, switch_set, sample)
        result = reference_state.step(circuit.coefficients(switch_set), circuit.root_conductance(switch_set),
                                      circuit.table, sample)
        for t, (j, port) in enumerate(taps):
            a, b = result.incident[(j, port)], result.reflected[(j, port)]
            G = 1000 + 100 * switch_set + 10 * t
            ok &= words[t] == wdf.probe_word(2 * engine + k, t, step, wdf.port_voltage(a, b),
                                             wdf.port_current(G, a, b))
    check("chip model: conductance of the step's switch set and tap, bits 31:24 ignored, ID", ok)


def main():
    check_full_scale()
    check_rounding()
    check_widths()
    check_saturation_threshold()
    check_against_float()
    check_chip_words()
    passed = sum(1 for _, ok in check_model.results if ok)
    failed = len(check_model.results) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not check_model.results else 0


if __name__ == "__main__":
    sys.exit(main())
