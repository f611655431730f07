#!/usr/bin/env bash
# Cyclic-shift transform unit test

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/cs_xform
passed=0
failed=0

for tool in python3 verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found"
    echo "cs_xform: 0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$out"

rtl=(
  "$root/rtl/pucch_pkg.sv"
  "$root/rtl/clk_gate.sv"
  "$root/tb/cells/ICGx2_ASAP7_75t_L.sv"
  "$root/rtl/cs_xform.sv"
)

# record one step
step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    echo "FAIL: $name"
    failed=$((failed + 1))
  fi
}

# a step that must fail
step_fails() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    echo "FAIL: $name passed"
    failed=$((failed + 1))
  else
    echo "failed as it should"
    passed=$((passed + 1))
  fi
}

# lint the unit
step "lint" verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module cs_xform "${rtl[@]}"

# check the model against the definition
step "model check" python3 "$here/check_model.py"

# write vectors and build the testbench
python3 "$here/gen_vectors.py" --out "$out/vectors" --seed 1
python3 "$here/gen_vectors.py" --out "$out/wrong" --seed 1 --corrupt 700
echo "== building the testbench in $out/obj"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module tb_cs_xform -Mdir "$out/obj" "${rtl[@]}" "$here/tb_cs_xform.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "cs_xform: $passed passed, $((failed + 1)) failed"; exit 1; }
sim="$out/obj/Vtb_cs_xform"

# run the vectors with gaps, back to back and through resets
step "random gaps" "$sim" +vectors="$out/vectors" +gaps=1 +seed=1
step "back to back" "$sim" +vectors="$out/vectors" +gaps=0
step "one-cycle reset in a burst" "$sim" +vectors="$out/vectors" +gaps=0 +reset_at=500 +reset_length=1
step "reset with gaps" "$sim" +vectors="$out/vectors" +gaps=1 +reset_at=1001 +reset_length=3 +seed=3

# a wrong expectation must fail
step_fails "wrong expectation" "$sim" +vectors="$out/wrong" +gaps=1 +seed=1

echo "cs_xform: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
