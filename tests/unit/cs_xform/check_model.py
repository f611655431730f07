#!/usr/bin/env python3
# Cyclic-shift transform model check

import cmath
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import cs_xform as model  # noqa: E402

# The internal rounding of I + Q and I - Q adds at most 0.37 LSB to the final
# rounding, and the constants add a little more.
TOLERANCE = 0.9
FULL_SCALE_TONE = 1536


def reference(rows, group, table):
    """Y_b[m] / 256 in floating point, straight from the definition."""
    shifts = []
    for shift in range(12):
        beams = []
        for beam in range(4):
            total = 0
            for n in range(12):
                base = cmath.exp(1j * table[group % 30][n] * math.pi / 4)
                total += complex(*rows[n][beam]) * base.conjugate() * cmath.exp(-2j * math.pi * n * shift / 12)
            beams.append(total / 256)
        shifts.append(beams)
    return shifts


def expected_range(value):
    """The output that saturation allows for an exact value."""
    if value >= model.OUT_MAX + 0.5:
        return model.OUT_MAX, model.OUT_MAX
    if value <= model.OUT_MIN - 0.5:
        return model.OUT_MIN, model.OUT_MIN
    return value - TOLERANCE, value + TOLERANCE


def compare(rows, group, table):
    """Return the list of outputs of the model that miss the reference."""
    misses = []
    got = model.cs_xform(rows, group)
    want = reference(rows, group, table)
    for shift in range(12):
        for beam in range(4):
            for part, exact in ((0, want[shift][beam].real), (1, want[shift][beam].imag)):
                low, high = expected_range(exact)
                value = got[shift][beam][part]
                if not low <= value <= high:
                    misses.append((shift, beam, part, value, exact))
    return misses


def random_rows(rng, amplitude):
    return [[(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
             for _ in range(4)] for _ in range(12)]


def tone_rows(group, shift, amplitude):
    rows = []
    for n in range(12):
        value = amplitude * cmath.exp(1j * (model.BASE_PHASE[group][n] * math.pi / 4 + 2 * math.pi * n * shift / 12))
        rows.append([(round(value.real), round(value.imag))] * 4)
    return rows


def main():
    failures = 0
    rng = random.Random(7)

    # check the table shape and values
    print("check_model: base phase table")
    if len(model.BASE_PHASE) != 30 or any(len(row) != 12 for row in model.BASE_PHASE):
        print("FAIL: table is not 30 x 12")
        failures += 1
    if any(value not in (-3, -1, 1, 3) for row in model.BASE_PHASE for value in row):
        print("FAIL: table holds a value other than -3, -1, 1, 3")
        failures += 1

    # check rounding half to even
    print("check_model: rounding")
    bit = model.ROUND_BIT
    for value, result in (((1 << (bit - 1)), 0), ((3 << (bit - 1)), 2), (-(1 << (bit - 1)), 0),
                          (-(3 << (bit - 1)), -2), ((1 << (bit - 1)) + 1, 1), ((5000 << bit), 2047),
                          (-(5000 << bit), -2048)):
        if model.round_output(value) != result:
            print("FAIL: round_output(%d) gave %d, expected %d" % (value, model.round_output(value), result))
            failures += 1

    # compare with the definition on random rows over every group
    print("check_model: random rows against the definition")
    for trial in range(240):
        group = trial % 32
        rows = random_rows(rng, rng.choice([64, 1000, 12000, 32767]))
        misses = compare(rows, group, model.BASE_PHASE)
        if misses:
            print("FAIL: group %d, %d outputs miss, first %s" % (group, len(misses), misses[0]))
            failures += 1

    # a full-scale tone lands in its own bin only
    print("check_model: tones on every shift")
    for group in range(30):
        for shift in range(12):
            result = model.cs_xform(tone_rows(group, shift, 32767), group)
            for bin_index in range(12):
                i, q = result[bin_index][0]
                if bin_index == shift:
                    ok = abs(i - FULL_SCALE_TONE) <= 1 and abs(q) <= 1
                else:
                    ok = abs(i) <= 1 and abs(q) <= 1
                if not ok:
                    print("FAIL: group %d tone on shift %d gives (%d, %d) in bin %d" % (group, shift, i, q, bin_index))
                    failures += 1

    # a wrong table entry in the model must be caught by the comparison
    print("check_model: a wrong table entry is caught")
    true_table = [list(row) for row in model.BASE_PHASE]
    model.BASE_PHASE[5][4] = -true_table[5][4]
    caught = any(compare(random_rows(rng, 20000), 5, true_table) for _ in range(4))
    model.BASE_PHASE[5][4] = true_table[5][4]
    if not caught:
        print("FAIL: the comparison did not notice a wrong table entry")
        failures += 1

    if failures:
        print("check_model: %d failures" % failures)
        return 1
    print("check_model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
