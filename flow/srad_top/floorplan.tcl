# srad_top floorplan

source flow/common/platform.tcl
source flow/srad_top/settings.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# Read the partition abstract and the netlist
read_lef $partition_lef
read_liberty $partition_lib
read_verilog $netlist
link_design $design
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Size the outline from the partition
# W and H are the partition's width and height as placed in N. The west leg
# stacks u_iter1, a channel and u_iter0; the south leg holds the ring
# corridor, three partitions, two channels and the output strip; the inner
# strip of the west leg and the gap above the south leg take what is left.
set partition_master_db [[ord::get_db] findMaster $partition_master]
if {$partition_master_db eq "NULL"} {
  error "no LEF of $partition_master"
}
set W [um [$partition_master_db getWidth]]
set H [um [$partition_master_db getHeight]]
set m $core_margin
set side_west_leg [expr {2 * $m + 2 * $H + $channel}]
set side_south_leg [expr {2 * $m + $ring_corridor + 3 * $W + 2 * $channel + $output_strip_min}]
set side_inner_strip [expr {2 * ($m + $W + $inner_strip_min)}]
set side_north_gap [expr {2 * ($m + $H + $north_gap_min)}]
set S [tcl::mathfunc::max $side_west_leg $side_south_leg $side_inner_strip $side_north_gap]
set S [expr {ceil($S / $outline_step - 1e-6) * $outline_step}]
set half [expr {$S / 2}]
puts [format "partition %.3f x %.3f um, outline side %.2f um (legs %.2f, %.2f, %.2f, %.2f)" \
  $W $H $S $side_west_leg $side_south_leg $side_inner_strip $side_north_gap]

# Make the L-shaped die and core
# The receive beamformer takes the north-east quadrant, so both outlines are
# polygons and no row, pin or strap is made there.
set die [list 0 0 $S 0 $S $half $half $half $half $S 0 $S]
set inner_x [expr {$half - $m}]
set core [list $m $m [expr {$S - $m}] $m [expr {$S - $m}] $inner_x $inner_x $inner_x $inner_x [expr {$S - $m}] $m [expr {$S - $m}]]
initialize_floorplan -site $site -die_area $die -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
flow_wires
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the partitions along the outer edges in data-flow order
# u_iter0 is turned R180 so that its link output comes to the west end of
# the channel below it and its link input to the inner corner by the hub.
# The placer shifts each partition by a fraction of a track so that its
# pins lie on the routing tracks.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set x_iter1 [expr {$m + [snap $ring_corridor $site_width]}]
set y_iter0 [expr {$m + [snap [expr {$H + $channel}] $row_height]}]
set x_iter2 [expr {$x_iter1 + [snap [expr {$W + $channel}] $site_width]}]
set x_iter3 [expr {$x_iter2 + [snap [expr {$W + $channel}] $site_width]}]
set partition_place [dict create \
  u_iter0 [list $m $y_iter0 R180] \
  u_iter1 [list $x_iter1 $m R0] \
  u_iter2 [list $x_iter2 $m R0] \
  u_iter3 [list $x_iter3 $m R0]]
foreach name $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
    error "$name is not an instance of $partition_master"
  }
  lassign [dict get $partition_place $name] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
set partition_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    incr partition_count
  }
}
if {$partition_count != [llength $partitions]} {
  error "the netlist has $partition_count partitions, the floorplan places [llength $partitions]"
}

# Report the strips and channels that the partitions leave
proc bbox_um {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [bbox_um u_iter0] x0l y0l x0h y0h
lassign [bbox_um u_iter1] x1l y1l x1h y1h
lassign [bbox_um u_iter2] x2l y2l x2h y2h
lassign [bbox_um u_iter3] x3l y3l x3h y3h
set output_strip [list $x3h $m [expr {$S - $m}] [expr {$half - $m}]]
set inner_strip [list $x0h $y0l $inner_x [expr {$S - $m}]]
puts [format "channels %.2f (u_iter0-u_iter1), %.2f (u_iter1-u_iter2), %.2f (u_iter2-u_iter3) um" \
  [expr {$y0l - $y1h}] [expr {$x2l - $x1h}] [expr {$x3l - $x2h}]]
puts [format "output strip %.2f um, inner strip %.2f um, gap over the south leg %.2f um" \
  [expr {$S - $m - $x3h}] [expr {$inner_x - $x0h}] [expr {$half - $m - $y1h}]]

# Find the staging SRAMs by what they connect to
# An input staging SRAM writes what came in on s_axis_tdata, an output
# staging SRAM is read out to m_axis_tdata. The search stops at macros and
# partitions, so a few bits and levels of logic suffice.
proc reaches_port {iterm pattern backward depth} {
  set nets [list [$iterm getNet]]
  set seen {}
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
          return 1
        }
      }
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          continue
        }
        if {$backward && [$other isOutputSignal]} {
          foreach input [[$other getInst] getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        } elseif {!$backward && [$other isInputSignal]} {
          foreach output [[$other getInst] getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}
set input_srams {}
set output_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set is_input 0
  set is_output 0
  foreach bit {0 1 2 3} {
    set is_input [expr {$is_input || [reaches_port [$inst findITerm "wd_in\[$bit\]"] "s_axis_tdata*" 1 $sram_search_depth]}]
    set is_output [expr {$is_output || [reaches_port [$inst findITerm "rd_out\[$bit\]"] "m_axis_tdata*" 0 $sram_search_depth]}]
  }
  if {$is_input && !$is_output} {
    lappend input_srams $inst
  } elseif {$is_output && !$is_input} {
    lappend output_srams $inst
  } else {
    error "[$inst getName] is not clearly input or output staging (input $is_input, output $is_output)"
  }
}
if {[llength $input_srams] != 2 || [llength $output_srams] != 2} {
  error "expected two input and two output staging SRAMs, found [llength $input_srams] and [llength $output_srams]"
}
set input_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $input_srams]
set output_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $output_srams]

