#!/usr/bin/env bash
# Reset crossings of srad_top at RTL: each reset alone from random start states, rst_n across a status transfer and a commit, and ring_rst_n over events

# Usage: run.sh rtl | clk | ring | status | commit | events
set -uo pipefail
cd "$(dirname "$0")/../.."

variant=${1:-rtl}
# Take the product's own check folder, release 1.0's by default
suffix=${FLOW_PRODUCT:+_$FLOW_PRODUCT}
checks=${CHECK_DIR:-build/checks$suffix}
out=$checks/reset_cross/$variant
rtl=${CHECK_RTL_DIR:-rtl}
seeds=${RESET_CROSS_SEEDS:-16}
phases=${RESET_CROSS_PHASES:-0 1 2 3 4 5 6 7 8 9}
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
  rtl) cases="clk ring status commit events" ;;
  clk | ring | status | commit | events) cases=$variant ;;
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
failed_points=()
first_failure=""
runs=0

run_case() {
  local name=$1 log=$2 status line points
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
  points=$(sed -n 's/.* FAIL \([0-9]* of [0-9]* points failed\): \(.*\)/\1 (\2)/p' "$log" | head -n 1)
  [ -n "$points" ] && failed_points+=("$name $points")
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
  if [ "$case_name" = commit ]; then
    for phase in $phases; do
      echo "reset_cross: commit, rst_n released $phase.7 ns after a ring_clk edge, COMMIT at each edge near it"
      run_case "commit:$phase.7" "$out/commit_$phase.log" $CHECK_SIM srad_top_reset_cross_tb "$out/top.f" \
        +case=commit +phase="$phase"
    done
    continue
  fi
  if [ "$case_name" = events ]; then
    for kind in frame abandon; do
      echo "reset_cross: events, $kind event in each ring_clk cycle over ring_rst_n"
      run_case "events:$kind" "$out/events_$kind.log" $CHECK_SIM srad_top_reset_cross_tb "$out/top.f" \
        +case=events +event="$kind"
      echo "reset_cross: events, $kind event just after ring_rst_n falls as a status request rises"
      run_case "events:$kind:aligned" "$out/events_${kind}_aligned.log" $CHECK_SIM srad_top_reset_cross_tb \
        "$out/top.f" +case=events +event="$kind" +align=1
    done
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
points=""
for entry in "${failed_points[@]}"; do
  points="$points; $entry"
done
verdict FAIL "${#failed[@]} of $runs runs failed (${failed[*]})${points:+, ${points#; }}, first $first_failure"
