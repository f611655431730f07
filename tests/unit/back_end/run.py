#!/usr/bin/env python3
# Back-end unit test runner

import argparse
import importlib.util
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))

# load this folder's generator by path, since model/ has a module of the same name
_spec = importlib.util.spec_from_file_location("back_end_cases", os.path.join(HERE, "gen_cases.py"))
gen_cases = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(gen_cases)

RTL = ["rtl/pucch_pkg.sv", "tb/cells/ICGx2_ASAP7_75t_L.sv", "rtl/clk_gate.sv",
       "rtl/cov_acc.sv", "rtl/mac_array.sv", "rtl/whiten.sv", "rtl/glrt.sv"]
STAND_IN = "tests/unit/back_end/chol_stub.sv"
BENCH = "tests/unit/back_end/tb_back_end.sv"
SUMMARY = re.compile(r"^tb_back_end: (\d+) passed, (\d+) failed$", re.M)
FIGURE = re.compile(r"^FIGURE (\w+) (\d+)$", re.M)

# case sets: name, generator set, job count, seed
SETS = [
    ("mix", "mix", 300, 11),
    ("sustained", "sustained", 42, 12),
    ("one_symbol", "one_symbol", 85, 13),
    ("slot", "slot", 42, 15),
    ("scale", "scale", 80, 14),
    ("scaled", "scaled", 80, 14),
    ("alternate", "alternate", 40, 16),
    ("quiet", "quiet", 30, 17),
    ("rounding", "rounding", 48, 18),
    ("sparse", "sparse", 85, 19),
    ("sparse_mixed", "sparse_mixed", 85, 20),
    ("empty_rows", "empty_rows", 90, 21),
    ("four_unused", "four_unused", 120, 22),
    ("late_unused", "late_unused", 40, 23),
]

# runs: case set, vector gap percent, result ready percent, and the
# simulator's seed where the gaps must fall as that seed draws them
RUNS = [
    ("mix", 0, 100),
    ("mix", 30, 40),
    ("sustained", 0, 100),
    ("one_symbol", 0, 100),
    ("slot", 0, 100),
    ("scale", 10, 90),
    ("scaled", 10, 90),
    ("alternate", 0, 100),
    ("quiet", 0, 100),
    ("quiet", 30, 40),
    ("rounding", 0, 100),
    ("sparse", 0, 100),
    ("sparse_mixed", 0, 100),
    ("empty_rows", 0, 100),
    ("empty_rows", 30, 40),
    ("four_unused", 0, 100),
    ("four_unused", 20, 100),
    ("late_unused", 0, 100),
    ("late_unused", 10, 100),
    ("late_unused", 30, 100),
    ("late_unused", 60, 100),
    ("late_unused", 80, 100, 1),
    ("late_unused", 90, 100, 2),
    ("empty_rows", 50, 100, 2),
    ("empty_rows", 80, 100, 1),
]


def log(message):
    print("unit back_end: " + message, flush=True)


def run(command, timeout, log_path):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except (subprocess.TimeoutExpired, OSError) as error:
        output = "{}\n".format(error)
        code = -1
    else:
        output = result.stdout
        code = result.returncode
    with open(log_path, "w") as handle:
        handle.write(output)
    return code, output


def build(lanes, build_dir, real_chol):
    bench_dir = os.path.join(build_dir, "verilator_{}".format(lanes))
    shutil.rmtree(bench_dir, ignore_errors=True)
    os.makedirs(bench_dir)
    sources = RTL + ["rtl/chol.sv" if real_chol else STAND_IN, BENCH]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "3",
               "-Wno-fatal", "-Wno-WIDTH", "-Wno-UNUSED", "--top-module", "tb_back_end",
               "-GLANES={}".format(lanes), "-Mdir", bench_dir] + sources
    code, output = run(command, 900, os.path.join(bench_dir, "build.log"))
    if code != 0:
        print(output[-3000:])
        return None
    return os.path.join(bench_dir, "Vtb_back_end")


def counts(directory):
    with open(os.path.join(directory, "counts")) as handle:
        return dict(field.split("=") for field in handle.read().split())


def simulate(binary, directory, gap, ready, log_path, extra=()):
    values = counts(directory)
    arguments = ["+dir=" + directory, "+jobs=" + values["jobs"], "+words=" + values["words"],
                 "+chols=" + values["chols"], "+gap={}".format(gap), "+ready={}".format(ready)]
    code, output = run([binary] + arguments + list(extra), 600, log_path)
    match = SUMMARY.search(output)
    figures = {name: int(value) for name, value in FIGURE.findall(output)}
    clean = "FAIL" not in output
    good = code == 0 and match is not None and clean and int(match.group(2)) == 0 and int(match.group(1)) > 0
    return good, match.group(0) if match else "no summary", figures


def read_words(directory):
    with open(os.path.join(directory, "words.hex")) as handle:
        return [int(line, 16) & ((1 << 64) - 1) for line in handle if line.strip()]


