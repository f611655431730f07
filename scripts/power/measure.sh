#!/usr/bin/env bash
# Power at idle, partial and full load

set -euo pipefail
cd "$(dirname "$0")/../.."

flow=${BUILD:-build/flow}
netlist=$flow/7_detail_place.v
def=$flow/7_detail_place.def
spef=""
work=build/power
activity_only=0
prefix=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --def) def=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --activity-only) activity_only=1; shift ;;
    --case-prefix) prefix=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--def FILE] [--spef FILE] [--work DIR] [--activity-only] [--case-prefix PREFIX]"; exit 1 ;;
  esac
done

started=$(date +%s)
progress() {
  echo "power: [$(( $(date +%s) - started )) s] $*"
}

source scripts/power/settings.sh

# Copy the inputs, so that a flow run in the meantime can't mix two
# versions of the design.
mkdir -p "$work/inputs"
rm -f "$work"/inputs/* "$work"/*.saif "$work"/*.json "$work"/*.annotation "$work"/summary.txt
[ -f "$netlist" ] || { echo "power: FAIL, $netlist is missing"; exit 1; }
cp "$netlist" "$work/inputs/netlist.v"
export POWER_NETLIST=$work/inputs/netlist.v
export POWER_DEF=""
export POWER_SPEF=""
if [ -n "$spef" ]; then
  [ -f "$spef" ] || { echo "power: FAIL, $spef is missing"; exit 1; }
  cp "$spef" "$work/inputs/design.spef"
  POWER_SPEF=$work/inputs/design.spef
  label="$netlist, parasitics from $spef"
else
  [ -f "$def" ] || { echo "power: FAIL, $def is missing"; exit 1; }
  cp "$def" "$work/inputs/design.def"
  POWER_DEF=$work/inputs/design.def
  label="$netlist, parasitics estimated from the placement in $def"
fi
progress "$label"

# cell models and the simulator's file list
python3 tests/scan_shift/cell_models.py "$work/cells.sv"
printf '%s\n' "$work/cells.sv" tb/cells/*.sv tb/macros/*.sv "$POWER_NETLIST" tb/pucch_det_tb.sv > "$work/files.f"

# Run each test on the netlist, read its window from the bench, then
# record the nets over that window and turn them into pin activity.
declare -A window=([workload]=load [partial]=load [idle]=idle)
for test in workload partial idle; do
  progress "$test: whole run on the netlist, cases tests/cases/$prefix$test"
  log=$work/$test.log
  tools/activity.sh "$work/files.f" "$work" "$prefix$test" "$log"
  if [ "$(grep '^BENCH ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "power: FAIL, the netlist fails the bench in $test, see $log"
    exit 1
  fi
  start=$(awk -v name="${window[$test]}_start_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
  end=$(awk -v name="${window[$test]}_end_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
  if [ -z "$start" ] || [ -z "$end" ]; then
    echo "power: FAIL, $test printed no ${window[$test]} window"
    exit 1
  fi
  progress "$test: window $start to $end ns, $(( (end - start) * 1000 / 889 )) cycles"
  tools/activity.sh "$work/files.f" "$work" "$prefix$test" "$work/$test.window.log" "$work/$test.nets.saif" "$start" "$end"
  python3 scripts/power/saif_pins.py "$POWER_NETLIST" "$work/$test.nets.saif" "$work/$test.saif"
done

# The power analysis takes the activity alone.
if [ $activity_only -eq 1 ]; then
  progress "activity in $work"
  exit 0
fi

# Measure the three windows side by side, one thread each.
progress "power of the three windows at the typical corner"
declare -A sessions
for test in workload partial idle; do
  POWER_SAIF=$work/$test.saif POWER_REPORT=$work/$test \
    timeout 5400 openroad -no_splash -threads 1 -exit scripts/power/power.tcl > "$work/$test.power.log" 2>&1 &
  sessions[$test]=$!
done
verdict=0
for test in workload partial idle; do
  if ! wait "${sessions[$test]}" || [ ! -s "$work/$test.json" ]; then
    echo "power: FAIL, the power run of $test failed, see $work/$test.power.log"
    verdict=1
  fi
done
[ $verdict -eq 0 ] || exit 1
progress "reports in $work"

# Run both checks, so that a failed ratio still shows the SRAM clock pins.
python3 scripts/power/ratios.py --full "$work/workload" --partial "$work/partial" --idle "$work/idle" \
  --summary "$work/summary.txt" --label "$label" || verdict=1
progress "SRAM clock pins in the idle window"
python3 scripts/power/sram_clocks.py "$POWER_NETLIST" "$work/idle.saif" || verdict=1
exit $verdict