# Place the input staging SRAMs at the north end of the inner strip
# Their pins face each other across the strip, so the stream register,
# the statistics and the hub sit between them and below.
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_w [um [$sram_master_db getWidth]]
set sram_h [um [$sram_master_db getHeight]]
set y_sram_in [expr {$S - $m - $sram_halo - $sram_h}]
place_macro -macro_name [[lindex $input_srams 0] getName] \
  -location [list [expr {$x0h + $sram_halo}] $y_sram_in] -orientation MY
place_macro -macro_name [[lindex $input_srams 1] getName] \
  -location [list [expr {$inner_x - $sram_halo - $sram_w}] $y_sram_in] -orientation R0

# Place the output staging SRAMs in the output strip, by the output pins
# Their pins face u_iter3, whose link data they take, and the read data
# crosses them above M4 to the output register at the east edge.
set x_sram_out [expr {$S - $m - $sram_halo - $sram_w}]
set y_middle [expr {$half / 2}]
place_macro -macro_name [[lindex $output_srams 0] getName] \
  -location [list $x_sram_out [expr {$y_middle + $sram_halo / 2}]] -orientation R0
place_macro -macro_name [[lindex $output_srams 1] getName] \
  -location [list $x_sram_out [expr {$y_middle - $sram_halo / 2 - $sram_h}]] -orientation R0
foreach inst [concat $input_srams $output_srams] {
  $inst setPlacementStatus FIRM
  puts [format "%s %s at (%.2f, %.2f) %s" [expr {$inst in $input_srams ? "input staging" : "output staging"}] \
    [$inst getName] [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]] [$inst getOrient]]
}

# Keep cells off the macros, further on the SRAMs' pin side
# An SRAM's pins all lie on one edge on M4, so its halo is wider there to
# leave room for the hold buffers that its inputs will need.
foreach name $partitions {
  set halo [expr {round($partition_halo * $dbu)}]
  [$block findInst $name] setHalo $halo $halo $halo $halo
}
foreach inst [concat $input_srams $output_srams] {
  set halo [expr {round($sram_halo * $dbu)}]
  set keepout [expr {round($sram_pin_keepout * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    $inst setHalo $halo $halo $keepout $halo
  } else {
    $inst setHalo $keepout $halo $halo $halo
  }
}

# Cut the rows round the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# Place the pins by interface
# The input stream enters at the tip of the west leg over the inner strip,
# the output stream leaves at the tip of the south leg over the output
# strip, the ring and power handshake enter on the west edge near the
# south-west corner, and clock, reset and test at the mouth of the channel
# between u_iter0 and u_iter1. No pin goes on the two edges that face the
# beamformer.
proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}
set input_stream [port_names {s_axis_*}]
set output_stream [port_names {m_axis_*}]
set ring_and_power [port_names {ring_* pm_*}]
set clock_and_test [port_names {clk rst_n test_mode scan_en scan_in* scan_out*}]
set inset $stream_pin_inset
set_io_pin_constraint -pin_names $input_stream -region [format "top:%.2f-%.2f" [expr {$x0h + $inset}] [expr {$inner_x - $inset}]]
set_io_pin_constraint -pin_names $output_stream -region [format "right:%.2f-%.2f" [expr {$m + $inset}] [expr {$half - $m - $inset}]]
set_io_pin_constraint -pin_names $ring_and_power -region [format "left:%.2f-%.2f" {*}$ring_pin_span]
set_io_pin_constraint -pin_names $clock_and_test -region [format "left:%.2f-%.2f" $y1h $y0l]
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
set placed 0
foreach bterm [$block getBTerms] {
  incr placed [expr {[$bterm getFirstPinPlacementStatus] ne "NONE"}]
}
puts "placed $placed of [llength [$block getBTerms]] pins"

# Save the floorplan
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
set report [open $build_dir/floorplan.txt w]
puts $report [format "side %.2f\nhalf %.2f\npartition %.3f %.3f" $S $half $W $H]
foreach name $partitions {
  set inst [$block findInst $name]
  puts $report [format "%s %.3f %.3f %s" $name {*}[lrange [bbox_um $name] 0 1] [$inst getOrient]]
}
puts $report "output_strip $output_strip"
puts $report "inner_strip $inner_strip"
close $report
