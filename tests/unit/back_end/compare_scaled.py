#!/usr/bin/env python3
# Scale check, stage by stage

import argparse
import importlib.util
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import chol  # noqa: E402
import detect  # noqa: E402
import numpy  # noqa: E402

STAGES = ["samples", "covariance", "loading", "block exponent", "scaled covariance",
          "factorization", "whitening sums", "z rounding", "energy", "metric", "decision"]


def log(message):
    print("compare_scaled: " + message, flush=True)


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# stages of one RB


def row_sums(factor, vector):
    """Return the eight exact whitening sums of W_int y, before rounding."""
    wdiag, woff_re, woff_im, _ = factor
    sums = []
    for i in range(detect.NUM_BEAMS):
        real_i, imag_i = vector[i]
        real = wdiag[i] * real_i
        imag = wdiag[i] * imag_i
        for k, (row, column) in enumerate(detect.PAIRS):
            if row != i:
                continue
            real_j, imag_j = vector[column]
            real += woff_re[k] * real_j - woff_im[k] * imag_j
            imag += woff_re[k] * imag_j + woff_im[k] * real_j
        sums += [real, imag]
    return sums


def headroom(job, vecs):
    """Return the redundant sign bits common to every 12-bit sample of the RB."""
    return min(11 - (value if value >= 0 else ~value).bit_length()
               for symbol in range(detect.symbol_count(job)) for shift in range(detect.NUM_SHIFTS)
               for beam in vecs[symbol][shift] for value in beam)


def condition(diag, off_re, off_im):
    matrix = numpy.diag(numpy.array(diag, dtype=float)).astype(complex)
    for k, (i, j) in enumerate(detect.PAIRS):
        matrix[i, j] = off_re[k] + 1j * off_im[k]
        matrix[j, i] = off_re[k] - 1j * off_im[k]
    values = numpy.linalg.eigvalsh(matrix)
    return float(values[-1] / values[0]) if values[0] > 0 else math.inf


def trace(job, vecs):
    """Run one RB through the model and keep every stage."""
    stages = {}
    stages["samples"] = vecs
    unused = []
    for symbol in range(detect.symbol_count(job)):
        used = detect.used_shifts(job, symbol)
        unused += [vecs[symbol][shift] for shift in range(detect.NUM_SHIFTS) if not used[shift]]
    stages["covariance"] = detect.covariance(unused) if len(unused) >= detect.NUM_BEAMS else None
    loaded = detect.loaded_covariance(job, vecs)
    stages["loading"] = loaded
    diag, off_re, off_im, nvec, exponent = detect.scaled_covariance(job, vecs)
    stages["block exponent"] = exponent
    stages["scaled covariance"] = (diag, off_re, off_im, nvec)
    factor = chol.factor(diag, off_re, off_im)
    stages["factorization"] = factor

    # whiten every hypothesis vector of every valid UE
    sums = {}
    z = {}
    for ue in detect.valid_ues(job):
        two_bit = job["ue_two_bit"][0][ue]
        for hypothesis in range(detect.hypothesis_count(two_bit)):
            for symbol in range(detect.symbol_count(job)):
                base = detect.base_shift(job["ue_shift"][symbol][ue])
                shift = detect.hypothesis_shift(base, two_bit, hypothesis)
                sums[(ue, hypothesis, symbol)] = row_sums(factor, vecs[symbol][shift])
                z[(ue, hypothesis, symbol)] = detect.whiten(factor, vecs[symbol][shift])
    stages["whitening sums"] = sums
    stages["z rounding"] = z
    stages["energy"] = {(ue, hypothesis): sum(detect.energy(value) for key, value in z.items()
                                              if key[:2] == (ue, hypothesis))
                        for ue, hypothesis, _ in z}
    words = detect.detect_rb(job, vecs)
    stages["metric"] = [word >> 32 for word in words]
    stages["decision"] = [word & 0xFFFFFFFF for word in words]
    stages["words"] = words
    stages["kappa"] = condition(*loaded[:3])
    stages["headroom"] = headroom(job, vecs)
    return stages


