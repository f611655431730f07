#!/usr/bin/env bash
# Four-state reset simulation in Poppy

set -uo pipefail

# Usage: tools/four_state.sh FILE_LIST WORK_DIR LOG
file_list=$1
work=$2
log=$3
seconds=${FOUR_STATE_SECONDS:-600}

command -v poppy > /dev/null || { echo "four state: poppy is not installed"; exit 1; }

# Poppy starts every variable and every cell's state at x. The cell
# models' timing is off, which leaves the RTL untouched.
timeout "$seconds" poppy sim -f "$file_list" --top four_state_tb \
  --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2 --seed 1 \
  --cache "$work/cache" 2>&1 | tee "$log" \
  | awk '/^four state:/ { print; fflush(); next } tolower($0) ~ /error/ && shown++ < 20 { print; fflush() }'
status=${PIPESTATUS[0]}
if [ "$status" -eq 124 ]; then
  echo "four state: the simulator timed out after $seconds s" | tee -a "$log"
fi
exit "$status"
