#!/usr/bin/env bash
# Runs the locked bench with the survivors' probe bound into the RTL, at the
# lane count given, and prints the probe's counts for every bench run.
# Usage: tests/probes/run.sh LANES OUT_DIR (PROBE_TESTS="..." picks bench runs)
set -euo pipefail

lanes=$1
out=$2
cd "$(dirname "$0")/../.."
mkdir -p "$out"

rtl=$(python3 flow/common/rtl_files.py srad_top rtl)
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe \
  --prefix Vprobe --top-module srad_tb -o probe --x-initial unique --x-assign unique \
  -DSRAD_LANES="$lanes" -Itb -Irtl -I. sim/asap7_cells.sv sim/fakeram_models.sv $rtl tb/srad_tb.sv \
  tests/probes/survivors_probe.sv --build -j 4 > "$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; echo "probe: build FAILED"; exit 1; }

status=0
tests=${PROBE_TESTS:-workload stall volumes powerdown handover single frame commit limits reset_clk reset_ring reset_both}
for test in $tests; do
  if ! "$out/obj/probe" +verilator+seed+1 +test=$test +period_ns=1 > "$out/$test.log" 2>&1; then
    echo "probe: run $test FAILED"
    status=1
  fi
  grep '^probe ' "$out/$test.log" | sed "s/^/$test: /" || { echo "probe: run $test printed no counts"; status=1; }
done
exit $status
