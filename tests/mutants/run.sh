#!/usr/bin/env bash
# Gating test on the clean RTL and on each mutant patch

set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/gating/mutants
jobs=3
numbers=()
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -h|--help) echo "usage: $0 [--work DIR] [--jobs N] [NUMBER...]"; exit 0 ;;
    -*) echo "usage: $0 [--work DIR] [--jobs N] [NUMBER...]"; exit 1 ;;
    *) numbers+=("$1"); shift ;;
  esac
done
if [ ${#numbers[@]} -eq 0 ]; then
  for patch in tests/mutants/*.patch; do
    numbers+=("$(basename "$patch" .patch)")
  done
fi

passed=0
failed=0
mkdir -p "$work"

# The clean RTL must pass.
echo "mutants: clean RTL"
if tests/gating/run.sh --build "$work/clean" --jobs "$jobs" > "$work/clean.log" 2>&1; then
  passed=$((passed + 1))
  echo "clean       pass  $(grep -c '^test=[^ ]* *pass ' "$work/clean.log") runs pass"
else
  failed=$((failed + 1))
  echo "clean       FAIL  see $work/clean.log"
  grep -m 4 'GATING FAIL\|BENCH FAIL\|FAIL,' "$work/clean.log" || tail -n 5 "$work/clean.log"
fi

# Each patched copy of the RTL must fail.
for number in "${numbers[@]}"; do
  patch=tests/mutants/$number.patch
  copy=$work/$number
  if [ ! -f "$patch" ]; then
    failed=$((failed + 1))
    echo "mutant $number  FAIL  $patch is missing"
    continue
  fi
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  if ! patch -s -p1 -d "$copy" < "$patch"; then
    failed=$((failed + 1))
    echo "mutant $number  FAIL  $patch does not apply"
    continue
  fi
  echo "mutants: $number, $(sed -n 1p "$patch")"
  status=0
  tests/gating/run.sh --rtl-dir "$copy/rtl" --build "$copy/build" --jobs "$jobs" > "$copy.log" 2>&1 || status=$?
  first=$(grep -m 1 'GATING FAIL' "$copy.log" || true)
  if [ $status -ne 0 ] && [ -n "$first" ] && ! grep -q 'FAIL, the build failed' "$copy.log"; then
    passed=$((passed + 1))
    echo "mutant $number  caught in $(grep -c '^test=[^ ]* *FAIL ' "$copy.log") of $(grep -c '^test=[^ ]* *\(pass\|FAIL\) ' "$copy.log") runs: ${first#*GATING FAIL }"
  else
    failed=$((failed + 1))
    echo "mutant $number  NOT caught, see $copy.log"
  fi
done

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo "mutants: PASS"
else
  echo "mutants: FAIL"
  exit 1
fi
