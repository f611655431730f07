#!/usr/bin/env python3
# Factorization unit test runner

import argparse
import math
import os
import re
import shutil
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

import chol  # noqa: E402
import gen_cases  # noqa: E402

SOURCES = ["tb/cells/ICGx2_ASAP7_75t_L.sv", "rtl/clk_gate.sv", "rtl/chol.sv",
           "tests/unit/chol/tb_chol.sv"]
SUMMARY = re.compile(r"^tb_chol: (\d+) passed, (\d+) failed$", re.M)
INTERVAL = re.compile(r"^tb_chol: back-to-back interval (\d+) to (\d+) cycles", re.M)
LATENCY = re.compile(r"^tb_chol: first latency (\d+) cycles", re.M)

# Relative error against the float inverse factor, as a fraction of the
# largest entry: ERROR_FLOOR + ERROR_SLOPE * condition number.
ERROR_FLOOR = 2.0 ** -11
ERROR_SLOPE = 2.0 ** -15


def log(message):
    print("unit chol: " + message, flush=True)


def run(command, timeout, log_path):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        output = "timeout after {} s\n".format(timeout)
        code = -1
    except OSError as error:
        output = "cannot run {}: {}\n".format(command[0], error)
        code = -1
    else:
        output = result.stdout
        code = result.returncode
    with open(log_path, "w") as handle:
        handle.write(output)
    return code, output


def check_table():
    """The seed table must follow its formula."""
    for index, (b_value, c_value) in enumerate(chol.TABLE):
        if index < 32:
            low = 0.25 + index / 128
            high = low + 1 / 128
        else:
            low = 0.5 + (index - 32) / 64
            high = low + 1 / 64
        seed = 2 / (math.sqrt(low) + math.sqrt(high))
        if b_value != round((1.5 * seed - seed ** 3 / 4) * 2 ** 21) or c_value != round(seed ** 3 / 8 * 2 ** 19):
            log("seed entry {} does not follow its formula".format(index))
            return False
    log("seed table follows its formula in all 64 entries")
    return True


def check_float(cases):
    """Compare W_int * 2^-wexp with the inverse of numpy's Cholesky factor."""
    worst = 0.0
    worst_error = 0.0
    checked = 0
    for kind, diag, off_re, off_im in cases:
        if kind not in ("random", "diagonal", "table", "identity", "top"):
            continue
        cov = np.diag(np.array(diag, dtype=float)).astype(complex)
        for k, (i, j) in enumerate(gen_cases.OFF):
            cov[i, j] = off_re[k] + 1j * off_im[k]
            cov[j, i] = off_re[k] - 1j * off_im[k]
        if min(diag) < chol.P_MIN or np.linalg.eigvalsh(cov).min() <= 0:
            continue
        reference = np.linalg.inv(np.linalg.cholesky(cov))
        wdiag, woff_re, woff_im, wexp = chol.factor(diag, off_re, off_im)
        result = np.diag(np.array(wdiag, dtype=float)).astype(complex)
        for k, (i, j) in enumerate(gen_cases.OFF):
            result[i, j] = woff_re[k] + 1j * woff_im[k]
        result *= 2.0 ** -wexp
        error = np.abs(result - reference).max() / np.abs(reference).max()
        bound = ERROR_FLOOR + ERROR_SLOPE * np.linalg.cond(cov)
        worst = max(worst, error / bound)
        worst_error = max(worst_error, error)
        checked += 1
    log("float check: {} matrices, largest error 2^{:.2f} of the largest entry, "
        "largest error over bound {:.3f}".format(checked, math.log2(worst_error), worst))
    return checked > 0 and worst <= 1.0


def simulate(binary, cases_dir, log_path):
    code, output = run([binary, "+cases=" + cases_dir], 600, log_path)
    found = SUMMARY.search(output)
    if found is None:
        log("no summary from the testbench (exit {}), see {}".format(code, log_path))
        return None, output
    return (int(found.group(1)), int(found.group(2))), output


def main():
    parser = argparse.ArgumentParser(description="run the factorization unit test")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "chol"))
    parser.add_argument("--seed", type=int, default=gen_cases.SEED)
    args = parser.parse_args()
    passed = 0
    failed = 0

    def count(ok, what):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            log("FAILED: " + what)

    # cases from the model
    cases_dir = os.path.join(args.build, "cases")
    log("writing cases to " + cases_dir)
    cases = gen_cases.write_cases(cases_dir, np.random.default_rng(args.seed), 200)
    log("{} cases written".format(len(cases)))
    count(check_table(), "seed table")
    count(check_float(cases), "float reference")

    # build
    sim_dir = os.path.join(args.build, "verilator")
    shutil.rmtree(sim_dir, ignore_errors=True)
    os.makedirs(sim_dir)
    log("building the testbench")
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal",
               "--top-module", "tb_chol", "-Mdir", sim_dir] + SOURCES
    code, output = run(command, 900, os.path.join(sim_dir, "build.log"))
    binary = os.path.join(sim_dir, "Vtb_chol")
    if code != 0 or not os.path.exists(binary):
        print(output[-3000:])
        count(False, "build")
        print("{} passed, {} failed".format(passed, failed))
        return 1

    # RTL against the model
    log("simulating {} cases".format(len(cases)))
    summary, output = simulate(binary, cases_dir, os.path.join(sim_dir, "run.log"))
    for line in output.splitlines():
        if line.startswith("tb_chol:"):
            print("  " + line)
    count(summary is not None and summary == (len(cases), 0), "RTL against the model")
    interval = INTERVAL.search(output)
    count(interval is not None and int(interval.group(2)) == 40, "interval of 40 cycles")
    latency = LATENCY.search(output)
    if latency:
        log("first latency {} cycles".format(latency.group(1)))

    # The testbench must notice one wrong expectation.
    bad_dir = os.path.join(args.build, "cases_bad")
    shutil.rmtree(bad_dir, ignore_errors=True)
    shutil.copytree(cases_dir, bad_dir)
    path = os.path.join(bad_dir, "chol_expected.hex")
    with open(path) as handle:
        lines = handle.read().splitlines()
    fields = lines[7].split()
    fields[2] = format(int(fields[2], 16) ^ 1, "05x")
    lines[7] = " ".join(fields)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log("simulating with one wrong expectation")
    summary, _ = simulate(binary, bad_dir, os.path.join(sim_dir, "run_bad.log"))
    count(summary is not None and summary == (len(cases) - 1, 1), "wrong expectation caught")
    if summary is not None:
        log("wrong expectation gave {} passed, {} failed".format(*summary))

    print("{} passed, {} failed".format(passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
