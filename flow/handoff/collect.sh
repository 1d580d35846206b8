#!/usr/bin/env bash
# Hand-off collection

set -euo pipefail

out=build/handoff
mkdir -p "$out/srad_top" "$out/srad_iter"

# Check that one extraction serves every corner
# Each level's settings name its extraction rules. With one model in them
# the SS, TT and FF parasitics are the same extraction, so the final SPEF is
# given once a corner.
for level in srad_top srad_iter; do
  rules=$(printf 'set flow_corner SS\nsource flow/%s/settings.tcl\nputs $extraction_rules\n' "$level" | tclsh)
  models=$(grep -c '^DensityModel' "$rules")
  if [ "$models" != 1 ]; then
    echo "collect: $rules holds $models extraction models, so each corner needs its own extraction"
    exit 1
  fi
  echo "collect: $level extracted with $rules, one model for every corner"
done

# Copy each level's final layout, netlist and parasitics
for level in srad_top srad_iter; do
  for file in final.odb final.def final.gds final.v; do
    cp "build/$level/$file" "$out/$level/$file"
  done
  for corner in SS TT FF; do
    cp "build/$level/final.spef" "$out/$level/final_$corner.spef"
  done
  echo "collect: $level database, DEF, GDS, netlist and SPEF copied"
done

# Copy the partition's views, the power intent and the bump assignment
cp build/srad_iter/views/srad_iter.lef "$out/srad_iter/"
for corner in SS TT FF; do
  cp "build/srad_iter/views/srad_iter_$corner.lib" "$out/srad_iter/"
done
cp power/srad_top.upf power/srad_top.bumps.csv "$out/srad_top/"
echo "collect: partition views, UPF and bumps copied"

# Hold the bump assignment to the one the layout was built with
if ! cmp -s power/srad_top.bumps.csv build/srad_top/bumps.csv; then
  echo "collect: power/srad_top.bumps.csv differs from build/srad_top/bumps.csv, from which the grid was built"
  exit 1
fi
