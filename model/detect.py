# Detection back-end model

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

NUM_BEAMS = 4
NUM_SHIFTS = 12
NUM_UE = 6

# off-diagonal order of the covariance and of the inverse factor
PAIRS = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]

# block exponent target: the largest diagonal lands in [2^18, 2^19)
DIAG_MSB = 18
DIAG_LIMIT = 1 << 19

# whitened samples keep 16 bits after dropping Z_SHIFT bits
Z_SHIFT = 17
Z_MAX = (1 << 15) - 1

# samples of an RB are scaled up by at most this many spare sign bits
SAMPLE_EXPONENT_MAX = 7

# metric and threshold carry four fraction bits
METRIC_FRACTION = 4
METRIC_MAX = (1 << 32) - 1

# rounding and saturation


def round_shift(value, shift):
    """Return value * 2^-shift, rounded half to even when bits are dropped."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, limit):
    return max(-limit, min(limit, value))


# hypotheses and used shifts


def base_shift(field):
    return (field & 15) % NUM_SHIFTS


def hypothesis_count(two_bit):
    return 4 if two_bit else 2


def hypothesis_shift(base, two_bit, hypothesis):
    step = 3 if two_bit else 6
    return (base + hypothesis * step) % NUM_SHIFTS


def used_shifts(job, symbol):
    used = [False] * NUM_SHIFTS
    for ue in range(NUM_UE):
        if not job["ue_valid"][symbol][ue]:
            continue
        two_bit = job["ue_two_bit"][symbol][ue]
        base = base_shift(job["ue_shift"][symbol][ue])
        for hypothesis in range(hypothesis_count(two_bit)):
            used[hypothesis_shift(base, two_bit, hypothesis)] = True
    return used


def symbol_count(job):
    return 2 if job["two_symbols"] else 1


def ends_half(job):
    return bool(job["marker"] or job["missed"])


# covariance, loading and block exponent


def covariance(vectors):
    """Sum y y^H over vectors: four real diagonal terms and six complex ones."""
    diag = [0] * NUM_BEAMS
    off_re = [0] * len(PAIRS)
    off_im = [0] * len(PAIRS)
    for vector in vectors:
        for i in range(NUM_BEAMS):
            real, imag = vector[i]
            diag[i] += real * real + imag * imag
        for k, (i, j) in enumerate(PAIRS):
            real_i, imag_i = vector[i]
            real_j, imag_j = vector[j]
            off_re[k] += real_i * real_j + imag_i * imag_j
            off_im[k] += imag_i * real_j - real_i * imag_j
    return diag, off_re, off_im


def loaded_covariance(job, vecs):
    """Return (diag, off_re, off_im, nvec) of R before the block exponent."""
    noise = job["noise"] or 1
    unused = []
    for symbol in range(symbol_count(job)):
        used = used_shifts(job, symbol)
        unused += [vecs[symbol][shift] for shift in range(NUM_SHIFTS) if not used[shift]]
    count = len(unused)
    if count < NUM_BEAMS:
        return [noise] * NUM_BEAMS, [0] * len(PAIRS), [0] * len(PAIRS), 1
    diag, off_re, off_im = covariance(unused)
    diag = [value + count * noise for value in diag]
    return diag, off_re, off_im, count


def block_exponent(largest):
    exponent = largest.bit_length() - 1 - DIAG_MSB
    if exponent > 0 and round_shift(largest, exponent) >= DIAG_LIMIT:
        exponent += 1
    return exponent


def scaled_covariance(job, vecs):
    """Return (diag, off_re, off_im, nvec, exponent) of R' = R * 2^-exponent."""
    diag, off_re, off_im, nvec = loaded_covariance(job, vecs)
    exponent = block_exponent(max(diag))
    diag = [round_shift(value, exponent) for value in diag]
    off_re = [round_shift(value, exponent) for value in off_re]
    off_im = [round_shift(value, exponent) for value in off_im]
    return diag, off_re, off_im, nvec, exponent


# sample exponent


def sample_exponent(job, vecs):
    """Return h, the sign bits that every 12-bit sample of the RB has to spare, at most 7."""
    spare = SAMPLE_EXPONENT_MAX
    for symbol in range(symbol_count(job)):
        for shift in range(NUM_SHIFTS):
            for real, imag in vecs[symbol][shift]:
                for value in (real, imag):
                    spare = min(spare, 11 - (value if value >= 0 else ~value).bit_length())
    return spare


def scale_vector(vector, spare):
    """Return y 2^h, which still fits in 12 bits."""
    return [(real << spare, imag << spare) for real, imag in vector]


# whitening and energy


def whiten(factor, vector):
    """Return the 16-bit whitened vector z = W y as (real, imag) per beam."""
    wdiag, woff_re, woff_im, _ = factor
    z = []
    for i in range(NUM_BEAMS):
        real_i, imag_i = vector[i]
        real = wdiag[i] * real_i
        imag = wdiag[i] * imag_i
        for k, (row, column) in enumerate(PAIRS):
            if row != i:
                continue
            real_j, imag_j = vector[column]
            real += woff_re[k] * real_j - woff_im[k] * imag_j
            imag += woff_re[k] * imag_j + woff_im[k] * real_j
        z.append((saturate(round_shift(real, Z_SHIFT), Z_MAX),
                  saturate(round_shift(imag, Z_SHIFT), Z_MAX)))
    return z


