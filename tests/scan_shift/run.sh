#!/usr/bin/env bash
# Scan shift check of a stitched netlist

set -euo pipefail
cd "$(dirname "$0")/../.."

flow=${BUILD:-build/flow}
netlist=$flow/7_detail_place.v
report=$flow/reports/scan_chains.txt
break_chain=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --report) report=$2; shift 2 ;;
    --break) break_chain=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--report FILE] [--break CHAIN]"; exit 1 ;;
  esac
done

work=build/test_checks/scan_shift
mkdir -p "$work"
rm -f "$work/chains.svh" "$work/sim.log"
started=$(date +%s)

# Make a copy with one scan input moved when asked, to see the check fail.
if [ -n "$break_chain" ]; then
  python3 tests/scan_shift/chains.py "$netlist" "$report" --break-chain "$break_chain" --broken "$work/broken.v"
  netlist=$work/broken.v
fi

# cell models of this netlist's thresholds
python3 tests/scan_shift/cell_models.py "$work/cells.sv"

# chains of the report, traced in the netlist
verdict=0
python3 tests/scan_shift/chains.py "$netlist" "$report" --bench "$work/chains.svh" || verdict=1
if [ ! -f "$work/chains.svh" ]; then
  echo "scan shift: FAIL, no chains to simulate"
  exit 1
fi

# simulate
printf '%s\n' "$work/cells.sv" tb/cells/*.sv tb/macros/*.sv "$netlist" tests/scan_shift/scan_shift_tb.sv > "$work/files.f"
tools/scan_shift.sh "$work/files.f" "$work" "$work/sim.log" || verdict=1
if ! grep -q '^scan shift: PASS' "$work/sim.log"; then
  verdict=1
fi

# name the flop where each broken chain stops following the report
grep -o 'chain [0-9]* breaks at flop [0-9]*' "$work/sim.log" | while read -r _ chain _ _ _ flop; do
  name=$(awk -v chain="$chain" -v flop="$flop" '$1 == chain { if (seen++ == flop) { gsub(/\\/, "", $2); print $2 } }' "$report")
  echo "scan shift: chain $chain flop $flop is $name"
done || true

echo "scan shift: $(( $(date +%s) - started )) s, log in $work/sim.log"
if [ $verdict -ne 0 ]; then
  echo "scan shift: FAIL"
  exit 1
fi
echo "scan shift: PASS"
