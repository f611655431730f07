# Cyclic-shift transform model

# Base sequence phases phi(n) in multiples of pi/4, from 3GPP TS 38.211
# (NR, Physical channels and modulation), Section 5.2.2.2, the table for
# sequence length 12. Row u is sequence group u.
BASE_PHASE = [
    [-3, 1, -3, -3, -3, 3, -3, -1, 1, 1, 1, -3],
    [-3, 3, 1, -3, 1, 3, -1, -1, 1, 3, 3, 3],
    [-3, 3, 3, 1, -3, 3, -1, 1, 3, -3, 3, -3],
    [-3, -3, -1, 3, 3, 3, -3, 3, -3, 1, -1, -3],
    [-3, -1, -1, 1, 3, 1, 1, -1, 1, -1, -3, 1],
    [-3, -3, 3, 1, -3, -3, -3, -1, 3, -1, 1, 3],
    [1, -1, 3, -1, -1, -1, -3, -1, 1, 1, 1, -3],
    [-1, -3, 3, -1, -3, -3, -3, -1, 1, -1, 1, -3],
    [-3, -1, 3, 1, -3, -1, -3, 3, 1, 3, 3, 1],
    [-3, -1, -1, -3, -3, -1, -3, 3, 1, 3, -1, -3],
    [-3, 3, -3, 3, 3, -3, -1, -1, 3, 3, 1, -3],
    [-3, -1, -3, -1, -1, -3, 3, 3, -1, -1, 1, -3],
    [-3, -1, 3, -3, -3, -1, -3, 1, -1, -3, 3, 3],
    [-3, 1, -1, -1, 3, 3, -3, -1, -1, -3, -1, -3],
    [1, 3, -3, 1, 3, 3, 3, 1, -1, 1, -1, 3],
    [-3, 1, 3, -1, -1, -3, -3, -1, -1, 3, 1, -3],
    [-1, -1, -1, -1, 1, -3, -1, 3, 3, -1, -3, 1],
    [-1, 1, 1, -1, 1, 3, 3, -1, -1, -3, 1, -3],
    [-3, 1, 3, 3, -1, -1, -3, 3, 3, -3, 3, -3],
    [-3, -3, 3, -3, -1, 3, 3, 3, -1, -3, 1, -3],
    [3, 1, 3, 1, 3, -3, -1, 1, 3, 1, -1, -3],
    [-3, 3, 1, 3, -3, 1, 1, 1, 1, 3, -3, 3],
    [-3, 3, 3, 3, -1, -3, -3, -1, -3, 1, 3, -3],
    [3, -1, -3, 3, -3, -1, 3, 3, 3, -3, -1, -3],
    [-3, -1, 1, -3, 1, 3, 3, 3, -1, -3, 3, 3],
    [-3, 3, 1, -1, 3, 3, -3, 1, -1, 1, -1, 1],
    [-1, 1, 3, -3, 1, -1, 1, -1, -1, -3, 1, -1],
    [-3, -3, 3, 3, 3, -3, -1, 1, -3, 3, 1, -3],
    [1, -1, 3, 1, 1, -1, -1, -1, 1, 3, -3, 1],
    [-3, 3, -3, 3, -3, -3, 3, -1, -1, 1, 3, -3],
]

NUM_SUBCARRIERS = 12
NUM_BEAMS = 4
NUM_GROUPS = 30

# I + Q and I - Q lose 4 bits before the sums. The constants carry 15
# fraction bits and the output is Y / 256, so the result is rounded at bit
# 15 + 8 - 4.
SPLIT_DROP = 4
FRACTION_BITS = 15
ROUND_BIT = FRACTION_BITS + 8 - SPLIT_DROP
K_SUM = 11585
K_DIFF = 20066
OUT_MAX = 2047
OUT_MIN = -2048


def phase_code(group, subcarrier):
    """Return the 2-bit code k of phi = 2k + 1 (mod 8) for one subcarrier."""
    # Groups 30 and 31 are not defined by the standard and fold onto 0 and 1.
    phase = BASE_PHASE[group % NUM_GROUPS][subcarrier]
    return (phase >> 1) & 3


def rotate(code, total, difference):
    """Return x * sqrt(2) * exp(-j * pi * (2 * code + 1) / 4) from I + Q and I - Q."""
    if code == 0:
        return total, -difference
    if code == 1:
        return -difference, -total
    if code == 2:
        return -total, difference
    return difference, total


def round_even(value, bits):
    """Divide by 2^bits and round half to even."""
    quotient = value >> bits
    remainder = value - (quotient << bits)
    half = 1 << (bits - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def round_output(value):
    """Round at ROUND_BIT and saturate to 12 bits."""
    return max(OUT_MIN, min(OUT_MAX, round_even(value, ROUND_BIT)))


def partial_sums(rows, group):
    """Derotate every subcarrier and form the 4-point sums, indexed [n mod 3][column][beam]."""
    partial = [[[[0, 0] for _ in range(NUM_BEAMS)] for _ in range(4)] for _ in range(3)]
    for n in range(NUM_SUBCARRIERS):
        code = phase_code(group, n)
        quarter = (-n) % 4
        third = n % 3
        for beam in range(NUM_BEAMS):
            i, q = rows[n][beam]
            total = round_even(i + q, SPLIT_DROP)
            difference = round_even(i - q, SPLIT_DROP)
            for column in range(4):
                turn = (code + quarter * column) % 4
                real, imag = rotate(turn, total, difference)
                partial[third][column][beam][0] += real
                partial[third][column][beam][1] += imag
    return partial


def cs_xform(rows, group):
    """Transform one symbol of one RB.

    rows holds 12 subcarriers, each a list of 4 (I, Q) beams of 16-bit
    integers. The result holds 12 cyclic shifts, each a list of 4 (I, Q)
    beams of 12-bit integers.
    """
    partial = partial_sums(rows, group)
    shifts = []
    for shift in range(NUM_SUBCARRIERS):
        column = shift % 4
        third = shift % 3
        beams = []
        for beam in range(NUM_BEAMS):
            a_re, a_im = partial[0][column][beam]
            b_re, b_im = partial[1][column][beam]
            c_re, c_im = partial[2][column][beam]
            if third == 0:
                sum_re = 2 * a_re + 2 * b_re + 2 * c_re
                sum_im = 2 * a_im + 2 * b_im + 2 * c_im
                diff_re = 0
                diff_im = 0
            else:
                sum_re = 2 * a_re - b_re - c_re
                sum_im = 2 * a_im - b_im - c_im
                sign = 1 if third == 1 else -1
                diff_re = sign * (b_im - c_im)
                diff_im = -sign * (b_re - c_re)
            out_re = round_output(K_SUM * sum_re + K_DIFF * diff_re)
            out_im = round_output(K_SUM * sum_im + K_DIFF * diff_im)
            beams.append((out_re, out_im))
        shifts.append(beams)
    return shifts
