# Factorization model

# Pivot floor in input LSBs, and the exponent that marks a zero value
P_MIN = 4
E_ZERO = -128

# Seed table for 1/sqrt(m), m in [1/4, 1). Entry i holds B = 1.5*y - y^3/4 in
# units of 2^-21 and C = y^3/8 in units of 2^-19, where y = 2 / (sqrt(lo) +
# sqrt(hi)) over the entry's interval. Entries 0 to 31 cover [1/4, 1/2) in
# steps of 1/128, entries 32 to 63 cover [1/2, 1) in steps of 1/64.
TABLE = [
    (2144808, 512281), (2233059, 489513), (2312319, 468382), (2383579, 448730),
    (2447702, 430414), (2505439, 413311), (2557452, 397312), (2604318, 382319),
    (2646550, 368245), (2684598, 355015), (2718865, 342558), (2749704, 330813),
    (2777435, 319724), (2802340, 309241), (2824672, 299319), (2844660, 289916),
    (2862507, 280996), (2878399, 272523), (2892500, 264468), (2904962, 256803),
    (2915921, 249500), (2925499, 242537), (2933810, 235892), (2940954, 229545),
    (2947025, 223478), (2952107, 217673), (2956279, 212116), (2959610, 206791),
    (2962166, 201685), (2964006, 196785), (2965184, 192081), (2965752, 187562),
    (2965558, 181119), (2963562, 173069), (2959842, 165598), (2954644, 158650),
    (2948181, 152174), (2940633, 146127), (2932158, 140471), (2922891, 135170),
    (2912948, 130194), (2902431, 125517), (2891428, 121113), (2880015, 116960),
    (2868260, 113040), (2856220, 109333), (2843947, 105825), (2831485, 102501),
    (2818874, 99347), (2806148, 96352), (2793336, 93504), (2780466, 90793),
    (2767560, 88212), (2754639, 85750), (2741721, 83401), (2728821, 81157),
    (2715953, 79011), (2703129, 76959), (2690359, 74994), (2677653, 73112),
    (2665018, 71306), (2652462, 69574), (2639990, 67911), (2627608, 66313),
]


def rne(value, shift):
    """Shift right by shift bits, rounding half to even."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits=20):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def norm2(value):
    """Round a value in [2^36, 2^38) to a 19-bit magnitude, return it and the extra shift."""
    assert (1 << 36) <= value < (1 << 38), value
    extra = value >> 37
    mantissa = rne(value, 18 + extra)
    if mantissa == 1 << 19:
        mantissa = 1 << 18
        extra += 1
    return mantissa, extra


def table_index(scaled):
    if scaled >= 1 << 19:
        return 32 + ((scaled >> 14) & 31)
    return (scaled >> 13) & 31


def rsqrt(pivot):
    """Reciprocal square root of a pivot as (rho, er) with 1/sqrt(pivot * 2^-20) = rho * 2^(er - 19)."""
    pivot = max(pivot, P_MIN)
    shift = (19 - (pivot.bit_length() - 1)) >> 1
    scaled = pivot << (2 * shift)
    offset = scaled - (1 << 19)
    b_value, c_value = TABLE[table_index(scaled)]
    newton = (b_value << 16) - offset * c_value
    rho, extra = norm2(newton)
    return rho, shift + extra


def normalize(acc, exponent):
    """Float of an accumulator worth acc * 2^(exponent - 19)."""
    if acc == 0:
        return 0, E_ZERO
    magnitude = abs(acc)
    assert magnitude < 1 << 41
    leading = 41 - magnitude.bit_length()
    mantissa = rne(magnitude << leading, 22)
    result_exp = exponent + 3 - leading
    if mantissa == 1 << 19:
        mantissa = 1 << 18
        result_exp += 1
    return (-mantissa if acc < 0 else mantissa), result_exp


def scale(partial, rho, er):
    """W = -r * S for one part, S = (mantissa, exponent)."""
    mantissa, exponent = partial
    if mantissa == 0:
        return 0, E_ZERO
    magnitude, extra = norm2(abs(mantissa) * rho)
    result_exp = exponent + er - 1 + extra
    return (-magnitude if mantissa > 0 else magnitude), result_exp


def align(value, reference):
    mantissa, exponent = value
    if mantissa == 0:
        return 0
    if exponent > reference:
        return (1 << 19) - 1 if mantissa > 0 else -((1 << 19) - 1)
    magnitude = rne(abs(mantissa), min(reference - exponent, 20))
    return magnitude if mantissa > 0 else -magnitude


OFF_INDEX = {(1, 0): 0, (2, 0): 1, (2, 1): 2, (3, 0): 3, (3, 1): 4, (3, 2): 5}


def factor(diag, off_re, off_im):
    """Inverse Cholesky factor W = L^-1 of one covariance, as integers and one exponent."""
    pivots = [int(d) for d in diag]
    lower = {pos: [int(off_re[k]), int(off_im[k])] for pos, k in OFF_INDEX.items()}
    rho = [0] * 4
    er = [0] * 4

    # column recurrence
    for j in range(4):
        rho[j], er[j] = rsqrt(pivots[j])
        for i in range(j + 1, 4):
            lower[(i, j)] = [saturate(rne(part * rho[j], 20 - er[j])) for part in lower[(i, j)]]
        for i in range(j + 1, 4):
            a_re, a_im = lower[(i, j)]
            square = (pivots[i] << 18) - a_re * a_re - a_im * a_im
            pivots[i] = max(0, rne(square, 18))
            for k in range(j + 1, i):
                b_re, b_im = lower[(k, j)]
                acc_re = (lower[(i, k)][0] << 18) - a_re * b_re - a_im * b_im
                acc_im = (lower[(i, k)][1] << 18) - a_im * b_re + a_re * b_im
                lower[(i, k)] = [saturate(rne(acc_re, 18)), saturate(rne(acc_im, 18))]

    # inverse factor, row by row
    wdiag = [(rho[j], er[j] - 29) for j in range(4)]
    woff = {}
    for i in range(1, 4):
        for j in range(i):
            terms_re = [(1, lower[(i, j)][0], rho[j], wdiag[j][1])]
            terms_im = [(1, lower[(i, j)][1], rho[j], wdiag[j][1])]
            for k in range(j + 1, i):
                l_re, l_im = lower[(i, k)]
                w_re, w_im = woff[(k, j)]
                terms_re += [(1, l_re, w_re[0], w_re[1]), (-1, l_im, w_im[0], w_im[1])]
                terms_im += [(1, l_re, w_im[0], w_im[1]), (1, l_im, w_re[0], w_re[1])]
            top = max(term[3] for term in terms_re + terms_im)
            parts = []
            for terms in (terms_re, terms_im):
                acc = 0
                for sign, l_part, w_mant, w_exp in terms:
                    acc += sign * ((l_part * w_mant) >> min(top - w_exp, 63))
                parts.append(scale(normalize(acc, top), rho[i], er[i]))
            woff[(i, j)] = parts

    # one exponent for the matrix
    values = wdiag + [part for pos in OFF_INDEX for part in woff[pos]]
    reference = min(max(exp for _, exp in values), 0)
    wdiag_int = [align(value, reference) for value in wdiag]
    woff_re = [align(woff[pos][0], reference) for pos in OFF_INDEX]
    woff_im = [align(woff[pos][1], reference) for pos in OFF_INDEX]
    return wdiag_int, woff_re, woff_im, -reference
