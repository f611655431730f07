#!/usr/bin/env python3
# Back-end unit test cases

import argparse
import bisect
import importlib.util
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import detect  # noqa: E402

SAMPLE_MAX = 2047
SAMPLE_MIN = -2048


def log(message):
    print("gen_cases: " + message, flush=True)


def load_factor(path):
    """Return factor() of model/chol.py, or of another file with the same contract."""
    if path is None:
        path = os.path.join(ROOT, "model", "chol.py")
    if not os.path.exists(path):
        raise SystemExit("gen_cases: factorization model {} is missing".format(path))
    spec = importlib.util.spec_from_file_location("factor_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.factor


# packing, in the field order of job_t


def pack_job(job):
    fields = [
        (job["marker"], 1), (job["missed"], 1), (job["missing"], 1), (job["half"], 1),
        (job["slot"], 2), (job["noise"], 16), (job["threshold"], 8), (job["two_symbols"], 1),
        (job["symbol"], 4), (job["rb"], 9),
    ]
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    word = (word << 10) | (job["group"][1] << 5) | job["group"][0]
    for name, width in (("ue_valid", 1), ("ue_two_bit", 1), ("ue_shift", 4)):
        packed = 0
        for symbol in range(2):
            for ue in range(6):
                packed |= (job[name][symbol][ue] & ((1 << width) - 1)) << ((symbol * 6 + ue) * width)
        word = (word << (12 * width)) | packed
    return word


def pack_vector(beams):
    word = 0
    for beam, (real, imag) in enumerate(beams):
        word |= (real & 0xFFF) << (24 * beam)
        word |= (imag & 0xFFF) << (24 * beam + 12)
    return word


def pack_terms(values):
    word = 0
    for value in values:
        word = (word << 20) | (value & 0xFFFFF)
    return word


def hex_line(value, bits):
    return format(value, "0{}x".format((bits + 3) // 4))


# allocations


def allocate(rng, ues, symbols, hopping):
    """Give each (two_bit) UE a base shift per symbol without overlapping hypotheses.

    One-bit hypotheses use one of six shift pairs {p, p + 6}, two-bit ones the
    pairs c and c + 3, so every allocation is a choice of pair classes.
    """
    bases = [[0] * 6 for _ in range(2)]
    for symbol in range(symbols):
        if symbol == 1 and not hopping:
            bases[1] = list(bases[0])
            break
        free = set(range(6))
        order = sorted(range(len(ues)), key=lambda index: -ues[index])
        for index in order:
            if ues[index]:
                options = [c for c in range(3) if c in free and c + 3 in free]
                pair = rng.choice(options)
                free -= {pair, pair + 3}
                base = pair + 3 * rng.randrange(4)
            else:
                pair = rng.choice(sorted(free))
                free.discard(pair)
                base = pair + 6 * rng.randrange(2)
            if base < 4 and rng.random() < 0.2:
                base += 12
            bases[symbol][index] = base
    return bases


def ue_plan(rng, kind):
    """Return two_bit flags of the UEs of one RB."""
    if kind == "full":
        return rng.choice([[1, 1, 1], [0] * 6, [1, 0, 0, 0, 0], [1, 1, 0, 0]])
    if kind == "few_unused":
        return rng.choice([[1, 1, 0], [0] * 5, [1, 0, 0, 0]])
    if kind == "single":
        return [0]
    if kind == "four_unused":
        return rng.choice([[0] * 4, [1, 0, 0]])
    count = rng.randrange(1, 4)
    plan = [rng.randrange(2) for _ in range(count)]
    while sum(4 if two else 2 for two in plan) > 12:
        plan.pop()
    return plan


# samples


def complex_gauss(rng, sigma):
    return complex(rng.gauss(0, sigma), rng.gauss(0, sigma))


def make_rb(rng, index, symbols, kind, hopping, amplitude_max=SAMPLE_MAX):
    plan = ue_plan(rng, kind)
    slots = rng.sample(range(6), len(plan))
    bases = allocate(rng, plan, symbols, hopping)

    job = {
        "marker": 0, "missed": 0, "missing": 0,
        "half": rng.randrange(2), "slot": rng.randrange(4),
        "noise": 0, "threshold": rng.randrange(24, 96),
        "two_symbols": int(symbols == 2), "symbol": rng.randrange(14),
        "rb": index % 512, "group": [rng.randrange(30), rng.randrange(30)],
        "ue_valid": [[0] * 6 for _ in range(2)],
        "ue_two_bit": [[0] * 6 for _ in range(2)],
        "ue_shift": [[0] * 6 for _ in range(2)],
    }
    for position, field in enumerate(slots):
        for symbol in range(2):
            source = symbol if symbol < symbols else 0
            job["ue_valid"][symbol][field] = 1
            job["ue_two_bit"][symbol][field] = plan[position]
            job["ue_shift"][symbol][field] = bases[source][position]

    # noise, one interferer on every shift, and each UE on its chosen hypothesis
    sigma = rng.choice([2.0, 8.0, 30.0, 100.0])
    power = 2 * sigma * sigma
    job["noise"] = 0 if rng.random() < 0.1 else max(1, min(0xFFFF, int(power * rng.uniform(0.5, 2.0))))
    interferer = [complex_gauss(rng, 1) for _ in range(4)]
    interferer_gain = sigma * rng.choice([0.0, 1.0, 5.0, 20.0])
    vecs = [[[complex_gauss(rng, sigma) for _ in range(4)] for _ in range(12)] for _ in range(2)]
    for symbol in range(2):
        for shift in range(12):
            x = complex_gauss(rng, 1) * interferer_gain
            for beam in range(4):
                vecs[symbol][shift][beam] += interferer[beam] * x
    for position, field in enumerate(slots):
        if rng.random() < 0.2:
            continue
        two_bit = plan[position]
        hypothesis = rng.randrange(detect.hypothesis_count(two_bit))
        channel = [complex_gauss(rng, 1) for _ in range(4)]
        gain = sigma * rng.choice([1.0, 3.0, 10.0])
        for symbol in range(symbols):
            base = detect.base_shift(job["ue_shift"][symbol][field])
            shift = detect.hypothesis_shift(base, two_bit, hypothesis)
            x = complex_gauss(rng, 1) * gain
            for beam in range(4):
                vecs[symbol][shift][beam] += channel[beam] * x

    limit = min(SAMPLE_MAX, amplitude_max)
    quantized = [[[(max(-limit, min(limit, round(value.real))),
                    max(-limit, min(limit, round(value.imag))))
                   for value in shift] for shift in symbol] for symbol in vecs]
    return job, quantized


def special_job(rng, index, kind):
    job, vecs = make_rb(rng, index, rng.choice([1, 2]), "mixed", False)
    if kind == "missing":
        job["missing"] = 1
    elif kind == "empty":
        job["ue_valid"] = [[0] * 6 for _ in range(2)]
    return job, vecs


def marker_job(rng, half, slot, missed):
    job, vecs = make_rb(rng, 0, 1, "mixed", False)
    job.update({"marker": 1, "missed": int(missed), "half": half, "slot": slot})
    return job, vecs


def scale_rb(job, vecs):
    scaled = dict(job)
    scaled["noise"] = job["noise"] * 4
    return scaled, [[[(2 * real, 2 * imag) for real, imag in shift] for shift in symbol] for symbol in vecs]


def level_rb(job, vecs, peak):
    """Rescale an RB so that its largest sample magnitude is peak, with the noise floor in step."""
    largest = max(abs(value) for symbol in vecs for shift in symbol for beam in shift for value in beam)
    gain = peak / max(1, largest)
    leveled = dict(job)
    if job["noise"]:
        leveled["noise"] = max(1, min(0xFFFF, round(job["noise"] * gain * gain)))
    return leveled, [[[(round(real * gain), round(imag * gain)) for real, imag in shift]
                      for shift in symbol] for symbol in vecs]


def noise_sample(rng, sigma):
    real = max(-15, min(15, round(rng.gauss(0, sigma))))
    imag = max(-15, min(15, round(rng.gauss(0, sigma))))
    return real, imag


def quiet_rb(rng, index, symbols, kind):
    """Return an RB whose samples leave seven spare bits: all zero, noise floor only, or leveled."""
    job, vecs = make_rb(rng, index, symbols, "full", rng.random() < 0.5)
    if kind == "zero":
        return job, [[[(0, 0)] * 4 for _ in range(12)] for _ in range(2)]
    if kind == "noise":
        sigma = rng.choice([1.0, 2.0, 4.0])
        job["noise"] = max(1, int(2 * sigma * sigma))
        return job, [[[noise_sample(rng, sigma) for _ in range(4)] for _ in range(12)] for _ in range(2)]
    return level_rb(job, vecs, 15)


def check_exponents(name, jobs, wanted):
    """Stop when an RB of the set does not have the sample exponent it was built for."""
    for position, ((job, vecs), exponent) in enumerate(zip(jobs, wanted)):
        found = detect.sample_exponent(job, vecs)
        if found != exponent:
            raise SystemExit("gen_cases: {} set, RB {} has h = {}, not {}".format(
                name, position, found, exponent))


def whitening_sums(inverse, vector):
    """Return the eight sums of z = W y ahead of their rounding, real and imaginary per beam."""
    wdiag, woff_re, woff_im, _ = inverse
    sums = []
    for row in range(detect.NUM_BEAMS):
        real = wdiag[row] * vector[row][0]
        imag = wdiag[row] * vector[row][1]
        for k, (pair_row, column) in enumerate(detect.PAIRS):
            if pair_row == row:
                real += woff_re[k] * vector[column][0] - woff_im[k] * vector[column][1]
                imag += woff_re[k] * vector[column][1] + woff_im[k] * vector[column][0]
        sums += [real, imag]
    return sums


def at_rounding_point(value):
    """True when value rounds up but would round down 4 LSB lower."""
    half = 1 << (detect.Z_SHIFT - 1)
    remainder = value % (1 << detect.Z_SHIFT)
    rounded = detect.round_shift(value, detect.Z_SHIFT)
    return (half <= remainder < half + 4 and abs(rounded) <= detect.Z_MAX
            and rounded != detect.round_shift(value - 4, detect.Z_SHIFT))


def output_terms(inverse, out):
    """Return (coefficient, beam, part) of each sample in the sum of one output."""
    wdiag, woff_re, woff_im, _ = inverse
    row, part = divmod(out, 2)
    terms = [(wdiag[row], row, part)]
    for k, (pair_row, column) in enumerate(detect.PAIRS):
        if pair_row == row:
            if part == 0:
                terms += [(woff_re[k], column, 0), (-woff_im[k], column, 1)]
            else:
                terms += [(woff_re[k], column, 1), (woff_im[k], column, 0)]
    return [term for term in terms if term[0] != 0]


def nudge(rng, inverse, vector, out):
    """Move the samples of one vector a little, so that the sum of out sits at a rounding point.

    The steps of half the samples are listed by their sum modulo 2^17 and
    searched for each step of the other half, which finds a point among
    about a million choices without trying them one by one.
    """
    modulus = 1 << detect.Z_SHIFT
    terms = output_terms(inverse, out)
    reach = {1: 2047, 2: 300, 3: 100, 4: 30, 5: 8}.get(len(terms), 4)

    def choices(group):
        found = [(0, ())]
        for coefficient, beam, part in group:
            value = vector[beam][part]
            steps = range(max(SAMPLE_MIN + 1, value - reach) - value, min(SAMPLE_MAX, value + reach) - value + 1)
            found = [(total + coefficient * step, chosen + (step,)) for total, chosen in found for step in steps]
        return found

    split = len(terms) // 2
    first = sorted((total % modulus, chosen) for total, chosen in choices(terms[:split]))
    keys = [total for total, _ in first]
    start = sum(coefficient * vector[beam][part] for coefficient, beam, part in terms)
    second = choices(terms[split:])
    rng.shuffle(second)
    half = modulus // 2
    for total, chosen in second:
        low = (half - start - total) % modulus
        index = bisect.bisect_left(keys, low)
        for position in (index, index + 1, index + 2, index + 3):
            if position >= len(keys) or keys[position] >= low + 4:
                break
            moved = [list(beam) for beam in vector]
            for (coefficient, beam, part), step in zip(terms, first[position][1] + chosen):
                moved[beam][part] += step
            moved = [tuple(beam) for beam in moved]
            if at_rounding_point(whitening_sums(inverse, moved)[out]):
                return moved
    return None


def rounding_rb(rng, index, out, factor):
    """Return a one-symbol RB at h = 0 in which output out of the reported hypothesis sits at a rounding point.

    The vector of that hypothesis is moved, which leaves the covariance of
    the unused shifts as it was. The RB is kept only if its metric changes
    when that sum is 4 LSB lower.
    """
    while True:
        job, vecs = make_rb(rng, index, 1, "mixed", False)
        job, vecs = level_rb(job, vecs, rng.randrange(1100, 2048))
        ues = detect.valid_ues(job)
        if not ues or detect.sample_exponent(job, vecs) != 0:
            continue
        diag, off_re, off_im, nvec, exponent = detect.scaled_covariance(job, vecs)
        inverse = factor(diag, off_re, off_im)
        ue = ues[0]
        two_bit = job["ue_two_bit"][0][ue]
        base = detect.base_shift(job["ue_shift"][0][ue])
        shifts = [detect.hypothesis_shift(base, two_bit, hypothesis)
                  for hypothesis in range(detect.hypothesis_count(two_bit))]
        energies = [detect.energy(detect.whiten(inverse, vecs[0][shift])) for shift in shifts]
        best = shifts[energies.index(max(energies))]
        moved = nudge(rng, inverse, vecs[0][best], out)
        if moved is None:
            continue
        vecs[0][best] = moved
        if detect.sample_exponent(job, vecs) != 0:
            continue

        # the reported metric must see the low bits of the sum
        energies = [detect.energy(detect.whiten(inverse, vecs[0][shift])) for shift in shifts]
        if shifts[energies.index(max(energies))] != best:
            continue
        sums = whitening_sums(inverse, moved)
        lowered = [detect.saturate(detect.round_shift(value - 4 * (position == out), detect.Z_SHIFT), detect.Z_MAX)
                   for position, value in enumerate(sums)]
        lowered_energy = sum(value * value for value in lowered)
        wexp = inverse[3]
        if detect.metric(max(energies), nvec, exponent, wexp) == detect.metric(lowered_energy, nvec, exponent, wexp):
            continue
        return job, vecs


# case sets


def build_set(rng, name, count):
    jobs = []
    if name == "mix":
        for index in range(count):
            draw = rng.random()
            if draw < 0.06:
                jobs.append(special_job(rng, index, "missing"))
            elif draw < 0.10:
                jobs.append(special_job(rng, index, "empty"))
            elif draw < 0.16:
                jobs.append(marker_job(rng, rng.randrange(2), rng.randrange(4), rng.random() < 0.3))
            else:
                kind = rng.choice(["mixed", "mixed", "full", "few_unused"])
                jobs.append(make_rb(rng, index, rng.choice([1, 2]), kind, rng.random() < 0.5))
    elif name == "sustained":
        for index in range(count):
            jobs.append(make_rb(rng, index, 2, "full", True))
    elif name == "one_symbol":
        for index in range(count):
            jobs.append(make_rb(rng, index, 1, "full", False))
    elif name == "slot":
        for index in range(count):
            jobs.append(make_rb(rng, index, 2, "full", True))
        jobs.append(make_rb(rng, count, 1, "full", False))
    elif name == "sparse":
        # one-symbol RBs of one one-bit UE, ten unused shifts each
        for index in range(count):
            jobs.append(make_rb(rng, index, 1, "single", False))
    elif name == "sparse_mixed":
        # one-symbol RBs of one to three UEs on distinct shifts
        for index in range(count):
            jobs.append(make_rb(rng, index, 1, "mixed", False))
    elif name == "empty_rows":
        # RBs with samples and no valid UE between RBs that are decided
        for index in range(count):
            if index % 3 == 0:
                job, vecs = make_rb(rng, index, rng.choice([1, 2]), "mixed", False)
                job["ue_valid"] = [[0] * 6 for _ in range(2)]
                jobs.append((job, vecs))
            elif index % 3 == 1:
                jobs.append(make_rb(rng, index, rng.choice([1, 2]), "mixed", rng.random() < 0.5))
            else:
                jobs.append(marker_job(rng, index % 2, rng.randrange(4), False))
    elif name == "four_unused":
        # four unused vectors in one symbol, so the covariance is the shortest there is
        for index in range(count):
            jobs.append(make_rb(rng, index, rng.choice([1, 1, 2]), "four_unused", False))
    elif name == "late_unused":
        # one-symbol RBs alone in their slot, with shift 11 among the four
        # unused ones, so that the last covariance task comes with the RB's
        # last vector
        for index in range(count):
            job, vecs = make_rb(rng, index, 1, "four_unused", False)
            classes = sorted(rng.sample(range(5), 4))
            fields = sorted(rng.sample(range(6), 4))
            job["ue_valid"] = [[0] * 6 for _ in range(2)]
            job["ue_two_bit"] = [[0] * 6 for _ in range(2)]
            job["ue_shift"] = [[0] * 6 for _ in range(2)]
            for field, pair in zip(fields, classes):
                job["ue_valid"][0][field] = 1
                job["ue_shift"][0][field] = pair + 6 * rng.randrange(2)
            jobs.append((job, vecs))
            jobs.append(marker_job(rng, index % 2, index % 4, False))
    elif name == "alternate":
        # back-to-back RBs at h = 7 and h = 0
        for index in range(count):
            job, vecs = make_rb(rng, index, 2, "full", True)
            jobs.append(level_rb(job, vecs, 15 if index % 2 == 0 else rng.randrange(1100, 2048)))
        check_exponents(name, jobs, [7 if index % 2 == 0 else 0 for index in range(count)])
    elif name == "quiet":
        # all-zero, noise-floor and one-symbol RBs at h = 7
        for index in range(count):
            kind = ("zero", "noise", "one_symbol")[index % 3]
            symbols = 1 if kind == "one_symbol" else rng.choice([1, 2])
            jobs.append(quiet_rb(rng, index, symbols, kind))
        check_exponents(name, jobs, [7] * count)
    elif name == "rounding":
        # every output of z at a rounding point, in turn
        for index in range(count):
            jobs.append(rounding_rb(rng, index, index % 8, detect.factorize))
    elif name in ("scale", "scaled"):
        for index in range(count):
            jobs.append(make_rb(rng, index, rng.choice([1, 2]), rng.choice(["mixed", "full"]),
                                rng.random() < 0.5, amplitude_max=1023))
            jobs[-1][0]["noise"] = max(1, min(0x3FFF, jobs[-1][0]["noise"]))
        if name == "scaled":
            jobs = [scale_rb(job, vecs) for job, vecs in jobs]
    else:
        raise SystemExit("gen_cases: unknown set " + name)
    if not detect.ends_half(jobs[-1][0]):
        jobs.append(marker_job(rng, 0, 0, False))
    return jobs


def expected(jobs, factor):
    calls = []

    def recording_factor(diag, off_re, off_im):
        result = factor(diag, off_re, off_im)
        calls.append((diag, off_re, off_im, result))
        return result

    words = []
    count = 0
    for job, vecs in jobs:
        if detect.ends_half(job):
            words.append((detect.end_word(job["half"], job["slot"], count, job["missed"]), 1, 0))
            count = 0
            continue
        decided = detect.detect_rb(job, vecs, factor=recording_factor)
        for position, word in enumerate(decided):
            words.append((word, 0, int(position == len(decided) - 1)))
        count += len(decided)
    return words, calls


def write_set(directory, jobs, words, calls):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "jobs.hex"), "w") as handle:
        for job, _ in jobs:
            handle.write(hex_line(pack_job(job), 128) + "\n")
    with open(os.path.join(directory, "vectors.hex"), "w") as handle:
        for job, vecs in jobs:
            for index in range(24):
                symbol, shift = divmod(index, 12)
                present = not (job["marker"] or job["missed"] or job["missing"])
                present = present and symbol < detect.symbol_count(job)
                handle.write(hex_line(pack_vector(vecs[symbol][shift]) if present else 0, 96) + "\n")
    with open(os.path.join(directory, "words.hex"), "w") as handle:
        for word, marker, rb_last in words:
            handle.write(hex_line(rb_last << 65 | marker << 64 | word, 66) + "\n")
    with open(os.path.join(directory, "chol_in.hex"), "w") as handle:
        for diag, off_re, off_im, _ in calls:
            handle.write(hex_line(pack_terms(diag[::-1] + off_re[::-1] + off_im[::-1]), 320) + "\n")
    with open(os.path.join(directory, "chol_out.hex"), "w") as handle:
        for _, _, _, (wdiag, woff_re, woff_im, wexp) in calls:
            terms = pack_terms(list(wdiag[::-1]) + list(woff_re[::-1]) + list(woff_im[::-1]))
            handle.write(hex_line((wexp & 31) << 320 | terms, 328) + "\n")
    with open(os.path.join(directory, "counts"), "w") as handle:
        handle.write("jobs={} words={} chols={}\n".format(len(jobs), len(words), len(calls)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("set", choices=["mix", "sustained", "one_symbol", "slot", "scale", "scaled",
                                        "alternate", "quiet", "rounding"])
    parser.add_argument("directory")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--factor", help="file with factor(), in place of model/chol.py")
    arguments = parser.parse_args()

    factor = load_factor(arguments.factor)
    rng = random.Random(arguments.seed)
    jobs = build_set(rng, arguments.set, arguments.count)
    words, calls = expected(jobs, factor)
    write_set(arguments.directory, jobs, words, calls)
    log("{} set: {} jobs, {} words, {} factorizations in {}".format(
        arguments.set, len(jobs), len(words), len(calls), arguments.directory))


if __name__ == "__main__":
    main()
