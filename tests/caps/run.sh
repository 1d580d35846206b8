#!/usr/bin/env bash
# CAPS runs of the bench

# Usage: run.sh SOURCES OUT_DIR EXPECTED, for example
#   run.sh build/eco2 build/checks_x2_fast/caps_default 0x0022
# Runs the bench runs that read CAPS on the patched RTL and bench in SOURCES,
# with the defines of SRAD_DEFINES, and passes when every run passes and
# each of them reads CAPS as EXPECTED.
set -uo pipefail
cd "$(dirname "$0")/../.."

sources=$1
out=$2
expected=$3
start=$SECONDS

verdict() {
  echo "caps $out: $1 ($((SECONDS - start)) s)${2:+: $2}"
  [ "$1" = PASS ]
  exit
}

if [ -z "${CHECK_SIM:-}" ]; then
  verdict FAIL "no simulator command (CHECK_SIM), run it through make"
fi
for file in "$sources/rtl/srad_ring_node.sv" "$sources/tb/srad_tb.sv"; do
  [ -s "$file" ] || verdict FAIL "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# List the patched sources with the defines
echo "caps: RTL and bench of $sources${SRAD_DEFINES:+ with $SRAD_DEFINES}, CAPS expected $expected"
for define in ${SRAD_DEFINES:-}; do
  echo "+define+$define"
done > "$out/files.f"
python3 flow/common/rtl_files.py srad_top "$sources/rtl" | tr ' ' '\n' >> "$out/files.f"
printf '%s\n' sim/asap7_cells.sv sim/fakeram_models.sv "$sources/tb/srad_tb.sv" >> "$out/files.f"

# Run each bench run that reads CAPS, with the period of the product's clock
failed=""
for run in "test=reset_clk" "test=reset_ring" "test=reset_both seed=3" "test=workload" "test=limits"; do
  name=${run// /_}
  log=$out/${name//=/_}.log
  $CHECK_SIM srad_tb "$out/files.f" $(printf '+%s ' $run) +period_ns="${CAPS_PERIOD_NS:-1}" > "$log" 2>&1
  status=$?
  reads=$(grep -c "CAPS reads $expected" "$log")
  wrong=$(grep -m1 -o 'CAPS read 0x[0-9a-f]*, expected 0x[0-9a-f]*' "$log")
  if [ $status -ne 0 ] || ! tail -n 3 "$log" | grep -q '^BENCH PASS'; then
    echo "caps: $run FAIL${wrong:+, $wrong}"
    failed="${failed:-$run}"
  elif [ "$reads" -eq 0 ]; then
    echo "caps: $run FAIL, no read of CAPS as $expected"
    failed="${failed:-$run}"
  else
    echo "caps: $run passed, $reads reads of CAPS as $expected"
  fi
done
if [ -n "$failed" ]; then
  verdict FAIL "first failing run $failed, logs in $out"
fi
verdict PASS
