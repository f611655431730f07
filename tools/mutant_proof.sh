#!/usr/bin/env bash
# Equivalence of a mutated unit with the original RTL

set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: $0 PATCH UNIT [--budget SECONDS] [--threads N] [--work DIR]"
[ $# -ge 2 ] || { echo "$usage"; exit 5; }
patch_file=$1
unit=$2
shift 2
budget=1200
threads=3
work=build/gating/proof/$(basename "$patch_file" .patch)
while [ $# -gt 0 ]; do
  case $1 in
    --budget) budget=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "$usage"; exit 5 ;;
  esac
done
[ -f "$patch_file" ] || { echo "mutant proof: FAIL, $patch_file is missing"; exit 5; }
for tool in gatesyn eqcheck yosys; do
  command -v $tool > /dev/null || { echo "mutant proof: FAIL, $tool is not installed"; exit 5; }
done

# eqcheck refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level down.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"
patch_file=$(realpath "$patch_file")
rtl_files=$(python3 scripts/design_files.py design.json)
lib_dir=$(make -s --no-print-directory -f flow/config.mk --eval 'print-lib-dir: ; @echo $(LIB_DIR)' print-lib-dir)
clock_gate_lib=$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
[ -f "$clock_gate_lib" ] || { echo "mutant proof: FAIL, $clock_gate_lib is missing"; exit 5; }

# patch a copy of the RTL
cp -r rtl "$work/mutant/rtl"
patch -s -p1 -d "$work/mutant" < "$patch_file" || { echo "mutant proof: FAIL, $patch_file does not apply"; exit 5; }
echo "mutant proof: $(sed -n 1p "$patch_file")"

# Write a reference of the unit from each RTL and lower both to Yosys's gate
# cells in the same way. The clock gates stay library cells. Both sides take
# an x of a lowered shift as 0 alike.
for side in golden mutant; do
  sources=()
  for file in $rtl_files; do
    if [ $side = golden ]; then
      sources+=("$file")
    else
      sources+=("$work/mutant/$file")
    fi
  done
  echo "mutant proof: writing the $side reference of $unit"
  gatesyn ref --top "$unit" --lib "$clock_gate_lib" --findings "$work/$side.findings" \
    -o "$work/$side.v" "${sources[@]}" > "$work/$side.ref.log" 2>&1 \
    || { echo "mutant proof: FAIL, see $work/$side.ref.log"; exit 5; }
  if grep -Eq '^(x|z|undriven|stop|latch|async)\b' "$work/$side.findings"; then
    echo "mutant proof: FAIL, the $side reference can't be compared:"
    grep -E '^(x|z|undriven|stop|latch|async)\b' "$work/$side.findings"
    exit 5
  fi
  yosys -q -l "$work/$side.lower.log" -p "read_verilog -icells $work/$side.v; hierarchy -top $unit; \
    techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $work/in/$side.v" \
    || { echo "mutant proof: FAIL, see $work/$side.lower.log"; exit 5; }
done
cp "$work/golden.v.boxes" "$work/in/boxes"

# Both designs start from the same reset and must give the same outputs in
# every cycle after it. Registers need not pair one to one.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/boxes']
  - ['in/mutant.v', 'in/boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: ['$clock_gate_lib']
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
fine_cells: both
clock: ['clk']
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# prove
echo "mutant proof: comparing $unit with the mutant, at most $budget s"
cd "$work"
set +e
eqcheck --config job.yaml 2>&1 | tee run.log | grep --line-buffered '^eqcheck: the search'
status=${PIPESTATUS[0]}
set -e
grep -E 'Verdict|diagnosis' run.log | sed -E 's/^\[[^]]*\] \[[a-z]+\] \[eqcheck\] //' | head -n 12
case $status in
  0) echo "mutant proof: equal" ;;
  1) echo "mutant proof: FAIL, the mutant differs" ;;
  2) echo "mutant proof: FAIL, undecided" ;;
  *) echo "mutant proof: FAIL, the check did not run (exit $status)" ;;
esac
exit $status
