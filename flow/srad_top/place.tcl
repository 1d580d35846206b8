# srad_top placement

source flow/common/platform.tcl
source flow/common/sdc.tcl
source flow/srad_top/settings.tcl
foreach hooks {FLOW_HOOKS TOP_HOOKS} {
  if {[info exists ::env($hooks)]} {
    source $::env($hooks)
  }
}
read_liberty $partition_lib
read_db $build_dir/4_pdn.odb

# Leave out buffering against switching neighbours, which no limit asks for
if {[info commands skip_noise_repair] ne ""} {
  skip_noise_repair
}

read_sdc [derive_sdc $sdc_func $sdc_flow $sdc_flow_dropped $sdc_flow_added]
flow_wires
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Find the clamps of each partition
# A clamp is the gate that a partition output drives. It belongs in the
# channel towards the partition that it feeds, and the clamps on the last
# partition's link in the output strip, near the link's pins.
proc partition_box {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [partition_box u_iter0] x0l y0l x0h y0h
lassign [partition_box u_iter1] x1l y1l x1h y1h
lassign [partition_box u_iter2] x2l y2l x2h y2h
lassign [partition_box u_iter3] x3l y3l x3h y3h
set core [$block getCoreArea]
set channel_boxes [dict create \
  u_iter0,u_iter1 [list $x0l $y1h $x1h $y0l] \
  u_iter1,u_iter2 [list $x1h $y1l $x2l $y1h] \
  u_iter2,u_iter3 [list $x2h $y2l $x3l $y2h] \
  u_iter3,out [list $x3h [um [$core yMin]] [um [$core xMax]] $y3h]]
set clamps [dict create]
set pins [dict create]
set kept_clamps 0
set fences [dict create]
proc add_pin {key iterm} {
  set box [$iterm getBBox]
  dict lappend ::pins $key [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
foreach sender $partitions {
  foreach iterm [[$block findInst $sender] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set clamp [$load getInst]
      if {![$load isInputSignal] || [[$clamp getMaster] isBlock]} {
        continue
      }
      set key ""
      foreach output [$clamp getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach far [[$output getNet] getITerms] {
          set receiver [[$far getInst] getName]
          if {$receiver in $partitions && $receiver ne $sender} {
            set key [join [lsort [list $sender $receiver]] ,]
            add_pin $key $far
          }
        }
      }
      if {$key eq "" && $sender eq [lindex $partitions end] && [string match "out_*" [[$iterm getMTerm] getName]]} {
        set key $sender,out
      }
      if {[dict exists $channel_boxes $key]} {
        dict set clamps $key [$clamp getName] $clamp
        add_pin $key $iterm
      }

      # Keep the net from the partition to its clamp as it is. Repair would
      # otherwise fold a clamp into the logic behind it and read the
      # partition output directly, which the isolation must never do.
      [$iterm getNet] setDoNotTouch 1
      incr kept_clamps
    }
  }
}
puts "place: $kept_clamps clamp inputs kept"

# Hold each group of clamps in its channel by the link's pins
# The fence covers the channel only within clamp_reach of the link's pins,
# or the end of the channel nearest to them, since no other cell may enter
# it.
proc clip_span {low high channel_low channel_high} {
  set low [expr {$low - $::clamp_reach}]
  set high [expr {$high + $::clamp_reach}]
  if {$high < $channel_low + $::clamp_reach} {
    return [list $channel_low [expr {min($channel_high, $channel_low + $::clamp_reach)}]]
  }
  if {$low > $channel_high - $::clamp_reach} {
    return [list [expr {max($channel_low, $channel_high - $::clamp_reach)}] $channel_high]
  }
  return [list [expr {max($low, $channel_low)}] [expr {min($high, $channel_high)}]]
}
dict for {key members} $clamps {
  set name "clamps_[string map {, _} $key]"
  set xs {}
  set ys {}
  foreach {xl yl xh yh} [dict get $pins $key] {
    lappend xs $xl $xh
    lappend ys $yl $yh
  }
  lassign [dict get $channel_boxes $key] cxl cyl cxh cyh
  lassign [clip_span [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $cxl $cxh] xl xh
  lassign [clip_span [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $cyl $cyh] yl yh
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $xl] [dbu $yl] [dbu $xh] [dbu $yh]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  dict for {clamp_name clamp} $members {
    $group addInst $clamp
  }
  puts [format "%d clamps in %s (%.1f %.1f %.1f %.1f)" [dict size $members] $name $xl $yl $xh $yh]
  dict set fences $key [list $xl $yl $xh $yh]
}

# Keep the rest of the channels, the elbow and the gap over the south leg
# for the links
# Soft blockages keep global placement out of them, so that the hub stays in
# the inner strip, while repair and legalising may still put buffers there.
# At the elbow the links into u_iter0 and out of u_iter1 pass one another;
# without the blockage the ring node's registers and the delay cells that
# ring_clk's 300 ps hold uncertainty asks for settled there. The west
# channel stays open up to the link input of u_iter0, for the ports at its
# mouth and the header registers.
set side [um [[$block getDieArea] xMax]]
set gap_top [expr {$side / 2 - $core_margin}]
set keep_clear [list \
  [list $x1h $y1l $x2l [lindex [dict get $fences u_iter1,u_iter2] 1]] \
  [list $x2h $y2l $x3l [lindex [dict get $fences u_iter2,u_iter3] 1]] \
  [list $x2l $y2h $x3h $gap_top] \
  [list [expr {$x0h - $elbow_reach}] $y1h $x2l $y0l]]
foreach box $keep_clear {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {dbu $value}]]
  $blockage setSoft
  puts [format "place: soft blockage (%.1f %.1f %.1f %.1f)" {*}$box]
}

# Buffer the ports. The scan enable gets a port buffer of its own, from
# which repair builds its tree.
buffer_ports
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_en -buffer_name scan_en_input \
  -net_name scan_en_buffered

# Place the cells for timing, then stitch the chains by where the
# flip-flops landed
global_placement -timing_driven -density $place_density
write_db $build_dir/5_1_global.odb
write_def $build_dir/5_1_global.def
if {[info exists spare_kit]} {
  source flow/srad_top/spares.tcl
}
source flow/srad_top/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# Repair and legalise
# The synchronous reset and the SRAM read data cross the whole L to the
# output strip, so setup is repaired here already, ahead of the clock tree.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
puts [format "place: before setup repair WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
repair_timing -setup
detailed_placement
check_placement
global_connect
write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def

# Report the placed timing at the slow corner
# Derates and uncertainty come from the constraints.
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/5_place_setup.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $report_dir/5_place_ends.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/5_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_place_drv.txt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
foreach clock {clk ring_clk} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack -to [all_registers -clock $clock]]
  if {[llength $paths]} {
    puts [format "place: hold WNS on %s %.1f ps" $clock [get_property [lindex $paths 0] slack]]
  }
}

