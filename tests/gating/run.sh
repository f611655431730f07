#!/usr/bin/env bash
# Clock gating test on the testbench's traffic

set -euo pipefail
cd "$(dirname "$0")/../.."

rtl_dir=rtl
root=.
build=build/gating/verilator
jobs=3
period_ns=0.889
names=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl-dir) rtl_dir=${2%/}; shift 2 ;;
    --root) root=${2%/}; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -h|--help) echo "usage: $0 [--rtl-dir DIR] [--root DIR] [--build DIR] [--jobs N] [RUN...]"; exit 0 ;;
    -*) echo "usage: $0 [--rtl-dir DIR] [--root DIR] [--build DIR] [--jobs N] [RUN...]"; exit 1 ;;
    *) names+=("$1"); shift ;;
  esac
done

runs=(
  "+test=grp_idle"
  "+test=grp_partial"
  "+test=grp_workload"
  "+test=grp_one_symbol"
  "+test=grp_core_reset"
  "+test=grp_cfg_reset"
  "+test=grp_backpressure"
  "+test=grp_hopping"
  "+test=grp_all_shifts"
  "+test=grp_errors"
  "+test=grp_ports"
  "+test=grp_random +seed=7"
)

# Pick runs by name, for example: tests/gating/run.sh grp_idle grp_partial
if [ ${#names[@]} -gt 0 ]; then
  selected=()
  for name in "${names[@]}"; do
    for run in "${runs[@]}"; do
      if [ "${run%% *}" = "+test=$name" ]; then
        selected+=("$run")
      fi
    done
  done
  if [ ${#selected[@]} -ne ${#names[@]} ]; then
    echo "gating: unknown run among: ${names[*]}"
    exit 1
  fi
  runs=("${selected[@]}")
fi

# Collect the design's sources from the RTL folder, package first
files=()
for file in $(python3 scripts/design_files.py design.json); do
  path=$rtl_dir/${file#rtl/}
  if [ ! -f "$path" ]; then
    echo "gating: FAIL, $path is missing"
    exit 1
  fi
  files+=("$path")
done
files+=(tb/cells/*.sv tb/macros/*.sv tb/pucch_det_tb.sv tests/gating/gating_tb.sv)
echo "gating: RTL from $rtl_dir/"

# The bench reads its cases from tests/cases under the folder it runs in.
# The cases of release 2.1 sit beside the locked ones in the project root,
# not in this copy, so --root names that folder.
for run in "${runs[@]}"; do
  test=${run%% *}
  cases=$root/tests/cases/${test#+test=}
  if [ ! -d "$cases" ]; then
    echo "gating: FAIL, $cases is missing"
    exit 1
  fi
done
echo "gating: cases from $root/tests/cases/"

# Build the bench with the checks around it
mkdir -p "$build"
build=$(cd "$build" && pwd)
echo "gating: building in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module gating_tb -Mdir "$build/obj" -j "$jobs" -CFLAGS -O1 \
    -o gating_tb "${files[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "gating: FAIL, the build failed, see $build/build.log"
  exit 1
fi

# Run each case and judge its log. Every register powers up at all ones, as
# in sign-off's runs, so that the resets have something to clear.
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  (cd "$root" && timeout 120 "$build/obj/gating_tb" +verilator+seed+1 +verilator+rand+reset+1 $run "+period_ns=$period_ns") \
    > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^\s*$' "$log" | tail -n 1)
  summary=$(grep '^gating: [0-9]* checks' "$log" | cut -d' ' -f2- || true)
  edges=$(grep '^gating: SRAM clock edges' "$log" | cut -d' ' -f2- || true)
  if [ $status -eq 0 ] && [ "$last" = "GATING PASS" ] && grep -q '^BENCH PASS' "$log" \
      && [ -n "$edges" ] && ! grep -q 'GATING FAIL\|BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-18s pass  %5.1f s  %s\n' "$name" "$seconds" "$summary"
    printf '%-18s %s\n' "" "$edges"
  else
    failed=$((failed + 1))
    printf '%-18s FAIL  %5.1f s  exit %d, see %s\n' "$name" "$seconds" "$status" "$log"
    grep -m 4 'GATING FAIL\|BENCH FAIL\|%Error' "$log" || tail -n 5 "$log"
  fi
done

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
  echo "gating: PASS"
else
  echo "gating: FAIL"
  exit 1
fi
