#!/usr/bin/env bash
# Power analysis by unit, group and corner

set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=build/flow/final.v
spef=build/flow/final.spef
work=build/power_analysis
report=""
activity=""
label=""
prefix=grp_
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --report) report=$2; shift 2 ;;
    --activity) activity=$2; shift 2 ;;
    --label) label=$2; shift 2 ;;
    --case-prefix) prefix=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--spef FILE] [--work DIR] [--report FILE] [--activity DIR] [--label TEXT] [--case-prefix PREFIX]"; exit 1 ;;
  esac
done
report=${report:-$work/power_analysis.txt}
label=${label:-"$netlist, parasitics from $spef"}

started=$(date +%s)
progress() {
  echo "analysis: [$(( $(date +%s) - started )) s] $*"
}

tag=analysis
source scripts/power/settings.sh
for file in "$netlist" "$spef"; do
  [ -f "$file" ] || { echo "analysis: FAIL, $file is missing"; exit 1; }
done
mkdir -p "$work" "$(dirname "$report")"
rm -f "$work"/typical.* "$work"/slow.* "$work"/*_open.saif "$work"/ratios.txt "$report"

# Take the activity of the ratio check where it ran on the same netlist,
# else run the testbench here.
if [ -n "$activity" ]; then
  if ! cmp -s "$netlist" "$activity/inputs/netlist.v"; then
    echo "analysis: FAIL, the activity in $activity comes from another netlist than $netlist"
    exit 1
  fi
  progress "activity of the ratio check in $activity"
  mkdir -p "$work/inputs"
  cp "$netlist" "$work/inputs/netlist.v"
  cp "$spef" "$work/inputs/design.spef"
  for load in workload partial idle; do
    cp "$activity/$load.saif" "$work/$load.saif"
  done
else
  scripts/power/measure.sh --netlist "$netlist" --spef "$spef" --work "$work" --activity-only --case-prefix "$prefix"
fi

# the partial load and idle again with every clock gate open
for load in partial idle; do
  python3 scripts/power/open_gates.py "$work/inputs/netlist.v" "$TYPICAL_LIBS $MACRO_LIBS" \
    "$work/$load.saif" "$work/${load}_open.saif"
done

# One timer session a corner, each reading the loads in turn. The slow
# corner gives only the leakage, so it reads no parasitics.
declare -A corner_libs=([typical]=$TYPICAL_LIBS [slow]=$SLOW_LIBS)
declare -A corner_spef=([typical]=$work/inputs/design.spef [slow]="")
declare -A corner_loads=([typical]="workload partial idle partial_open idle_open" [slow]="workload partial idle")
for corner in typical slow; do
  progress "$corner corner: timer session"
  if ! POWER_LIBS=${corner_libs[$corner]} POWER_CORNER=$corner POWER_LOADS=${corner_loads[$corner]} \
      POWER_WORK=$work POWER_NETLIST=$work/inputs/netlist.v POWER_SPEF=${corner_spef[$corner]} \
      timeout 5400 openroad -no_splash -threads 4 -exit scripts/power/analysis.tcl > "$work/$corner.power.log" 2>&1; then
    echo "analysis: FAIL, the $corner session failed, see $work/$corner.power.log"
    exit 1
  fi
  grep '^analysis:' "$work/$corner.power.log"
  for load in ${corner_loads[$corner]}; do
    [ -s "$work/$corner.$load.cells" ] || { echo "analysis: FAIL, no power of each cell for $load at the $corner corner"; exit 1; }
  done
done

progress "report"
python3 scripts/power/analysis.py --netlist "$work/inputs/netlist.v" --work "$work" \
  --libs "$TYPICAL_LIBS $MACRO_LIBS" --report "$report" --label "$label"

# The ratio check on the same reports, so that the analysis and the check
# can't disagree.
ratios=0
python3 scripts/power/ratios.py --full "$work/typical.workload" --partial "$work/typical.partial" \
  --idle "$work/typical.idle" --summary "$work/ratios.txt" --label "$label" || ratios=$?
if [ ! -s "$work/ratios.txt" ]; then
  echo "analysis: FAIL, the ratio check wrote no table"
  exit 1
fi
{
  echo
  echo "Ratio check (scripts/power/ratios.py) on the same reports"
  echo "--------------------------------------------------------"
  cat "$work/ratios.txt"
} >> "$report"
progress "report in $report"
exit $ratios
