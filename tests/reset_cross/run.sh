#!/usr/bin/env bash
# Reset crossings of srad_top at RTL: each reset alone from random start states, rst_n across a status transfer, and ring_rst_n over a frame error

# Usage: run.sh rtl | clk | ring | status | drop
set -uo pipefail
cd "$(dirname "$0")/../.."

variant=${1:-rtl}
# Take the product's own check folder, release 1.0's by default
suffix=${FLOW_PRODUCT:+_$FLOW_PRODUCT}
checks=${CHECK_DIR:-build/checks$suffix}
out=$checks/reset_cross/$variant
rtl=${CHECK_RTL_DIR:-rtl}
seeds=${RESET_CROSS_SEEDS:-16}
start=$SECONDS

verdict() {
  echo "reset_cross $variant: $1 ($((SECONDS - start)) s)${2:+: $2}"
  [ "$1" = PASS ]
  exit
}

if [ -z "${CHECK_SIM:-}" ]; then
  verdict FAIL "no simulator command (CHECK_SIM), run it through make"
fi
case $variant in
  rtl) cases="clk ring status drop" ;;
  clk | ring | status | drop) cases=$variant ;;
  *) verdict FAIL "unknown variant $variant" ;;
esac
[ -f "$rtl/srad_top.sv" ] || verdict FAIL "missing $rtl/srad_top.sv"
rm -rf "$out"
mkdir -p "$out"

# Source list of the top with its partitions
echo "reset_cross: RTL of $rtl${SRAD_DEFINES:+ with $SRAD_DEFINES}"
for define in ${SRAD_DEFINES:-}; do
  echo "+define+$define"
done > "$out/top.f"
python3 flow/common/rtl_files.py srad_top "$rtl" | tr ' ' '\n' >> "$out/top.f" ||
  verdict FAIL "no file list of $rtl"
printf '%s\n' sim/asap7_cells.sv sim/fakeram_models.sv tests/reset_cross/srad_top_reset_cross_tb.sv \
  >> "$out/top.f"

# Run one case and keep its verdict
failed=()
first_failure=""
runs=0

run_case() {
  local name=$1 log=$2 status line
  shift 2
  runs=$((runs + 1))
  "$@" 2>&1 | tee "$log" |
    grep --line-buffered -E '^reset_cross: .*(verdict| FAIL|: PASS|measured|power-on)'
  status=${PIPESTATUS[0]}
  line=$(grep -m1 '^reset_cross: verdict' "$log")
  if [ "$status" -eq 0 ] && [[ "$line" == *"verdict PASS"* ]]; then
    return
  fi
  failed+=("$name")
  if [ -z "$first_failure" ]; then
    if [ -n "$line" ]; then
      first_failure="$name: ${line#*verdict FAIL }"
    else
      first_failure="$name: simulator exit $status: $(grep -m1 -iE 'error' "$log")"
    fi
  fi
}

# Each reset alone from a random start of the whole top, the other reset
# from 0 to 30 ring_clk cycles later over the seeds
for case_name in $cases; do
  if [ "$case_name" = status ]; then
    echo "reset_cross: status, rst_n in each clk cycle of a status transfer"
    run_case status "$out/status.log" $CHECK_SIM srad_top_reset_cross_tb "$out/top.f" +case=status
    continue
  fi
  if [ "$case_name" = drop ]; then
    echo "reset_cross: drop, frame error while ring_rst_n is low, then with it high"
    run_case drop "$out/drop.log" $CHECK_SIM srad_top_reset_cross_tb "$out/top.f" +case=drop
    continue
  fi
  for seed in $(seq 1 $seeds); do
    delay=$(( ((seed - 1) * 30 + (seeds - 1) / 2) / (seeds - 1) ))
    echo "reset_cross: $case_name, random start $seed, other reset $delay ring_clk cycles later"
    CHECK_RANDOM_START="srad_top $seed" run_case "$case_name:$seed" "$out/${case_name}_$seed.log" \
      $CHECK_SIM srad_top_reset_cross_tb "$out/top.f" +case="$case_name" +delay="$delay"
  done
done

[ ${#failed[@]} -eq 0 ] && verdict PASS "$runs runs"
verdict FAIL "${#failed[@]} of $runs runs failed (${failed[*]}), first $first_failure"