def agree(stage, plain, scaled):
    """Return True when the scaled run is exactly the plain run at twice the amplitude."""
    first = plain[stage]
    second = scaled[stage]
    if stage == "samples":
        return all(2 * a == b for s1, s2 in zip(first, second) for v1, v2 in zip(s1, s2)
                   for p, q in zip(v1, v2) for a, b in zip(p, q))
    if stage == "covariance":
        if first is None or second is None:
            return first is None and second is None
        return all(4 * a == b for part1, part2 in zip(first, second) for a, b in zip(part1, part2))
    if stage == "loading":
        return (all(4 * a == b for part1, part2 in zip(first[:3], second[:3]) for a, b in zip(part1, part2))
                and first[3] == second[3])
    if stage == "block exponent":
        return second == first + 2
    if stage in ("scaled covariance", "factorization", "metric", "decision"):
        return first == second
    if stage == "whitening sums":
        return all(2 * a == b for key in first for a, b in zip(first[key], second[key]))
    if stage == "z rounding":
        return all(2 * a == b for key in first for p, q in zip(first[key], second[key]) for a, b in zip(p, q))
    if stage == "energy":
        return all(4 * first[key] == second[key] for key in first)
    raise ValueError(stage)


# figures of one RB


def exact_metric(key_sums, exponent, wexp, nvec):
    """Metric of a hypothesis from the unrounded sums, as if z had no rounding."""
    total = sum(value * value for values in key_sums for value in values)
    shift = detect.METRIC_FRACTION - 2 * wexp - exponent
    return min(detect.round_shift(nvec * total, -shift), detect.METRIC_MAX)


def describe(index, job, vecs, plain, scaled, reference):
    nvec = plain["scaled covariance"][3]
    wexp = plain["factorization"][3]
    exponent = plain["block exponent"]
    peak = max(abs(value) for symbol in vecs for shift in symbol for beam in shift for value in beam)
    gain = 2.0 ** (wexp - detect.Z_SHIFT + exponent / 2) / math.sqrt(nvec)
    log("  RB {}: {} symbol(s), nvec {}, noise floor {} / {}, b {} / {}, wexp {}, "
        "condition number {:.1f}".format(index, detect.symbol_count(job), nvec, job["noise"],
                                        4 * job["noise"], exponent, scaled["block exponent"], wexp,
                                        plain["kappa"]))
    log("    largest |sample| {} / {}, sample headroom {} / {} bits, z LSB = 1/{:.2f} "
        "of a whitened unit in the plain run".format(peak, 2 * peak, plain["headroom"],
                                                      scaled["headroom"], gain))

    # count the z values whose rounding breaks the exact factor of two
    broken = sum(1 for key in plain["z rounding"]
                 for p, q in zip(plain["z rounding"][key], scaled["z rounding"][key])
                 for a, b in zip(p, q) if 2 * a != b)
    total = sum(len(value) * 2 for value in plain["z rounding"].values())
    saturated = sum(1 for run in (plain, scaled) for value in run["z rounding"].values()
                    for pair in value for part in pair if abs(part) == detect.Z_MAX)
    log("    z values not exactly doubled: {} of {}, saturated: {}".format(broken, total, saturated))

    # compare each UE's metric with the exact and the float statistic
    for position, ue in enumerate(detect.valid_ues(job)):
        word1 = plain["words"][position]
        word2 = scaled["words"][position]
        hypothesis1 = (word1 >> 24) & 3
        hypothesis2 = (word2 >> 24) & 3
        keys = [key for key in plain["whitening sums"] if key[:2] == (ue, hypothesis1)]
        exact1 = exact_metric([plain["whitening sums"][key] for key in keys], exponent, wexp, nvec)
        exact2 = exact_metric([scaled["whitening sums"][key] for key in keys],
                              scaled["block exponent"], wexp, nvec)
        energy = plain["energy"][(ue, hypothesis1)]
        spread = math.sqrt(1.0 / 12 + 1.0 / 48) * 2 / math.sqrt(max(energy, 1))
        log("    UE {}: hypothesis {} / {}, dtx {} / {}, metric {} / {} ({:+.2%}), unrounded z {} / {}, "
            "float {:.0f}, DTX limit {}, E {} z LSB^2, rounding spread of the difference {:.2%}".format(
                ue, hypothesis1, hypothesis2, (word1 >> 22) & 1, (word2 >> 22) & 1, word1 >> 32,
                word2 >> 32, ((word2 >> 32) - (word1 >> 32)) / max(word1 >> 32, 1), exact1, exact2,
                16 * reference[ue][hypothesis1], detect.dtx_limit(job), energy, spread))


