#!/usr/bin/env bash
# Scan shift simulation in Poppy

set -uo pipefail

# Usage: tools/scan_shift.sh FILE_LIST INCLUDE_DIR LOG
file_list=$1
include_dir=$2
log=$3
seconds=${SCAN_SHIFT_SECONDS:-900}

command -v poppy > /dev/null || { echo "scan shift: poppy is not installed"; exit 1; }

# Run the netlist four-state from X with the timing of the cell models
# off, and show the testbench's progress and any error as they come.
timeout "$seconds" poppy sim -f "$file_list" -I "$include_dir" --top scan_shift_tb \
  --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2 --seed 1 \
  --cache "$include_dir/cache" 2>&1 | tee "$log" \
  | awk '/^scan shift:/ { print; fflush(); next } tolower($0) ~ /error/ && shown++ < 20 { print; fflush() }'
status=${PIPESTATUS[0]}
if [ "$status" -eq 124 ]; then
  echo "scan shift: the simulator timed out after $seconds s" | tee -a "$log"
fi
exit "$status"
