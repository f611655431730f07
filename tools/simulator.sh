#!/usr/bin/env bash
# Testbench runs in Poppy

set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench/poppy
period_ns=0.889

# Take the runs of the design description, one per line
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ ${#runs[@]} -gt 0 ] || { echo "no runs in design.json"; exit 1; }

# Pick runs by name without the prefix, for example: tools/simulator.sh workload errors
prefix=$(echo "${runs[0]}" | sed -E 's/^\+test=([a-z]+_)?.*/\1/')
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      if [ "${run%% *}" = "+test=${prefix}$name" ]; then
        selected+=("$run")
      fi
    done
  done
  runs=("${selected[@]}")
fi

command -v poppy > /dev/null || { echo "poppy not found"; exit 1; }

# Write the source list, package first
mkdir -p "$build"
list="$build/files.f"
echo rtl/pucch_pkg.sv > "$list"
for file in rtl/*.sv; do
  if [ "$file" != rtl/pucch_pkg.sv ]; then
    echo "$file" >> "$list"
  fi
done
ls tb/cells/*.sv tb/macros/*.sv >> "$list"
echo tb/pucch_det_tb.sv >> "$list"

# Compile and run each case, four-state
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  timeout 600 poppy sim -f "$list" --top pucch_det_tb --timescale 1ns/1ps --threads 3 \
    --cache "$build/cache" --seed 1 $run "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # judge the bench's last line, not the simulator's closing notes
  last=$(grep -v '^- \|^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-22s pass  %6.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-22s FAIL  %6.1f s  exit %d, see %s\n' "$name" "$seconds" "$status" "$log"
    grep -m 5 "BENCH FAIL\|ERROR\|Error" "$log" || tail -n 5 "$log"
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
