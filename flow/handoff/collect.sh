#!/usr/bin/env bash
# Hand-off collection

set -euo pipefail

# Take the product's own build and bump assignment, release 1.0's by default.
# An ECO'd top keeps its base product's partition and bumps, which
# HANDOFF_PARTITION_PRODUCT and HANDOFF_BUMPS give.
suffix=${FLOW_PRODUCT:+_$FLOW_PRODUCT}
out=build/handoff$suffix
bumps=${HANDOFF_BUMPS:-power/srad_top$suffix.bumps.csv}
partition_product=${HANDOFF_PARTITION_PRODUCT-${FLOW_PRODUCT:-}}
partition_dir=build/srad_iter${partition_product:+_$partition_product}
mkdir -p "$out/srad_top" "$out/srad_iter"

# Check that one extraction serves every corner
# Each level's settings name its extraction rules. With one model in them
# the SS, TT and FF parasitics are the same extraction, so the final SPEF is
# given once a corner.
for level in srad_top srad_iter; do
  product=${FLOW_PRODUCT:-}
  [ $level = srad_iter ] && product=$partition_product
  rules=$(printf 'set flow_corner SS\nsource flow/%s/settings.tcl\nputs $extraction_rules\n' "$level" |
    FLOW_PRODUCT=$product tclsh)
  models=$(grep -c '^DensityModel' "$rules")
  if [ "$models" != 1 ]; then
    echo "collect: $rules holds $models extraction models, so each corner needs its own extraction"
    exit 1
  fi
  echo "collect: $level extracted with $rules, one model for every corner"
done

# Copy each level's final layout, netlist and parasitics
for level in srad_top srad_iter; do
  dir=build/srad_top$suffix
  [ $level = srad_iter ] && dir=$partition_dir
  for file in final.odb final.def final.gds final.v; do
    cp "$dir/$file" "$out/$level/$file"
  done
  for corner in SS TT FF; do
    cp "$dir/final.spef" "$out/$level/final_$corner.spef"
  done
  echo "collect: $level database, DEF, GDS, netlist and SPEF copied from $dir"
done

# Copy the partition's views, the power intent and the bump assignment
cp "$partition_dir/views/srad_iter.lef" "$out/srad_iter/"
for corner in SS TT FF; do
  cp "$partition_dir/views/srad_iter_$corner.lib" "$out/srad_iter/"
done
cp power/srad_top.upf "$out/srad_top/"
cp "$bumps" "$out/srad_top/srad_top.bumps.csv"
echo "collect: partition views, UPF and bumps copied"

# Hold the bump assignment to the one the layout was built with
if ! cmp -s "$bumps" "build/srad_top$suffix/bumps.csv"; then
  echo "collect: $bumps differs from build/srad_top$suffix/bumps.csv, from which the grid was built"
  exit 1
fi