def scale_check(cases):
    """Decisions of the scale set and of the same RBs at twice the amplitude."""
    plain = read_words(os.path.join(cases, "scale"))
    scaled = read_words(os.path.join(cases, "scaled"))
    if len(plain) != len(scaled):
        return False, "{} words against {}".format(len(plain), len(scaled))
    decision_mask = 0xFFFFFFFF
    differences = 0
    worst = 0.0
    for first, second in zip(plain, scaled):
        if first >> 31 & 1:
            continue
        if (first & decision_mask) != (second & decision_mask):
            differences += 1
        first_metric = first >> 32
        second_metric = second >> 32
        if first_metric > 64:
            worst = max(worst, abs(second_metric - first_metric) / first_metric)
    text = "{} decision words, {} differ, metric within {:.2%}".format(
        sum(1 for word in plain if not word >> 31 & 1), differences, worst)
    return differences == 0 and worst < 0.02, text


def reference_check(factor, seed=21, count=400):
    """Metric of the chosen hypothesis against T in floating point."""
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import detect
    rng = gen_cases.random.Random(seed)
    errors = []
    for index in range(count):
        job, vecs = gen_cases.make_rb(rng, index, rng.choice([1, 2]), rng.choice(["mixed", "full"]),
                                      rng.random() < 0.5)
        if not detect.valid_ues(job):
            continue
        reference = detect.reference_statistics(job, vecs)
        for word, ue in zip(detect.detect_rb(job, vecs, factor=factor), detect.valid_ues(job)):
            hypothesis = (word >> 24) & 3
            metric = (word >> 32) / 16.0
            errors.append(abs(metric - reference[ue][hypothesis]) / max(reference[ue]))
    errors.sort()
    median = errors[len(errors) // 2]
    high = errors[int(len(errors) * 0.99)]
    text = "{} words, error median {:.3%}, 99th percentile {:.2%}, largest {:.1%}".format(
        len(errors), median, high, errors[-1])
    return median < 0.005 and high < 0.05, text


def corrupt(source, target):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    path = os.path.join(target, "words.hex")
    with open(path) as handle:
        lines = handle.read().split()
    index = next(position for position, line in enumerate(lines) if not int(line, 16) >> 31 & 1)
    lines[index] = format(int(lines[index], 16) ^ (1 << 32), "017x")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=list(range(4, 13)))
    parser.add_argument("--factor", help="file with factor(), in place of model/chol.py")
    parser.add_argument("--real-chol", action="store_true", help="simulate rtl/chol.sv")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "back_end", "unit"))
    arguments = parser.parse_args()

    passed = 0
    failed = 0

    def record(good, text):
        nonlocal passed, failed
        if good:
            passed += 1
        else:
            failed += 1
        log(("PASS " if good else "FAIL ") + text)

    if shutil.which("verilator") is None:
        record(False, "verilator is not installed")
        print("{} passed, {} failed".format(passed, failed))
        return 1

    # cases from the model
    cases = os.path.join(arguments.build, "cases")
    try:
        factor = gen_cases.load_factor(arguments.factor)
    except SystemExit as error:
        record(False, str(error))
        print("{} passed, {} failed".format(passed, failed))
        return 1
    for name, kind, count, seed in SETS:
        rng = gen_cases.random.Random(seed)
        jobs = gen_cases.build_set(rng, kind, count)
        words, calls = gen_cases.expected(jobs, factor)
        gen_cases.write_set(os.path.join(cases, name), jobs, words, calls)
        log("case set {}: {} jobs, {} words, {} factorizations".format(name, len(jobs), len(words), len(calls)))

    good, text = scale_check(cases)
    record(good, "model, samples x2 and noise floor x4: " + text)
    good, text = reference_check(factor)
    record(good, "model against the float statistic: " + text)

    figures = {}
    for lanes in arguments.lanes:
        log("building the testbench at {} lanes".format(lanes))
        binary = build(lanes, arguments.build, arguments.real_chol)
        if binary is None:
            record(False, "build at {} lanes".format(lanes))
            continue
        for name, gap, ready, *seed in RUNS:
            extra = ["+verilator+seed+{}".format(seed[0])] if seed else []
            label = "{}_{}_{}_{}".format(name, lanes, gap, ready) + ("_seed{}".format(seed[0]) if seed else "")
            log_path = os.path.join(arguments.build, label + ".log")
            good, text, found = simulate(binary, os.path.join(cases, name), gap, ready, log_path, extra)
            record(good, "{} lanes, {} set, gaps {}%, ready {}%{}: {}".format(
                lanes, name, gap, ready, ", seed {}".format(seed[0]) if seed else "", text))
            if name in ("sustained", "one_symbol", "slot", "alternate", "sparse", "sparse_mixed") and gap == 0:
                figures[(lanes, name)] = found

        # a wrong expectation must be caught
        if lanes == arguments.lanes[0]:
            bad = os.path.join(arguments.build, "cases_bad")
            corrupt(os.path.join(cases, "mix"), bad)
            log_path = os.path.join(arguments.build, "bad_{}.log".format(lanes))
            good, text, _ = simulate(binary, bad, 0, 100, log_path)
            record(not good, "{} lanes, one metric bit flipped in the expectation is reported: {}".format(
                lanes, text))

    for (lanes, name), found in sorted(figures.items()):
        log("{} lanes, {} set: {} cycles per RB, first RB {} cycles, {} cycles from the first vector "
            "to the last word".format(lanes, name, found.get("rb_interval_cycles", "?"),
                                      found.get("first_rb_cycles", "?"),
                                      found.get("first_vector_to_last_word_cycles", "?")))

    print("{} passed, {} failed".format(passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
