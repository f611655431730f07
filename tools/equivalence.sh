#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

netlist=$1

# eqcheck refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one level down.
work=$(realpath -m "$BUILD/equivalence")
rm -rf "$work"
mkdir -p "$work/in"
cd_back=$PWD
libs=""
for lib in $SLOW_LIBS $MACRO_LIBS; do
  libs="$libs --lib $lib"
done

# reference from the RTL, without the scan outputs that only the layout drives
echo "equivalence: writing the reference"
gatesyn ref --top "$DESIGN_TOP" $libs --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES
if grep -Eq '^(z|stop)\b' "$work/in/ref.findings"; then
  echo "equivalence: the reference can't be compared:"
  grep -E '^(z|stop)\b' "$work/in/ref.findings"
  exit 1
fi

# Where the RTL leaves a value open (an x, or a read past the end of an
# array), the netlist may hold any value there, so the job takes such an x
# as don't care and the findings are listed with the verdict.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equivalence: the RTL leaves values open, taken as don't care:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"
fi

# copy of the netlist without the scan outputs, open scan inputs tied low
echo "equivalence: preparing a functional copy of $netlist"
python3 scripts/functional_netlist.py "$netlist" "$work/in/net.v"
cp -r "$SYNTH_RESULTS/stages" "$work/in/stages"

# job
liberty=$(printf "'%s', " $SLOW_LIBS $MACRO_LIBS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $FLOW_THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# prove
echo "equivalence: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
cd "$cd_back"
case $status in
  0) echo "equivalence: PASS" ;;
  1) echo "equivalence: FAIL, the netlist differs from the RTL" ;;
  *) echo "equivalence: FAIL, no answer (exit $status)" ;;
esac
exit $status
