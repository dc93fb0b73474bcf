#!/bin/bash
set -euo pipefail

level=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$(realpath "$stages")" "$work/in/stages"

blackboxes=()
for module in $SYNTH_BLACKBOXES; do
  blackboxes+=(--blackbox "$module")
done
libs=()
for lib in $LIB_FILES; do
  libs+=(--lib "$lib")
done

# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so both sides are compared without them.
gatesyn ref --top "$level" "${libs[@]}" "${blackboxes[@]}" \
  --remove-port scan_out --threads "$NUM_CORES" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $VERILOG_FILES

# The RTL reads some arrays past their last entry (SV-276 in synthesis), where
# the reference holds x, so an x of the golden may take any value.
liberty=$(printf "'%s', " $LIB_FILES)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$(echo $EQUIV_CLOCKS | sed 's/ /, /g')]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $NUM_CORES
budget_wall_s: $EQUIV_WALL
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
