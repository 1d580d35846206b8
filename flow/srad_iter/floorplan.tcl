# srad_iter floorplan

source flow/common/platform.tcl
source flow/srad_iter/settings.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $sdc_func

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count the cell area, flip-flops at the size of their scan twins
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(.*)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Count the spare cells in, as placed cells
set spare_clusters 0
set spare_area 0.0
if {[info exists spare_kit]} {
  source flow/common/spares.tcl
  set kit_area [spare_kit_area $spare_kit]
  set spare_clusters [expr {round($spare_share * $cell_area / $kit_area)}]
  set spare_area [expr {$spare_clusters * $kit_area}]
  puts [format "floorplan: %d spare clusters of %.3f um2, %.1f um2" $spare_clusters $kit_area $spare_area]
}

# Size the core for the target utilization, on the site and row grid
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {[$found getWidth] / double($dbu)}]
    set row_height [expr {[$found getHeight] / double($dbu)}]
  }
}
set core_area [expr {($cell_area + $spare_area + $macro_area) / $target_utilization}]
set height [expr {sqrt($core_area * $aspect_ratio)}]
set width [expr {$core_area / $height}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $width $height]

# Keep the rails off the die's edge, where they would become pins
set left $core_margin
set bottom $core_margin
set right [expr {$core_margin + $width}]
set top [expr {$core_margin + $height}]
initialize_floorplan -site $site -core_area "$left $bottom $right $top" \
  -die_area "0 0 [expr {$right + $core_margin}] [expr {$top + $core_margin}]"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
flow_wires
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer

# Find the macros by master
proc macros_of {macros name} {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set intensity [macros_of $macros fakeram_256x64]
set conductance [macros_of $macros fakeram7_256x32]
if {[llength $intensity] != 5 || [llength $conductance] != 2} {
  error "floorplan: expected 5 intensity and 2 conductance macros, found [llength $intensity] and [llength $conductance]"
}

# Put macros on 2.16 um from the die's corner, where the rows meet the M4
# tracks of their pins
set macro_step 2.16
proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}
proc size_of {inst side} {
  expr {[[$inst getMaster] get$side] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set ram_width [size_of [lindex $intensity 0] Width]
set ram_height [size_of [lindex $intensity 0] Height]
set cond_width [size_of [lindex $conductance 0] Width]
set slot [expr {ceil(($ram_height + $macro_gap) / $macro_step) * $macro_step}]
set top_y [snap_down [expr {$top - $macro_top_gap - $ram_height}] $macro_step]
set east_x [expr {$left + [snap_down [expr {$width - $ram_width}] $site_width]}]

# Place the intensity column on the west edge, mirrored so that its pins face the spine
foreach inst [lrange $intensity 0 2] row {0 1 2} {
  place_macro -macro_name [$inst getName] -location "$left [expr {$top_y - $row * $slot}]" \
    -orientation MY -exact
}

# Place the conductance pair at the north end of the east column, beside the
# output link. The outer macro's pins face the back of the inner one across a
# gap that is kept free of rows for their wires.
set cond_gap $macro_pin_keepout
set outer_x [expr {$left + [snap_down [expr {$width - $cond_width}] $site_width]}]
set inner_x [expr {$left + [snap_down [expr {$width - 2 * $cond_width - $cond_gap}] $site_width]}]
place_macro -macro_name [[lindex $conductance 0] getName] -location "$inner_x $top_y" \
  -orientation R0 -exact
place_macro -macro_name [[lindex $conductance 1] getName] -location "$outer_x $top_y" \
  -orientation R0 -exact

# Place the rest of the intensity macros below them
foreach inst [lrange $intensity 3 4] row {1 2} {
  place_macro -macro_name [$inst getName] -location "$east_x [expr {$top_y - $row * $slot}]" \
    -orientation R0 -exact
}

# Keep cells off the macros, wider at the sides, where the pins face the
# spine. The outer sides lie on the core's edge, so their margin costs nothing.
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set keepout [expr {round($macro_pin_keepout * $dbu)}]
  set halo [expr {round($macro_row_halo * $dbu)}]
  $inst setHalo $keepout $halo $keepout $halo
}

# Place the taps, leaving no row piece beside a macro too short for one
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_pin_keepout -halo_width_y $macro_row_halo -row_min_width 14

# Save
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
set fh [open $build_dir/floorplan.txt w]
puts $fh [format "die %.3f %.3f" [expr {$right + $core_margin}] [expr {$top + $core_margin}]]
puts $fh [format "core %.3f %.3f %.3f %.3f" $left $bottom $right $top]
puts $fh [format "cell_area %.1f" $cell_area]
puts $fh [format "macro_area %.1f" $macro_area]
if {$spare_clusters} {
  puts $fh [format "spare_clusters %d" $spare_clusters]
  puts $fh [format "spare_area %.1f" $spare_area]
}
close $fh
puts "floorplan: done"
