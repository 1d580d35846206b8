#!/usr/bin/env bash
# Equivalence of a netlist with the RTL (eqcheck)

set -euo pipefail

top=$1
dir=$2
netlist=$3
stages=$4
files=$5

# Work in the real folder with the inputs one folder below, since eqcheck
# refuses paths through a symbolic link and inputs in its working folder.
mkdir -p "$dir"
work=$(realpath "$dir")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: reference of $top"
gatesyn ref --top "$top" --threads "$FLOW_THREADS" \
  $(for lib in $KIT_LIBS_SS; do echo --lib "$lib"; done) \
  --remove-port scan_out --findings "$work/in/ref.findings" \
  $(for define in ${SRAD_DEFINES:-}; do echo -D "$define"; done) \
  -o "$work/in/ref.v" $files
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Let an x of the RTL take any value where the reference has one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

# List the libraries and hold scan off
libs=$(for lib in $KIT_LIBS_SS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $FLOW_THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: report.json
log_file: eqcheck.log
EOF

echo "equiv: checking $netlist"
cd "$work"
eqcheck --config job.yaml
