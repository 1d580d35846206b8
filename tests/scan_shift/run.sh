#!/usr/bin/env bash
# Scan shift simulation of srad_iter alone or of srad_top with its partitions

# Usage: run.sh iter | top | iter-swap | iter-cut
set -uo pipefail
cd "$(dirname "$0")/../.."

variant=${1:-iter}
# Take the product's own build and check folder, release 1.0's by default
suffix=${FLOW_PRODUCT:+_$FLOW_PRODUCT}
checks=${CHECK_DIR:-build/checks$suffix}
out=$checks/scan_shift/$variant
top_netlist=${CHECK_TOP_NETLIST:-build/srad_top$suffix/final.v}
iter_netlist=${CHECK_ITER_NETLIST:-build/srad_iter$suffix/final.v}
iter_chains=${CHECK_ITER_CHAINS:-build/srad_iter$suffix/scan_chains.txt}
top_chains=${CHECK_TOP_CHAINS:-build/srad_top$suffix/scan_chains.txt}
cells=${CHECK_CELLS:-$checks/cells/asap7_cells.v}
start=$SECONDS

verdict() {
  echo "scan_shift $variant: $1 ($((SECONDS - start)) s)${2:+: $2}"
  [ "$1" = PASS ]
  exit
}

if [ -z "${CHECK_SIM:-}" ]; then
  verdict FAIL "no simulator command (CHECK_SIM), run it through make"
fi
rm -rf "$out"
mkdir -p "$out"
files=$out/files.f

# Take the partition netlist and its chain list together
needed=("$iter_netlist" "$iter_chains" "$cells")
[ "${variant%%-*}" = top ] && needed+=("$top_netlist")
for file in "${needed[@]}"; do
  [ -s "$file" ] || verdict FAIL "missing $file"
done
if [ "$iter_chains" -nt "$iter_netlist" ]; then
  verdict FAIL "$iter_chains is newer than $iter_netlist, so they may be from different runs"
fi
cp "$iter_netlist" "$out/srad_iter.v"
cp "$iter_chains" "$out/scan_chains.txt"

fault=()
case $variant in
  iter | top) ;;
  iter-swap) fault=(--fault swap --fault-out "$out/srad_iter.v") ;;
  iter-cut) fault=(--fault cut --fault-out "$out/srad_iter.v") ;;
  *) verdict FAIL "unknown variant $variant" ;;
esac
level=${variant%%-*}
echo "scan_shift: $level, partition $iter_netlist${fault:+ with a fault}"

# The top's own chains count only where the top has a chain list
top=()
if [ "$level" = top ]; then
  echo "scan_shift: top $top_netlist"
  cp "$top_netlist" "$out/srad_top.v"
  top=(--top-netlist "$out/srad_top.v")
  if [ -f "$top_chains" ]; then
    if [ "$top_chains" -nt "$top_netlist" ]; then
      verdict FAIL "$top_chains is newer than $top_netlist, so they may be from different runs"
    fi
    cp "$top_chains" "$out/top_chains.txt"
    top+=(--top-chains "$out/top_chains.txt")
  fi
fi
python3 tests/scan_shift/chains.py --level "$level" --iter-netlist "$out/srad_iter.v" \
  --iter-chains "$out/scan_chains.txt" "${top[@]}" --out "$out/chains.hex" "${fault[@]}" ||
  verdict FAIL "chain list"

printf '%s\n' "$out/srad_iter.v" "$cells" tests/power_cycle/clock_gate_cells.v \
  sim/fakeram_models.sv tests/scan_shift/srad_scan_flush.sv > "$files"
[ "$level" = top ] && echo "$out/srad_top.v" >> "$files"
printf '%s\n' "tests/scan_shift/srad_${level}_shift_tb.sv" >> "$files"

# Simulate, showing the bench's progress
echo "scan_shift: simulating, log in $out/sim.log"
$CHECK_SIM "srad_${level}_shift_tb" "$files" +chains="$out/chains.hex" 2>&1 |
  tee "$out/sim.log" | grep --line-buffered '^scan_shift:'
status=${PIPESTATUS[0]}

line=$(grep -m1 '^scan_shift: verdict' "$out/sim.log")
if [ "$status" -eq 0 ] && [[ "$line" == *"verdict PASS"* ]]; then
  verdict PASS "${line#*verdict PASS }"
fi
if [ -n "$line" ]; then
  verdict FAIL "${line#*verdict FAIL }"
fi
verdict FAIL "simulator exit $status: $(grep -m1 -iE 'error' "$out/sim.log")"
