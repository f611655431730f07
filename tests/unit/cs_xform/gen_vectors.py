#!/usr/bin/env python3
# Cyclic-shift transform vectors

import argparse
import cmath
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from cs_xform import BASE_PHASE, NUM_BEAMS, NUM_SUBCARRIERS, cs_xform  # noqa: E402

# job_t fields as (lowest bit, width)
JOB_FIELDS = {
    "ue_shift": (0, 48),
    "ue_two_bit": (48, 12),
    "ue_valid": (60, 12),
    "group0": (72, 5),
    "group1": (77, 5),
    "rb": (82, 9),
    "symbol": (91, 4),
    "two_symbols": (95, 1),
    "threshold": (96, 8),
    "noise": (104, 16),
    "slot": (120, 2),
    "half": (122, 1),
    "missing": (123, 1),
    "missed": (124, 1),
    "marker": (125, 1),
}

SAMPLE_MAX = 32767
SAMPLE_MIN = -32768


def clip(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def pack_job(fields):
    word = 0
    for name, (low, width) in JOB_FIELDS.items():
        value = fields.get(name, 0)
        assert 0 <= value < (1 << width), name
        word |= value << low
    return word


def pack_row(beams):
    word = 0
    for beam, (i, q) in enumerate(beams):
        word |= (i & 0xFFFF) << (32 * beam)
        word |= (q & 0xFFFF) << (32 * beam + 16)
    return word


def pack_vector(beams):
    word = 0
    for beam, (i, q) in enumerate(beams):
        word |= (i & 0xFFF) << (24 * beam)
        word |= (q & 0xFFF) << (24 * beam + 12)
    return word


def random_fields(rng):
    return {name: rng.getrandbits(width) for name, (_, width) in JOB_FIELDS.items()}


def tone(group, shift, amplitude, angle):
    """One beam that carries the base sequence of group on one cyclic shift."""
    samples = []
    for n in range(NUM_SUBCARRIERS):
        phase = BASE_PHASE[group % 30][n] * math.pi / 4 + 2 * math.pi * n * shift / 12 + angle
        value = amplitude * cmath.exp(1j * phase)
        samples.append((clip(round(value.real)), clip(round(value.imag))))
    return samples


def tone_rows(rng, group, shift, saturate=False):
    beams = []
    for beam in range(NUM_BEAMS):
        amplitude = [32767, 16000, 1200, 90][beam]
        beams.append(tone(group, shift, amplitude, rng.uniform(0, 2 * math.pi)))
    rows = [[beams[beam][n] for beam in range(NUM_BEAMS)] for n in range(NUM_SUBCARRIERS)]
    if saturate:
        rows = [[(SAMPLE_MAX if i >= 0 else SAMPLE_MIN, SAMPLE_MAX if q >= 0 else SAMPLE_MIN)
                 for i, q in row] for row in rows]
    return rows


def random_rows(rng, amplitude):
    return [[(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
             for _ in range(NUM_BEAMS)] for _ in range(NUM_SUBCARRIERS)]


def constant_rows(i, q):
    return [[(i, q)] * NUM_BEAMS for _ in range(NUM_SUBCARRIERS)]


def make_job(rng, symbols, groups):
    """Return (fields, list of 12-row symbols, groups) for a job with rows."""
    fields = random_fields(rng)
    fields["marker"] = 0
    fields["missed"] = 0
    fields["missing"] = 0
    fields["two_symbols"] = 1 if len(symbols) == 2 else 0
    fields["group0"] = groups[0]
    fields["group1"] = groups[1] if len(groups) > 1 else rng.getrandbits(5)
    return fields, symbols


def make_empty_job(rng, kind):
    fields = random_fields(rng)
    fields["marker"] = 0
    fields["missed"] = 0
    fields["missing"] = 0
    fields[kind] = 1
    if rng.random() < 0.3:
        fields[rng.choice(["marker", "missed", "missing"])] = 1
    return fields, []


def build_jobs(rng):
    jobs = []

    # each shift as a tone, over every group
    for shift in range(NUM_SUBCARRIERS):
        for step in range(3):
            group = (shift * 7 + step * 11) % 30
            jobs.append(make_job(rng, [tone_rows(rng, group, shift)], [group]))

    # hopping between the symbols of one RB
    for _ in range(24):
        groups = [rng.randrange(30), rng.randrange(30)]
        shifts = [rng.randrange(12), rng.randrange(12)]
        symbols = [tone_rows(rng, groups[k], shifts[k]) for k in range(2)]
        jobs.append(make_job(rng, symbols, groups))

    # random rows, with the undefined groups 30 and 31 included
    for _ in range(60):
        two = rng.random() < 0.5
        groups = [rng.randrange(32), rng.randrange(32)]
        amplitude = rng.choice([100, 2000, 20000, 32767])
        symbols = [random_rows(rng, amplitude) for _ in range(2 if two else 1)]
        jobs.append(make_job(rng, symbols, groups))

    # saturating inputs
    for shift in (0, 3, 7, 11):
        group = rng.randrange(30)
        jobs.append(make_job(rng, [tone_rows(rng, group, shift, saturate=True)], [group]))
    for i, q in ((SAMPLE_MIN, SAMPLE_MIN), (SAMPLE_MAX, SAMPLE_MAX), (SAMPLE_MIN, SAMPLE_MAX), (SAMPLE_MAX, SAMPLE_MIN)):
        group = rng.randrange(30)
        jobs.append(make_job(rng, [constant_rows(i, q), constant_rows(q, i)], [group, (group + 1) % 30]))

    # jobs without rows, some back to back
    empty = []
    for kind in ("marker", "missed", "missing"):
        for _ in range(5):
            empty.append(make_empty_job(rng, kind))

    rng.shuffle(jobs)
    for job in empty:
        jobs.insert(rng.randrange(len(jobs) + 1), job)
    jobs.append(make_empty_job(rng, "marker"))
    return jobs


def expected_beats(fields, symbols):
    if not symbols:
        return [(1, 1, 0, 0, 0)]
    beats = []
    groups = [fields["group0"], fields["group1"]]
    for symbol, rows in enumerate(symbols):
        shifts = cs_xform(rows, groups[symbol])
        for shift in range(NUM_SUBCARRIERS):
            first = int(symbol == 0 and shift == 0)
            last = int(symbol == len(symbols) - 1 and shift == NUM_SUBCARRIERS - 1)
            beats.append((first, last, symbol, shift, pack_vector(shifts[shift])))
    return beats


def main():
    parser = argparse.ArgumentParser(description="write the cs_xform unit test vectors")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip bit 0 of this expected vector, to check that the testbench fails")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    jobs = build_jobs(rng)
    os.makedirs(args.out, exist_ok=True)

    header = ("# Generated by tests/unit/cs_xform/gen_vectors.py with seed %d from the model "
              "in model/cs_xform.py. Do not edit.\n" % args.seed)
    vector_count = 0
    row_count = 0
    with open(os.path.join(args.out, "jobs.txt"), "w") as job_file, \
            open(os.path.join(args.out, "expect.txt"), "w") as expect_file:
        job_file.write(header)
        job_file.write("# J job two_symbols group0 group1 rows, then R row for each row\n")
        expect_file.write(header)
        expect_file.write("# V first last symbol shift data job\n")
        for fields, symbols in jobs:
            job_word = pack_job(fields)
            rows = [row for rows in symbols for row in rows]
            job_file.write("J %032x %d %d %d %d\n" % (job_word, fields["two_symbols"],
                                                      fields["group0"], fields["group1"], len(rows)))
            for row in rows:
                job_file.write("R %032x\n" % pack_row(row))
            row_count += len(rows)
            for first, last, symbol, shift, data in expected_beats(fields, symbols):
                if vector_count == args.corrupt:
                    data ^= 1
                expect_file.write("V %d %d %d %d %024x %032x\n" % (first, last, symbol, shift, data, job_word))
                vector_count += 1

    print("gen_vectors: %d jobs, %d rows, %d vectors in %s" % (len(jobs), row_count, vector_count, args.out))


if __name__ == "__main__":
    main()
