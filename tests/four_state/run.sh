#!/usr/bin/env bash
# Four-state reset check of the RTL and a netlist

set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=""
break_at=""
declare -A replace=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --replace) replace[${2%%=*}]=${2#*=}; shift 2 ;;
    --break) break_at=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--replace RTL_FILE=COPY] [--break RTL_FILE:REGISTER]"; exit 1 ;;
  esac
done

work=build/test_checks/four_state
mkdir -p "$work"
rm -f "$work/rtl.log" "$work/netlist.log"
started=$(date +%s)

# Take a register's reset out of a copy when asked, to see the check fail.
if [ -n "$break_at" ]; then
  file=${break_at%%:*}
  copy=$work/broken/$(basename "$file")
  python3 tests/four_state/drop_reset.py "${replace[$file]:-$file}" "${break_at#*:}" "$copy"
  replace[$file]=$copy
fi

# RTL files of design.json, with the copies in place
rtl_list=$work/rtl.f
: > "$rtl_list"
for file in $(python3 scripts/design_files.py design.json); do
  path=${replace[$file]:-$file}
  if [ ! -f "$path" ]; then
    echo "four state: FAIL, $path is missing (a stand-in can be given with --replace $file=COPY)"
    exit 1
  fi
  if [ "$path" != "$file" ]; then
    echo "four state: $file replaced by $path"
  fi
  echo "$path" >> "$rtl_list"
done
# A patched copy of the sources brings its own bench, for the ID it reads.
bench=tests/four_state/four_state_tb.sv
if [ -n "${replace[$bench]:-}" ]; then
  echo "four state: $bench replaced by ${replace[$bench]}"
  bench=${replace[$bench]}
fi
ls tb/cells/*.sv tb/macros/*.sv >> "$rtl_list"
echo "$bench" >> "$rtl_list"

verdict=0

# RTL
echo "four state: RTL"
tools/four_state.sh "$rtl_list" "$work/rtl" "$work/rtl.log" || verdict=1
grep -q '^four state: PASS' "$work/rtl.log" || verdict=1

# netlist with the kit's cells
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "four state: FAIL, $netlist is missing"
    exit 1
  fi
  echo "four state: netlist $netlist"
  python3 tests/scan_shift/cell_models.py "$work/cells.sv"
  netlist_list=$work/netlist.f
  printf '%s\n' "$work/cells.sv" tb/cells/*.sv tb/macros/*.sv "$netlist" "$bench" > "$netlist_list"
  tools/four_state.sh "$netlist_list" "$work/netlist" "$work/netlist.log" || verdict=1
  grep -q '^four state: PASS' "$work/netlist.log" || verdict=1
fi

echo "four state: $(( $(date +%s) - started )) s, logs in $work"
if [ $verdict -ne 0 ]; then
  echo "four state: FAIL"
  exit 1
fi
echo "four state: PASS"
