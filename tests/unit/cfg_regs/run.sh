#!/usr/bin/env bash
# Register port unit test

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/control_c1}/cfg_regs
seed=${SEED:-1}
threads=${THREADS:-2}
mutants_wanted=1
if [ "${1:-}" = "--no-mutants" ]; then
  mutants_wanted=0
fi

sources=(
  "$root/rtl/pucch_pkg.sv"
  "$root/tb/cells/ICGx2_ASAP7_75t_L.sv"
  "$root/rtl/clk_gate.sv"
  "$root/rtl/rst_sync.sv"
  "$root/rtl/cdc_sync.sv"
  "$root/rtl/cdc_pulse.sv"
  "$root/tb/macros/fakeregfile_128x64.sv"
  "$root/rtl/sram_table.sv"
  "$root/rtl/alloc_tab.sv"
  "$here/core_stub.sv"
  "$here/tb_cfg_regs.sv"
)

# build the bench around one copy of cfg_regs and run it; prints the closing line
run_bench() {
  local name=$1
  local design=$2
  local dir=$out/$name
  mkdir -p "$dir"
  rm -f "$dir/run.log"
  echo "building $name"
  if ! verilator --binary --timing --timescale 1ps/1ps -Wno-TIMESCALEMOD -Wno-INITIALDLY -j "$threads" \
      --top-module tb_cfg_regs -Mdir "$dir/obj" "${sources[@]}" "$design" > "$dir/build.log" 2>&1; then
    echo "build of $name failed, see $dir/build.log"
    return 1
  fi
  echo "running $name, seed $seed"
  timeout 600 "$dir/obj/Vtb_cfg_regs" +seed="$seed" > "$dir/run.log" 2>&1 || true
}

# make a faulty copy of cfg_regs; the edit must apply
make_mutant() {
  local name=$1
  local pattern=$2
  local replacement=$3
  local file=$out/$name.sv
  mkdir -p "$out"
  grep -qF "$pattern" "$root/rtl/cfg_regs.sv" || { echo "mutant $name: pattern not found"; return 1; }
  python3 - "$root/rtl/cfg_regs.sv" "$file" "$pattern" "$replacement" <<'EOF'
import sys
source, target, pattern, replacement = sys.argv[1:]
text = open(source).read()
open(target, "w").write(text.replace(pattern, replacement, 1))
EOF
  echo "$file"
}

closing() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1
}

passed=0
failed=0

# run on the design
run_bench design "$root/rtl/cfg_regs.sv" || true
log=$out/design/run.log
if [ -f "$log" ]; then
  grep -E '^\[|^    ' "$log" || true
fi
result=$(closing "$log" 2>/dev/null || true)
if [[ $result =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
  echo "design: $result"
  passed=$((passed + 1))
else
  echo "design: FAILED (${result:-no result}), see $log"
  failed=$((failed + 1))
fi

# run on faulty copies, each of which must fail
mutants=(
  "owned_table@assign table_write = write && hit_table && !owned[table_half];@assign table_write = write && hit_table;"
  "short_settle@assign port_open = settle_count == 2'd3;@assign port_open = settle_count == 2'd1;"
  "mirror_only@owned <= arm_now | arm_req | own;@owned <= own;"
  "group_word@table_write && !cfg_addr[0] && cfg_wdata@table_write && cfg_wdata"
  "group_bits@cfg_wdata[18:14] >= 5'(NUM_GROUPS)@cfg_wdata[18:16] >= 3'(NUM_GROUPS / 4)"
)
if [ "$mutants_wanted" -eq 0 ]; then
  echo "faulty copies not run"
  mutants=()
fi
for entry in "${mutants[@]}"; do
  IFS='@' read -r name pattern replacement <<< "$entry"
  if ! file=$(make_mutant "$name" "$pattern" "$replacement"); then
    echo "mutant $name: FAILED to build the faulty copy"
    failed=$((failed + 1))
    continue
  fi
  run_bench "mutant_$name" "$file" || true
  result=$(closing "$out/mutant_$name/run.log" 2>/dev/null || true)
  if [[ $result =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed$ ]]; then
    echo "mutant $name caught: $result"
    passed=$((passed + 1))
  else
    echo "mutant $name: FAILED, not caught (${result:-no result})"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