# Count the top's cells and how full its rows are
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]
puts [format "place: %d cells, %.1f um2 in %.1f um2 of rows (%.1f%%), macros %.1f um2" \
  $cell_count $cell_area $row_area [expr {100 * $cell_area / $row_area}] $macro_area]

# Estimate the static drop of VDD_AO from its bumps
# The kit gives M8 and M9 no resistance, so they take the extraction rules'
# values here. Cell power is the slow corner's at default activity, so the
# figure only ranks floorplans; sign-off judges the drop.
foreach {layer resistance} $mesh_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_pdnsim_net_voltage -net VDD_AO -voltage $supply_volts
analyze_power_grid -net VDD_AO -vsrc $build_dir/sources_VDD_AO.csv -voltage_file $report_dir/5_place_VDD_AO.csv

# Estimate the drop of VDD_SRAD and VSS with every partition at its
# expected power, since the partitions have no power of their own here
foreach name $partitions {
  set_pdnsim_inst_power -inst $name -power [expr {$partition_power_mw * 1e-3}]
}
set_pdnsim_net_voltage -net VDD_SRAD -voltage $supply_volts
analyze_power_grid -net VDD_SRAD -vsrc $build_dir/sources_VDD_SRAD.csv -voltage_file $report_dir/5_place_VDD_SRAD.csv
analyze_power_grid -net VSS -vsrc $build_dir/sources_VSS.csv -voltage_file $report_dir/5_place_VSS.csv

# Report the worst drop of each clamp bank, which stand in the channels
foreach net {VDD_AO VSS} {
  set worst [dict create]
  set fh [open $report_dir/5_place_$net.csv]
  gets $fh
  while {[gets $fh line] >= 0} {
    set fields [split $line ,]
    set bank [lindex [split [lindex $fields 0] .] 0]
    if {![string match u_clamp* $bank]} {
      continue
    }
    set volts [lindex $fields end]
    set drop [expr {$net eq "VSS" ? $volts : $supply_volts - $volts}]
    if {![dict exists $worst $bank] || $drop > [dict get $worst $bank]} {
      dict set worst $bank $drop
    }
  }
  close $fh
  dict for {bank drop} $worst {
    puts [format "place: %s drop at %s %.3f%%" $net $bank [expr {100.0 * $drop / $supply_volts}]]
  }
}

# Estimate congestion in the channels by a trial global route
# The clock nets are left out, since their trees come later.
global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose \
  -congestion_report_file $report_dir/5_place_congestion.rpt
