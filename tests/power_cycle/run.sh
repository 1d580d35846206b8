#!/usr/bin/env bash
# Power-cycle simulation of srad_top

# Usage: run.sh rtl | netlist | clamp-fault
set -uo pipefail
cd "$(dirname "$0")/../.."

variant=${1:-netlist}
# Take the product's own build and check folder, release 1.0's by default
suffix=${FLOW_PRODUCT:+_$FLOW_PRODUCT}
checks=${CHECK_DIR:-build/checks$suffix}
out=$checks/power_cycle/$variant
top_netlist=${CHECK_TOP_NETLIST:-build/srad_top$suffix/final.v}
iter_netlist=${CHECK_ITER_NETLIST:-build/srad_iter$suffix/final.v}
cells=${CHECK_CELLS:-$checks/cells/asap7_cells.v}
start=$SECONDS

verdict() {
  echo "power_cycle $variant: $1 ($((SECONDS - start)) s)${2:+: $2}"
  [ "$1" = PASS ]
  exit
}

if [ -z "${CHECK_SIM:-}" ]; then
  verdict FAIL "no simulator command (CHECK_SIM), run it through make"
fi
rm -rf "$out"
mkdir -p "$out"
files=$out/files.f

# Gather the sources and the forces of the switched rail
case $variant in
  rtl)
    echo "power_cycle: RTL of srad_top${SRAD_DEFINES:+ with $SRAD_DEFINES}, partition outputs forced while the rail is off"
    for define in ${SRAD_DEFINES:-}; do
      echo "+define+$define"
    done > "$files"
    python3 flow/common/rtl_files.py srad_top | tr ' ' '\n' >> "$files"
    printf '%s\n' sim/asap7_cells.sv sim/fakeram_models.sv >> "$files"
    python3 tests/power_cycle/rail_view.py --rtl-partition rtl/srad_iter.sv \
      --out "$out/srad_rail_view.sv" || verdict FAIL "rail view"
    ;;
  netlist | clamp-fault)
    for file in "$top_netlist" "$iter_netlist" "$cells"; do
      [ -s "$file" ] || verdict FAIL "missing $file"
    done
    echo "power_cycle: top $top_netlist, partitions $iter_netlist"

    # Copy the netlists, so that a flow run cannot change them under the check
    cp "$top_netlist" "$out/srad_top.v"
    cp "$iter_netlist" "$out/srad_iter.v"
    if [ "$variant" = clamp-fault ]; then
      python3 tests/power_cycle/clamp_fault.py "$top_netlist" "$out/srad_top.v" ||
        verdict FAIL "fault not inserted"
    fi
    printf '%s\n' "$out/srad_top.v" "$out/srad_iter.v" "$cells" \
      tests/power_cycle/clock_gate_cells.v sim/fakeram_models.sv > "$files"
    python3 tests/power_cycle/rail_view.py --netlist "$out/srad_top.v" "$out/srad_iter.v" \
      --models "$cells" tests/power_cycle/clock_gate_cells.v sim/fakeram_models.sv \
      --out "$out/srad_rail_view.sv" || verdict FAIL "rail view"
    ;;
  *)
    verdict FAIL "unknown variant $variant"
    ;;
esac
printf '%s\n' "$out/srad_rail_view.sv" tests/power_cycle/srad_power_cycle_tb.sv >> "$files"

# Simulate, showing the bench's progress
echo "power_cycle: simulating, log in $out/sim.log"
$CHECK_SIM srad_power_cycle_tb "$files" +level="$variant" +cases=tests/cases 2>&1 |
  tee "$out/sim.log" | grep --line-buffered '^power_cycle:'
status=${PIPESTATUS[0]}

line=$(grep -m1 '^power_cycle: verdict' "$out/sim.log")
if [ "$status" -eq 0 ] && [[ "$line" == *"verdict PASS"* ]]; then
  verdict PASS "${line#*verdict PASS }"
fi
if [ -n "$line" ]; then
  verdict FAIL "${line#*verdict FAIL }"
fi
verdict FAIL "simulator exit $status: $(grep -m1 -iE 'error' "$out/sim.log")"