# proposed sample exponent, for comparison only


def proposed_words(job, vecs, cap):
    """Decision words with y 2^h whitened in place of y, h = min(cap, headroom)."""
    if detect.ends_half(job) or job["missing"] or not detect.valid_ues(job):
        return detect.detect_rb(job, vecs)
    diag, off_re, off_im, nvec, exponent = detect.scaled_covariance(job, vecs)
    factor = chol.factor(diag, off_re, off_im)
    spare = min(cap, headroom(job, vecs))
    words = []
    for ue in detect.valid_ues(job):
        two_bit = job["ue_two_bit"][0][ue]
        best = None
        best_hypothesis = 0
        for hypothesis in range(detect.hypothesis_count(two_bit)):
            total = 0
            for symbol in range(detect.symbol_count(job)):
                base = detect.base_shift(job["ue_shift"][symbol][ue])
                shift = detect.hypothesis_shift(base, two_bit, hypothesis)
                for value in row_sums(factor, vecs[symbol][shift]):
                    part = detect.saturate(detect.round_shift(value << spare, detect.Z_SHIFT), detect.Z_MAX)
                    total += part * part
            if best is None or total > best:
                best = total
                best_hypothesis = hypothesis
        value = detect.metric(best, nvec, exponent + 2 * spare, factor[3])
        dtx = value < detect.dtx_limit(job)
        words.append(detect.decision_word(job, ue, two_bit, best_hypothesis, value, dtx, False))
    return words


