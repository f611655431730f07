#!/usr/bin/env python3
# Front-end unit test runner

import argparse
import filecmp
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
CASES = os.path.join(HERE, "cases")
CASE_FILES = ["sdft_vectors.hex", "front_end_stimulus.hex", "front_end_expected.hex"]

RTL = ["rtl/pucch_pkg.sv", "tb/cells/ICGx2_ASAP7_75t_L.sv", "rtl/clk_gate.sv",
       "rtl/smp_port.sv", "rtl/sdft.sv", "rtl/beam_sel.sv"]
BENCHES = {
    "tb_sdft": "tests/unit/sdft/tb_sdft.sv",
    "tb_front_end": "tests/unit/sdft/tb_front_end.sv",
}
SUMMARY = re.compile(r"^(tb_\w+): (\d+) passed, (\d+) failed$", re.M)


def log(message):
    print("unit sdft: " + message, flush=True)


def run(command, timeout, log_path):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        output = "timeout after {} s\n".format(timeout)
        code = -1
    else:
        output = result.stdout
        code = result.returncode
    with open(log_path, "w") as handle:
        handle.write(output)
    return code, output


def build(simulator, bench, build_dir):
    bench_dir = os.path.join(build_dir, simulator, bench)
    shutil.rmtree(bench_dir, ignore_errors=True)
    os.makedirs(bench_dir)
    sources = RTL + [BENCHES[bench]]
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2",
                   "--top-module", bench, "-Mdir", bench_dir] + sources
        binary = [os.path.join(bench_dir, "V" + bench)]
    else:
        image = os.path.join(bench_dir, bench + ".vvp")
        command = ["iverilog", "-g2012", "-s", bench, "-o", image] + sources
        binary = ["vvp", "-n", image]
    code, output = run(command, 900, os.path.join(bench_dir, "build.log"))
    if code != 0:
        print(output[-3000:])
        return None
    return binary


def simulate(binary, arguments, log_path):
    code, output = run(binary + arguments, 300, log_path)
    match = SUMMARY.search(output)
    passed = int(match.group(2)) if match else 0
    failed = int(match.group(3)) if match else -1
    return code == 0 and match is not None and failed == 0 and passed > 0, passed, failed


def corrupt_dft(source, target):
    # Flip the LSB of beam 1 for the impulse of 1003 on port 2.
    with open(source) as handle:
        lines = handle.read().splitlines()
    data = [i for i, line in enumerate(lines) if not line.startswith("//")]
    fields = lines[data[2]].split()
    fields[5] = format(int(fields[5], 16) ^ 1, "064x")
    lines[data[2]] = " ".join(fields)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def corrupt_stream(source, target):
    # Change the RE index of the fifth expected word.
    with open(source) as handle:
        lines = handle.read().splitlines()
    words = [i for i, line in enumerate(lines)
             if not line.startswith("//") and line.split()[1] == "0"]
    fields = lines[words[4]].split()
    fields[3] = format(int(fields[3], 16) ^ 1, "06x")
    lines[words[4]] = " ".join(fields)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="run the front-end unit tests")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "front_end", "unit"))
    parser.add_argument("--simulator", choices=["verilator", "icarus"], action="append")
    args = parser.parse_args()
    simulators = args.simulator or ["verilator"]
    os.makedirs(args.build, exist_ok=True)

    passed = 0
    failed = 0

    def record(ok, what):
        nonlocal passed, failed
        if ok:
            passed += 1
            log("PASS " + what)
        else:
            failed += 1
            log("FAIL " + what)

    # check the committed cases against the generator
    log("regenerating cases")
    fresh = os.path.join(args.build, "cases")
    code, output = run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", fresh],
                       300, os.path.join(args.build, "gen_cases.log"))
    print(output, end="")
    same = code == 0 and all(
        os.path.exists(os.path.join(CASES, name))
        and filecmp.cmp(os.path.join(fresh, name), os.path.join(CASES, name), shallow=False)
        for name in CASE_FILES)
    record(same, "committed cases match gen_cases.py")

    corrupt_dft(os.path.join(CASES, "sdft_vectors.hex"),
                os.path.join(args.build, "bad_sdft_vectors.hex"))
    corrupt_stream(os.path.join(CASES, "front_end_expected.hex"),
                   os.path.join(args.build, "bad_front_end_expected.hex"))

    for simulator in simulators:
        tool = "verilator" if simulator == "verilator" else "iverilog"
        if shutil.which(tool) is None:
            record(False, "{} not found".format(tool))
            continue
        for bench in BENCHES:
            log("building {} with {}".format(bench, simulator))
            binary = build(simulator, bench, args.build)
            if binary is None:
                record(False, "{} build with {}".format(bench, simulator))
                continue
            bench_dir = os.path.join(args.build, simulator, bench)
            if bench == "tb_sdft":
                good = ["+cases=" + os.path.join(CASES, "sdft_vectors.hex")]
                bad = ["+cases=" + os.path.join(args.build, "bad_sdft_vectors.hex")]
            else:
                stimulus = "+stimulus=" + os.path.join(CASES, "front_end_stimulus.hex")
                good = [stimulus, "+expected=" + os.path.join(CASES, "front_end_expected.hex")]
                bad = [stimulus,
                       "+expected=" + os.path.join(args.build, "bad_front_end_expected.hex")]

            log("running {} with {}".format(bench, simulator))
            ok, checks, errors = simulate(binary, good, os.path.join(bench_dir, "run.log"))
            record(ok, "{} with {}: {} passed, {} failed".format(bench, simulator, checks,
                                                                errors))

            # The bench must reject one wrong expected value.
            log("running {} with {} on a wrong expected value".format(bench, simulator))
            ok, checks, errors = simulate(binary, bad, os.path.join(bench_dir, "bad.log"))
            record(not ok and errors > 0,
                   "{} with {} rejects a wrong expected value ({} failed)".format(
                       bench, simulator, errors))

    print("{} passed, {} failed".format(passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