def energy(z):
    return sum(real * real + imag * imag for real, imag in z)


def metric(total, nvec, exponent, wexp, spare=0):
    """Return T = nvec 2^-exponent |z|^2 in true scale, with four fraction bits.

    z was whitened from y 2^spare, so the shift drops 2 spare more bits.
    """
    shift = 2 * Z_SHIFT + METRIC_FRACTION - 2 * wexp - exponent - 2 * spare
    value = round_shift(nvec * total, -shift)
    return min(value, METRIC_MAX)


def dtx_limit(job):
    """Threshold per beam and symbol, scaled to the metric of the whole RB."""
    return job["threshold"] * NUM_BEAMS * symbol_count(job)


# words


def decision_word(job, ue, two_bit, hypothesis, value, dtx, missing):
    ack0 = 0
    ack1 = 0
    if not (dtx or missing):
        if two_bit:
            ack0 = hypothesis >> 1
            ack1 = (hypothesis >> 1) ^ (hypothesis & 1)
        else:
            ack0 = hypothesis & 1
    word = job["rb"] & 0x1FF
    word |= (job["symbol"] & 0xF) << 9
    word |= ue << 13
    word |= (job["slot"] & 3) << 16
    word |= (job["half"] & 1) << 18
    word |= two_bit << 19
    word |= ack0 << 20
    word |= ack1 << 21
    word |= int(dtx) << 22
    word |= int(missing) << 23
    word |= hypothesis << 24
    word |= (value & 0xFFFFFFFF) << 32
    return word


def end_word(half, slot, words, missed):
    return (words & 0x3FF) | (slot & 3) << 16 | (half & 1) << 18 | (missed & 1) << 19 | 1 << 31


def valid_ues(job):
    return [ue for ue in range(NUM_UE) if job["ue_valid"][0][ue]]


def factorize(diag, off_re, off_im):
    import chol
    return chol.factor(diag, off_re, off_im)


def detect_rb(job, vecs, factor=None):
    """Return the decision words of one RB job, in UE field order.

    vecs[symbol][shift] holds 4 (I, Q) beams. A job that ends a half gives no
    decision word here (see end_word), and a missing job needs no vectors.
    factor replaces the factorization model, for scratch checks only.
    """
    if ends_half(job):
        return []
    ues = valid_ues(job)
    if job["missing"]:
        return [decision_word(job, ue, job["ue_two_bit"][0][ue], 0, 0, True, True) for ue in ues]
    if not ues:
        return []

    diag, off_re, off_im, nvec, exponent = scaled_covariance(job, vecs)
    inverse = (factor or factorize)(diag, off_re, off_im)
    wexp = inverse[3]
    spare = sample_exponent(job, vecs)

    words = []
    for ue in ues:
        two_bit = job["ue_two_bit"][0][ue]
        best = None
        best_hypothesis = 0
        for hypothesis in range(hypothesis_count(two_bit)):
            total = 0
            for symbol in range(symbol_count(job)):
                base = base_shift(job["ue_shift"][symbol][ue])
                shift = hypothesis_shift(base, two_bit, hypothesis)
                total += energy(whiten(inverse, scale_vector(vecs[symbol][shift], spare)))
            if best is None or total > best:
                best = total
                best_hypothesis = hypothesis
        value = metric(best, nvec, exponent, wexp, spare)
        dtx = value < dtx_limit(job)
        words.append(decision_word(job, ue, two_bit, best_hypothesis, value, dtx, False))
    return words


# float reference


def reference_statistics(job, vecs):
    """Return T of every hypothesis of every valid UE in floating point."""
    import numpy as np

    diag, off_re, off_im, nvec = loaded_covariance(job, vecs)
    covariance_matrix = np.diag(np.array(diag, dtype=float)).astype(complex)
    for k, (i, j) in enumerate(PAIRS):
        covariance_matrix[i, j] = off_re[k] + 1j * off_im[k]
        covariance_matrix[j, i] = off_re[k] - 1j * off_im[k]
    inverse = np.linalg.inv(covariance_matrix / nvec)

    result = {}
    for ue in valid_ues(job):
        two_bit = job["ue_two_bit"][0][ue]
        values = []
        for hypothesis in range(hypothesis_count(two_bit)):
            total = 0.0
            for symbol in range(symbol_count(job)):
                base = base_shift(job["ue_shift"][symbol][ue])
                shift = hypothesis_shift(base, two_bit, hypothesis)
                y = np.array([complex(*beam) for beam in vecs[symbol][shift]])
                total += float(np.real(np.conj(y) @ inverse @ y))
            values.append(total)
        result[ue] = values
    return result
