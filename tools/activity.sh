#!/usr/bin/env bash
# Netlist activity in Poppy

set -uo pipefail

# Usage: tools/activity.sh FILE_LIST WORK_DIR TEST LOG [SAIF FROM_NS TO_NS]
file_list=$1
work=$2
test=$3
log=$4
saif=${5:-}
from_ns=${6:-}
to_ns=${7:-}
seconds=${ACTIVITY_SECONDS:-1200}

command -v poppy > /dev/null || { echo "activity: poppy is not installed"; exit 1; }

# Start registers, UDP flops and SRAM words at 0, as the bench's Verilator
# runs do. From x, a datapath register that no run loads stays unknown and
# its fan-out counts no toggles.
options=(-initreg 0 --x-initial 0)

# Record nets of the design instance from the window's start, and stop
# the run at its end. Poppy counts in ticks of the bench's 1 ps.
if [ -n "$saif" ]; then
  options+=(--activity "$saif" --activity-scope pucch_det_tb.dut
            --activity-from "$((from_ns * 1000))" -timeout "$((to_ns * 1000))")
fi

status_file="$work/$test.status"
rm -f "$status_file"
timeout "$seconds" poppy sim -f "$file_list" --top pucch_det_tb --timescale 1ns/1ps -nospecify \
  --threads 2 --build-threads 2 --seed 1 --cache "$work/cache" \
  --status "$status_file" --status-ended "${options[@]}" "+test=$test" +period_ns=0.889 > "$log" 2>&1
status=$?
if [ "$status" -eq 124 ]; then
  echo "activity: the simulator timed out after $seconds s" | tee -a "$log"
  exit 1
fi

# A windowed run ends on the simulator's time limit, which exits 1. Only
# that ending counts as a pass, and only with no error in the log.
ending=$(tail -n 1 "$status_file" 2>/dev/null | cut -d' ' -f1)
if [ -n "$saif" ]; then
  if [ "$ending" = "timeout" ] && [ -s "$saif" ] && ! grep -q "^ERROR" "$log"; then
    exit 0
  fi
  echo "activity: $test stopped before the window's end ($ending, exit $status), see $log"
  exit 1
fi
if [ "$status" -ne 0 ] || [ "$ending" != "finish" ]; then
  echo "activity: $test failed in the simulator ($ending, exit $status), see $log"
  exit 1
fi
