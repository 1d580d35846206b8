#!/usr/bin/env bash
# ECO patches on a copy of the RTL and bench
# Usage: eco/apply.sh ECO OUT_DIR, for example eco/apply.sh eco1 build/eco1 or
# eco/apply.sh eco2 build/eco2
set -euo pipefail

eco=$1
out=$2
cd "$(dirname "$0")/.."

# Copy the frozen RTL and bench
rm -rf "$out/rtl" "$out/tb"
mkdir -p "$out/tb"
cp -r rtl "$out/rtl"
cp tb/srad_tb.sv "$out/tb/srad_tb.sv"

# Apply each patch of the ECOs up to this one exactly, with no fuzz. Each
# ECO's patches apply on top of those before it, so eco2 takes eco1's first.
[[ $eco =~ ^eco[1-9]$ ]] || { echo "apply: FAIL unknown ECO $eco"; exit 1; }
for number in $(seq 1 "${eco#eco}"); do
  for patch in eco/*.eco$number.patch; do
    [ -f "$patch" ] || { echo "apply: FAIL no patches eco/*.eco$number.patch"; exit 1; }
    echo "apply: $patch"
    patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d "$out" < "$patch" ||
      { echo "apply: FAIL $patch does not apply"; exit 1; }
  done
done
echo "apply: $out holds the RTL and bench of $eco"