def try_proposal(cases, plain_set, scaled_set, cap):
    log("proposed sample exponent, h up to {}:".format(cap))
    differ = 0
    same = 0
    words = 0
    worst = 0.0
    for (job, vecs), (job2, vecs2) in zip(plain_set, scaled_set):
        for word1, word2 in zip(proposed_words(job, vecs, cap), proposed_words(job2, vecs2, cap)):
            if word1 >> 31 & 1:
                continue
            words += 1
            differ += word1 & 0xFFFFFFFF != word2 & 0xFFFFFFFF
            same += word1 == word2
            if word1 >> 32 > 64:
                worst = max(worst, abs((word2 >> 32) - (word1 >> 32)) / (word1 >> 32))
    log("  scale check: {} decision words, {} differ, {} equal bit for bit, metric within {:.2%}".format(
        words, differ, same, worst))

    # draw the float statistic cases as run.py does
    rng = cases.random.Random(21)
    errors = {0: [], cap: []}
    for index in range(400):
        job, vecs = cases.make_rb(rng, index, rng.choice([1, 2]), rng.choice(["mixed", "full"]),
                                  rng.random() < 0.5)
        if not detect.valid_ues(job):
            continue
        reference = detect.reference_statistics(job, vecs)
        for limit in errors:
            for word, ue in zip(proposed_words(job, vecs, limit), detect.valid_ues(job)):
                errors[limit].append(abs((word >> 32) / 16.0 - reference[ue][(word >> 24) & 3]) / max(reference[ue]))
    for limit, values in sorted(errors.items()):
        values.sort()
        log("  float statistic, h up to {}: {} words, median {:.3%}, 99th percentile {:.2%}, largest {:.1%}".format(
            limit, len(values), values[len(values) // 2], values[int(len(values) * 0.99)], values[-1]))


# main


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, help="seed of the scale set, by default the unit test's")
    parser.add_argument("--count", type=int, help="RBs in the scale set, by default the unit test's")
    parser.add_argument("--rb", type=int, nargs="*", default=[], help="further RBs to detail")
    parser.add_argument("--sample-exponent", type=int, metavar="CAP",
                        help="also run the check with a per-RB sample exponent of at most CAP bits")
    arguments = parser.parse_args()

    runner = load("back_end_run", os.path.join(HERE, "run.py"))
    cases = runner.gen_cases
    _, _, count, seed = next(entry for entry in runner.SETS if entry[0] == "scale")
    count = arguments.count or count
    seed = arguments.seed if arguments.seed is not None else seed

    # build both sets as the unit test does
    log("building the scale set, {} RBs, seed {}".format(count, seed))
    plain_set = cases.build_set(cases.random.Random(seed), "scale", count)
    scaled_set = cases.build_set(cases.random.Random(seed), "scaled", count)
    log("cyclic-shift transform: not in this path, the vectors are drawn at the back-end input")

    # trace every RB through both runs
    parted = {stage: [] for stage in STAGES}
    same = 0
    words = 0
    worst = (0.0, None)
    differing = []
    traces = {}
    for index, ((job, vecs), (job2, vecs2)) in enumerate(zip(plain_set, scaled_set)):
        if detect.ends_half(job) or job["missing"] or not detect.valid_ues(job):
            continue
        plain = trace(job, vecs)
        scaled = trace(job2, vecs2)
        traces[index] = (plain, scaled)
        first = next((stage for stage in STAGES if not agree(stage, plain, scaled)), None)
        if first is None:
            same += 1
        else:
            parted[first].append(index)
        for word1, word2 in zip(plain["words"], scaled["words"]):
            words += 1
            if word1 & 0xFFFFFFFF != word2 & 0xFFFFFFFF:
                differing.append(index)
            if word1 >> 32 > 64:
                error = abs((word2 >> 32) - (word1 >> 32)) / (word1 >> 32)
                if error > worst[0]:
                    worst = (error, index)
    log("traced {} RBs with {} decision words".format(len(traces), words))

    # report the first stage where the runs part
    log("first stage where the runs part, RBs:")
    log("  {:18s} {}".format("identical", same))
    for stage in STAGES:
        log("  {:18s} {}".format(stage, len(parted[stage])))
    later = [stage for stage in STAGES if stage not in ("z rounding",) and parted[stage]]
    if later:
        log("runs also part at: " + ", ".join("{} (RB {})".format(stage, parted[stage]) for stage in later))
    kappas = sorted(plain["kappa"] for plain, _ in traces.values())
    log("condition number of R over the set: median {:.1f}, largest {:.1f}".format(
        kappas[len(kappas) // 2], kappas[-1]))

    # detail the differing decisions and the worst metric
    focus = sorted(set(differing + ([worst[1]] if worst[1] is not None else [])
                       + [index for index in arguments.rb if index in traces]))
    log("differing decision words: {} in RB {}; worst metric {:.2%} in RB {}".format(
        len(differing), sorted(set(differing)), worst[0], worst[1]))
    for index in focus:
        job, vecs = plain_set[index]
        plain, scaled = traces[index]
        describe(index, job, vecs, plain, scaled, detect.reference_statistics(job, vecs))

    # list every RB above one percent
    log("RBs with a metric more than 1% apart:")
    for index, (plain, scaled) in sorted(traces.items()):
        for word1, word2 in zip(plain["words"], scaled["words"]):
            if word1 >> 32 > 64 and abs((word2 >> 32) - (word1 >> 32)) > 0.01 * (word1 >> 32):
                log("  RB {:2d}: metric {} / {}, nvec {}, b {}, wexp {}, condition number {:.1f}, "
                    "headroom {} bits".format(index, word1 >> 32, word2 >> 32, plain["scaled covariance"][3],
                                              plain["block exponent"], plain["factorization"][3],
                                              plain["kappa"], plain["headroom"]))
    if arguments.sample_exponent is not None:
        try_proposal(cases, plain_set, scaled_set, arguments.sample_exponent)
    log("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
