# srad_top views for chip integration, one corner a session

source flow/common/platform.tcl
source flow/common/sdc.tcl
source flow/srad_top/settings.tcl
foreach hooks {FLOW_HOOKS TOP_HOOKS} {
  if {[info exists ::env($hooks)]} {
    source $::env($hooks)
  }
}
set handoff_dir build/handoff$product_suffix/srad_top
set work_dir build/handoff_work$product_suffix/views
file mkdir $handoff_dir $work_dir

# Read the final layout with the partition's view of this corner
read_liberty [dict get $partition_libs $flow_corner]
read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the wires as the final stage extracted them, ahead of the
# constraints, whose budgets refer to a register picked by its clock latency.
# The kit has one set of extraction rules for every corner.
flow_wires
read_spef $build_dir/final.spef

# Read the functional constraints without drivers, against the built trees.
# A driver on a clock port would enter every arc of the view. The derates
# stay, since the writer folds them into the setup and hold arcs, which chip
# timing does not derate again, and leaves the delay arcs to the chip's own
# derates. Each corner has a session of its own, since with several loaded
# the fast view gets the slow corner's delays.
set ::clock_tree_built 1
read_sdc [derive_sdc $sdc_func $work_dir/$design.$flow_corner.sdc {^\s*set_driving_cell}]
set_propagated_clock [all_clocks]

# Write the timing view
write_timing_model -library_name ${design}_$flow_corner -cell_name $design $handoff_dir/${design}_$flow_corner.lib
puts "views: $handoff_dir/${design}_$flow_corner.lib written"

# Write the abstract once
# Every layer in use is blocked over the die's bounding box, which
# flow/handoff/lef_outline.py then cuts to the L.
if {$flow_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $work_dir/$design.abstract.lef

  # Give the outline and the supply pins where the bumps land
  # A bump's pin is each M9 strap of its net under its pad, cut to the pad's
  # height, which are the same straps that feed sign-off's power analysis.
  set out [open $work_dir/$design.outline.txt w]
  set points [lmap point [[$block getDieAreaPolygon] getPoints] {
    format "%.3f %.3f" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
  }]
  puts $out "die [join $points { }]"
  set reach [expr {$bump_pad / 2}]
  # An ECO'd top's settings name its base product's bump list
  if {![info exists bump_list]} {
    set bump_list power/srad_top$product_suffix.bumps.csv
  }
  set csv [open $bump_list]
  gets $csv
  set bumps 0
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] name net x y
    set shapes 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
          continue
        }
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
        set low [expr {max($y - $reach, [$shape yMin] / double($dbu))}]
        set high [expr {min($y + $reach, [$shape yMax] / double($dbu))}]
        if {abs($centre - $x) > $reach || $high - $low < $reach} {
          continue
        }
        puts $out [format "pin %s %s M9 %.3f %.3f %.3f %.3f" $net $name \
          [expr {[$shape xMin] / double($dbu)}] $low [expr {[$shape xMax] / double($dbu)}] $high]
        incr shapes
      }
    }
    if {$shapes == 0} {
      error "views: bump $name of $net has no M9 strap of its net under its pad"
    }
    incr bumps
  }
  close $csv
  close $out
  puts "views: abstract and the supply pins of $bumps bumps written to $work_dir"
}
