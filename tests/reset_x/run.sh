#!/usr/bin/env bash
# Reset check from an unknown start: srad_top with both resets, each alone, and srad_iter

# Usage: run.sh rtl | netlist | netlist-fault
set -uo pipefail
cd "$(dirname "$0")/../.."

variant=${1:-rtl}
# Take the product's own build and check folder, release 1.0's by default
suffix=${FLOW_PRODUCT:+_$FLOW_PRODUCT}
checks=${CHECK_DIR:-build/checks$suffix}
out=$checks/reset_x/$variant
top_netlist=${CHECK_TOP_NETLIST:-build/srad_top$suffix/final.v}
iter_netlist=${CHECK_ITER_NETLIST:-build/srad_iter$suffix/final.v}
cells=${CHECK_CELLS:-$checks/cells/asap7_cells.v}
rtl=${CHECK_RTL_DIR:-rtl}
start=$SECONDS

verdict() {
  echo "reset_x $variant: $1 ($((SECONDS - start)) s)${2:+: $2}"
  [ "$1" = PASS ]
  exit
}

if [ -z "${CHECK_SIM:-}" ]; then
  verdict FAIL "no simulator command (CHECK_SIM), run it through make"
fi
rm -rf "$out"
mkdir -p "$out"

# Source lists of the partition alone and of the top with its partitions
case $variant in
  rtl)
    echo "reset_x: RTL of $rtl${SRAD_DEFINES:+ with $SRAD_DEFINES}"
    for define in ${SRAD_DEFINES:-}; do
      echo "+define+$define"
    done | tee "$out/iter.f" > "$out/top.f"
    python3 flow/common/rtl_files.py srad_iter "$rtl" | tr ' ' '\n' >> "$out/iter.f"
    python3 flow/common/rtl_files.py srad_top "$rtl" | tr ' ' '\n' >> "$out/top.f"
    printf '%s\n' sim/asap7_cells.sv sim/fakeram_models.sv | tee -a "$out/iter.f" >> "$out/top.f"
    runs="top:both top:clk top:ring iter"
    ;;
  netlist | netlist-fault)
    for file in "$top_netlist" "$iter_netlist" "$cells"; do
      [ -s "$file" ] || verdict FAIL "missing $file"
    done
    cp "$top_netlist" "$out/srad_top.v"
    cp "$iter_netlist" "$out/srad_iter.v"
    runs="top:both top:clk top:ring iter"
    if [ "$variant" = netlist-fault ]; then
      python3 tests/reset_x/reset_fault.py "$iter_netlist" "$out/srad_iter.v" ||
        verdict FAIL "fault not inserted"
      runs="iter"
    fi
    echo "reset_x: top $top_netlist, partitions $iter_netlist"
    python3 tests/power_cycle/rail_view.py --check-only --netlist "$out/srad_top.v" \
      "$out/srad_iter.v" --models "$cells" tests/power_cycle/clock_gate_cells.v \
      sim/fakeram_models.sv || verdict FAIL "netlists do not fit"
    printf '%s\n' "$out/srad_iter.v" "$cells" tests/power_cycle/clock_gate_cells.v \
      sim/fakeram_models.sv > "$out/iter.f"
    { echo "$out/srad_top.v"; cat "$out/iter.f"; } > "$out/top.f"
    ;;
  *)
    verdict FAIL "unknown variant $variant"
    ;;
esac
echo tests/reset_x/srad_iter_reset_tb.sv >> "$out/iter.f"
echo tests/reset_x/srad_top_reset_tb.sv >> "$out/top.f"

# Run each case and keep the first failure
failed=""
passed=0
for run in $runs; do
  level=${run%%:*}
  resets=${run#*:}
  log=$out/${run/:/_}.log
  $CHECK_SIM "srad_${level}_reset_tb" "$out/$level.f" +resets="$resets" 2>&1 |
    tee "$log" | grep --line-buffered '^reset_x:'
  status=${PIPESTATUS[0]}
  line=$(grep -m1 '^reset_x: verdict' "$log")
  if [ "$status" -eq 0 ] && [[ "$line" == *"verdict PASS"* ]]; then
    passed=$((passed + 1))
  elif [ -z "$failed" ]; then
    if [ -n "$line" ]; then
      failed="$run: ${line#*verdict FAIL }"
    else
      failed="$run: simulator exit $status: $(grep -m1 -iE 'error' "$log")"
    fi
  fi
done

[ -z "$failed" ] && verdict PASS "$passed runs"
verdict FAIL "$failed"
