# Spatial DFT and beam selection model

# The 16-point DFT follows the factorization of "A Mixed-Decimation MDF
# Architecture for Radix-2^k Parallel FFT", Section II, equation (6), with
# P = 8 lanes and S = 2 beats: a 2-point DFT across the beats, the twiddle
# matrix D, then an 8-point radix-2^2 DFT across the lanes. Every step below
# matches one register stage of rtl/sdft.sv, bit for bit.

COEF_BITS = 14

STAGE1_BITS = 17
ROT16_BITS = 18
STAGE2_BITS = 18
STAGE3_BITS = 19
ROT8_BITS = 19
ROT16_PRODUCT_BITS = 32
ROT8_PRODUCT_BITS = 33
OUT_BITS = 16


# W16^m = (C - jS) / 2^14, with C and S rounded to nearest
W16 = [
    (16384, 0),
    (15137, 6270),
    (11585, 11585),
    (6270, 15137),
    (0, 16384),
    (-6270, 15137),
    (-11585, 11585),
    (-15137, 6270),
]


def round_half_even(value, shift):
    """Divide by 2^shift and round to nearest, ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def _fits(sample, bits, where):
    limit = 1 << (bits - 1)
    for part in sample:
        if not -limit <= part < limit:
            raise OverflowError(f"{where}: {part} exceeds {bits} bits")
    return sample


def rotate(sample, coefficient, product_bits):
    """Multiply by (C - jS) / 2^14 and round each part half to even."""
    real, imag = sample
    cosine, sine = coefficient
    product_real = real * cosine + imag * sine
    product_imag = imag * cosine - real * sine
    _fits((product_real + (1 << (COEF_BITS - 1)), product_imag + (1 << (COEF_BITS - 1))),
          product_bits, "rotator product")
    return (round_half_even(product_real, COEF_BITS),
            round_half_even(product_imag, COEF_BITS))


def minus_j(sample):
    real, imag = sample
    return (imag, -real)


def add(left, right):
    return (left[0] + right[0], left[1] + right[1])


def sub(left, right):
    return (left[0] - right[0], left[1] - right[1])


def halve(sample):
    return (round_half_even(sample[0], 1), round_half_even(sample[1], 1))


def stage1(ports):
    """Butterfly across the two beats: sum and difference vectors."""
    total = [_fits(add(ports[m], ports[m + 8]), STAGE1_BITS, "stage 1")
             for m in range(8)]
    difference = [_fits(sub(ports[m], ports[m + 8]), STAGE1_BITS, "stage 1")
                  for m in range(8)]
    return total, difference


def dft8(lanes):
    """Radix-2^2 8-point DFT over lanes; returns lanes in bit-reversed order."""
    # combine lanes 4 apart and halve
    stage2 = [None] * 8
    for m in range(4):
        stage2[m] = halve(add(lanes[m], lanes[m + 4]))
        stage2[m + 4] = halve(sub(lanes[m], lanes[m + 4]))
    for m in range(8):
        _fits(stage2[m], STAGE2_BITS, "stage 2")

    # combine lanes 2 apart, with -j on lanes 6 and 7
    stage3 = [None] * 8
    for m in (0, 1):
        stage3[m] = add(stage2[m], stage2[m + 2])
        stage3[m + 2] = sub(stage2[m], stage2[m + 2])
    for m in (4, 5):
        turned = minus_j(stage2[m + 2])
        stage3[m] = add(stage2[m], turned)
        stage3[m + 2] = sub(stage2[m], turned)
    for m in range(8):
        _fits(stage3[m], STAGE3_BITS, "stage 3")

    # rotate lanes 5 and 7 by W8
    rotated = list(stage3)
    rotated[5] = rotate(stage3[5], W16[2], ROT8_PRODUCT_BITS)
    rotated[7] = rotate(stage3[7], W16[6], ROT8_PRODUCT_BITS)
    for m in range(8):
        _fits(rotated[m], ROT8_BITS, "W8 rotator")

    # combine neighbour lanes, with -j on lane 3, then halve and saturate
    stage4 = [None] * 8
    for m in (0, 2, 4, 6):
        right = minus_j(rotated[3]) if m == 2 else rotated[m + 1]
        stage4[m] = halve(add(rotated[m], right))
        stage4[m + 1] = halve(sub(rotated[m], right))
    return [tuple(saturate(part, OUT_BITS) for part in lane) for lane in stage4]


def bit_reverse3(index):
    return ((index & 1) << 2) | (index & 2) | ((index >> 2) & 1)


def sdft16(ports):
    """Beams k = 0..15 of sum_p x_p exp(-j 2 pi p k / 16) / 4, as (I, Q)."""
    if len(ports) != 16:
        raise ValueError("sdft16 takes 16 ports")
    for port in ports:
        _fits(port, 16, "input")
    total, difference = stage1(ports)

    # rotate lane m of the difference vector by W16^m
    turned = [rotate(difference[m], W16[m], ROT16_PRODUCT_BITS) for m in range(8)]
    for m in range(8):
        _fits(turned[m], ROT16_BITS, "W16 rotator")

    even = dft8(total)
    odd = dft8(turned)
    beams = [None] * 16
    for lane in range(8):
        beams[2 * bit_reverse3(lane)] = even[lane]
        beams[2 * bit_reverse3(lane) + 1] = odd[lane]
    return beams


def select_beams(beams16, beams_reg):
    """Kept beam k is beams16[beams_reg[4k+3:4k]], k = 0..3."""
    return [beams16[(beams_reg >> (4 * k)) & 0xF] for k in range(4)]
