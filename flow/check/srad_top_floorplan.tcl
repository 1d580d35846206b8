# srad_top floorplan check

source flow/common/platform.tcl
source flow/srad_top/settings.tcl

# Targets of the specification
set channel_max 12.0
set top_signal_layer M7
set top_supply_layer M9
set row_utilization_max 0.70
set channel_utilization_max 0.80
set orientations {u_iter0 R180 u_iter1 R0 u_iter2 R0 u_iter3 R0}
set spare_spacing_max 25.0
# A cluster's cells stand within a few rows of its centre, far less than the
# spacing, so a cell beyond this has left its cluster
set spare_cluster_radius 6.0

set check_routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]

read_lef $partition_lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "check: pass  $message"
  } else {
    puts "check: FAIL  $message"
    incr ::failures
  }
}

# Check the outline: a square less its north-east quadrant
set die [$block getDieArea]
set S [um [$die xMax]]
set half [expr {$S / 2}]
set polygon [lmap point [[$block getDieAreaPolygon] getPoints] {list [um [lindex $point 0]] [um [lindex $point 1]]}]
set corners [lsort [lmap point $polygon {format "%.3f,%.3f" {*}$point}]]
set expected [lsort [lmap {x y} [list 0 0 $S 0 $S $half $half $half $half $S 0 $S] {format "%.3f,%.3f" $x $y}]]
check [expr {[um [$die xMin]] == 0 && [um [$die yMin]] == 0 && [um [$die yMax]] == $S && $corners eq $expected}] \
  [format "outline is an L of side %.2f um with legs of %.2f um" $S $half]
proc in_quadrant {xl yl xh yh} {
  return [expr {$xh > $::half + 1e-6 && $yh > $::half + 1e-6 && $xl < $::S && $yl < $::S}]
}

# Check the partitions' places and orientations
set boxes {}
foreach name $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
    check 0 "$name is a placed $partition_master"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  check [expr {[$inst getOrient] eq [dict get $orientations $name]}] \
    "$name is placed [$inst getOrient], expected [dict get $orientations $name]"
}
if {[dict size $boxes] == 4} {
  lassign [dict get $boxes u_iter0] x0l y0l x0h y0h
  lassign [dict get $boxes u_iter1] x1l y1l x1h y1h
  lassign [dict get $boxes u_iter2] x2l y2l x2h y2h
  lassign [dict get $boxes u_iter3] x3l y3l x3h y3h
  set core [$block getCoreArea]
  set core_xl [um [$core xMin]]
  set core_yl [um [$core yMin]]
  # Allow the shift that puts a partition's pins on the routing tracks
  set touch 0.5
  check [expr {$x0l - $core_xl < $touch && $y0l > $half && $x0h <= $half}] "u_iter0 lies against the west edge in the north end of the west leg"
  check [expr {$y1l - $core_yl < $touch && $x1l - $core_xl <= $channel_max && $y1h <= $half}] "u_iter1 lies in the south-west corner below u_iter0"
  check [expr {$y2l - $core_yl < $touch && $y3l - $core_yl < $touch && $x2l > $x1h && $x3l > $x2h && $y2h <= $half && $y3h <= $half}] \
    "u_iter2 and u_iter3 lie along the south leg east of u_iter1 in that order"
  foreach {label gap} [list "u_iter0-u_iter1" [expr {$y0l - $y1h}] "u_iter1-u_iter2" [expr {$x2l - $x1h}] \
    "u_iter2-u_iter3" [expr {$x3l - $x2h}] "ring corridor west of u_iter1" [expr {$x1l - $core_xl}]] {
    check [expr {$gap > 0 && $gap <= $channel_max}] [format "%s is %.2f um wide, at most %.1f" $label $gap $channel_max]
  }
}

# Check that nothing lies over the beamformer
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_quadrant [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
    lappend intruders [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[in_quadrant [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]} {
        lappend intruders "[$net getName] wire"
      }
    }
  }
}
check [expr {![llength $intruders]}] "nothing in the beamformer quadrant [lrange $intruders 0 4]"

# Check the pins by interface and their layers
# Each interface has its edge and span; no pin may stand on the two inner
# edges that face the beamformer.
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set reach 0.5
  set side inner
  if {$x < $reach} {
    set side west
  } elseif {$y < $reach} {
    set side south
  } elseif {$x > $::S - $reach && $y <= $::half} {
    set side east
  } elseif {$y > $::S - $reach && $x <= $::half} {
    set side north
  }
  return [list $side $x $y]
}
set layer_order [lmap layer [$tech getLayers] {$layer getName}]
proc above {layer limit} {
  return [expr {[lsearch $::layer_order $layer] > [lsearch $::layer_order $limit]}]
}
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [pin_side $bterm] side x y
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[above [[$box getTechLayer] getName] $top_signal_layer]} {
      lappend high_pins $name
    }
  }
  if {[string match s_axis_* $name]} {
    set ok [expr {$side eq "north" && $x >= $x0h}]
  } elseif {[string match m_axis_* $name]} {
    set ok [expr {$side eq "east" && $y <= $half}]
  } elseif {[string match ring_* $name] || [string match pm_* $name]} {
    set ok [expr {$side eq "west" && $y <= $y1h}]
  } else {
    set ok [expr {$side eq "west" && $y >= $y1h && $y <= $y0l}]
  }
  if {!$ok} {
    lappend misplaced [format "%s on the %s edge at (%.1f, %.1f)" $name $side $x $y]
  }
}
check [expr {![llength $misplaced]}] "every pin on its interface's edge [lrange $misplaced 0 4]"
check [expr {![llength $high_pins]}] "no pin above $top_signal_layer [lrange $high_pins 0 4]"

# Check the layers of wires and of the flow's settings, and that no routed
# wire reaches over the beamformer
set high_wires {}
set quadrant_wires {}
set routed_nets 0
set unrouted_nets {}
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $top_supply_layer : $top_signal_layer}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [above [[$shape getTechLayer] getName] $limit]} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set high 0
    set over 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {!$high && $layer ne "NULL" && [above [$layer getName] $limit]} {
        lappend high_wires [$net getName]
        set high 1
      }
      if {!$over && $opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {[um $x] > $half + 1e-6 && [um $y] > $half + 1e-6} {
          lappend quadrant_wires [$net getName]
          set over 1
        }
      }
    }
  } elseif {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted_nets [$net getName]
  }
}
check [expr {![llength $high_wires]}] "signal wires up to $top_signal_layer, supply up to $top_supply_layer [lrange $high_wires 0 4]"
check [expr {![llength $quadrant_wires]}] "no routed wire over the beamformer quadrant [lrange $quadrant_wires 0 4]"
check [expr {![above [lindex [split $signal_layers -] 1] $top_signal_layer]}] "the flow routes signals on $signal_layers"
check [expr {![above $top_routing_layer $top_signal_layer]}] "the router's top layer $top_routing_layer is at most $top_signal_layer"
if {$check_routed} {
  check [expr {$routed_nets > 0 && ![llength $unrouted_nets]}] \
    "$routed_nets nets routed, none left open [lrange $unrouted_nets 0 4]"
}

# Check that the partitions are joined to VDD_SRAD and VSS alone
# Their grids end in M6 pins; the top's own supply, VDD_AO, may pass over
# them only on the mesh above M7.
set joins {}
foreach name $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "none" : [$net getName]}]
      if {$net_name ne [expr {$pin eq "VSS" ? "VSS" : "VDD_SRAD"}]} {
        lappend joins "$name/$pin on $net_name"
      }
    }
  }
}
set low_ao {}
set ao_net [$block findNet VDD_AO]
if {$ao_net ne "NULL"} {
  foreach swire [$ao_net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [above [[$shape getTechLayer] getName] $top_signal_layer]} {
        continue
      }
      dict for {name box} $boxes {
        lassign $box pxl pyl pxh pyh
        if {[um [$shape xMin]] < $pxh - 1e-6 && [um [$shape xMax]] > $pxl + 1e-6 &&
            [um [$shape yMin]] < $pyh - 1e-6 && [um [$shape yMax]] > $pyl + 1e-6} {
          lappend low_ao "[[$shape getTechLayer] getName] over $name"
        }
      }
    }
  }
}
check [expr {![llength $joins] && ![llength $low_ao]}] \
  "partitions joined to VDD_SRAD and VSS alone [lrange $joins 0 3] [lrange [lsort -unique $low_ao] 0 3]"
check [expr {$channel <= $channel_max}] "the flow's channel setting $channel um is at most $channel_max"

# Check the staging SRAMs' places
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend srams [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set in_inner 0
set in_output 0
foreach sram $srams {
  lassign $sram name xl yl xh yh
  incr in_inner [expr {$xl >= $x0h && $xh <= $half && $yl >= $y0l}]
  incr in_output [expr {$xl >= $x3h && $yh <= $half}]
}
check [expr {[llength $srams] == 4 && $in_inner == 2 && $in_output == 2}] \
  "two staging SRAMs in the inner strip, two in the output strip ($in_inner, $in_output)"

# Check that each partition's clamps stand between it and the block it feeds
# A clamp is a cell that a partition output drives; it must lie in the
# channel to the neighbour that it feeds, or for the last partition's link
# in the output strip.
set clamp_boxes [dict create \
  u_iter0,u_iter1 [list $x0l $y1h $x1h $y0l] \
  u_iter1,u_iter2 [list $x1h $y1l $x2l $y1h] \
  u_iter2,u_iter3 [list $x2h $y2l $x3l $y2h] \
  u_iter3,out [list $x3h 0 $S $half]]
set stray {}
set clamp_count 0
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
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach far [[$output getNet] getITerms] {
            set receiver [[$far getInst] getName]
            if {$receiver in $partitions && $receiver ne $sender} {
              set key [join [lsort [list $sender $receiver]] ,]
            }
          }
        }
      }
      if {$key eq "" && $sender eq "u_iter3" && [string match "out_*" [[$iterm getMTerm] getName]]} {
        set key u_iter3,out
      }
      if {$key eq ""} {
        continue
      }
      incr clamp_count
      lassign [dict get $clamp_boxes $key] cxl cyl cxh cyh
      set box [$clamp getBBox]
      set x [um [$box xCenter]]
      set y [um [$box yCenter]]
      if {$x < $cxl || $x > $cxh || $y < $cyl || $y > $cyh} {
        lappend stray [format "%s (%.1f, %.1f)" [$clamp getName] $x $y]
      }
    }
  }
}
check [expr {$clamp_count > 0 && ![llength $stray]}] "$clamp_count clamps in the channels that they feed [lrange $stray 0 2]"

# Check how full the rows are, over all and in each channel
set row_area 0.0
set channel_rows [dict create]
set channel_boxes [dict create \
  u_iter0-u_iter1 [list $x0l $y1h $x1h $y0l] \
  u_iter1-u_iter2 [list $x1h $y1l $x2l $y1h] \
  u_iter2-u_iter3 [list $x2h $y2l $x3l $y2h]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[um [$box dx]] * [um [$box dy]]}]
  set cell_area [expr {$cell_area + $area}]
  set x [um [$box xCenter]]
  set y [um [$box yCenter]]
  dict for {label channel_box} $channel_boxes {
    lassign $channel_box cxl cyl cxh cyh
    if {$x > $cxl && $x < $cxh && $y > $cyl && $y < $cyh} {
      dict set channel_rows $label [expr {([dict exists $channel_rows $label] ? [dict get $channel_rows $label] : 0.0) + $area}]
    }
  }
}
set utilization [expr {$cell_area / $row_area}]
check [expr {$utilization <= $row_utilization_max}] [format "rows %.1f%% full, at most %.0f%%" \
  [expr {100 * $utilization}] [expr {100 * $row_utilization_max}]]
dict for {label channel_box} $channel_boxes {
  lassign $channel_box cxl cyl cxh cyh
  set area [expr {($cxh - $cxl) * ($cyh - $cyl)}]
  set used [expr {([dict exists $channel_rows $label] ? [dict get $channel_rows $label] : 0.0) / $area}]
  check [expr {$used <= $channel_utilization_max}] [format "channel %s %.1f%% full" $label [expr {100 * $used}]]
}

# Check the spare cells, where the settings give a kit
if {[info exists spare_kit]} {
  source flow/check/spare_cells.tcl
  set spare_dir [file dirname $::env(CHECK_DEF)]
  lassign [spare_collect $block] spare_clusters faults
  puts "check: spare cells of [dict size $spare_clusters] clusters in $::env(CHECK_DEF)"

  # Find the strips between the partitions and the outline
  # Each is a box with the axis that its centre line runs along.
  set core [$block getCoreArea]
  set cxl [um [$core xMin]]
  set cyl [um [$core yMin]]
  set cxh [um [$core xMax]]
  set cyh [um [$core yMax]]
  set inner_corner [expr {$half - $cxl}]
  set strips {}
  if {[dict size $boxes] == 4} {
    set strips [list \
      ring_corridor [list $cxl $cyl $x1l $y1h] y \
      channel_u_iter0_u_iter1 [list $cxl $y1h $x1h $y0l] x \
      channel_u_iter1_u_iter2 [list $x1h $cyl $x2l $y1h] y \
      channel_u_iter2_u_iter3 [list $x2h $cyl $x3l $y2h] y \
      gap_south_leg [list $x1h $y1h $cxh $inner_corner] x \
      inner_strip [list $x0h $inner_corner $inner_corner $cyh] y \
      output_strip [list $x3h $cyl $cxh $inner_corner] y]
  } else {
    lappend faults "the strips need all four partitions"
  }

  # Check the count against what the spacing needs, and each kit
  set needed 0
  foreach {strip box axis} $strips {
    lassign $box xl yl xh yh
    incr needed [expr {int(ceil(($axis eq "x" ? $xh - $xl : $yh - $yl) / $spare_spacing_max))}]
  }
  if {[dict size $spare_clusters] < $needed} {
    lappend faults "[dict size $spare_clusters] clusters, fewer than the $needed needed"
  }
  set faults [concat $faults [spare_kit_faults $spare_clusters $spare_kit]]
  check [expr {![llength $faults] && [dict size $spare_clusters]}] [format \
    "spare clusters: %d, at least %d for %.0f um along every strip, each one kit of %d kinds %s" \
    [dict size $spare_clusters] $needed $spare_spacing_max [expr {[llength $spare_kit] / 2}] [lrange $faults 0 4]]

  # Check that every cluster stands in a strip and every strip has clusters
  # no farther apart than the spacing
  set faults {}
  set tolerance 0.5
  set centres [dict create]
  dict for {id cells} $spare_clusters {
    lassign [lmap value [spare_centre $cells] {um $value}] cx cy
    dict set centres $id [list $cx $cy]
    dict for {kind inst} $cells {
      set box [$inst getBBox]
      set distance [expr {hypot([um [$box xCenter]] - $cx, [um [$box yCenter]] - $cy)}]
      if {$distance > $spare_cluster_radius} {
        lappend faults [format "%s is %.1f um from its cluster's centre" [$inst getName] $distance]
      }
    }
  }
  set members [dict create]
  foreach {strip box axis} $strips {
    lassign $box xl yl xh yh
    set along {}
    dict for {id centre} $centres {
      lassign $centre x y
      if {$x >= $xl - $tolerance && $x <= $xh + $tolerance && $y >= $yl - $tolerance && $y <= $yh + $tolerance} {
        lappend along [list [expr {$axis eq "x" ? $x : $y}] $id $x $y]
        dict lappend members $id $strip
      }
    }
    if {![llength $along]} {
      lappend faults "$strip has no cluster"
    }
    set previous ""
    set widest 0.0
    foreach entry [lsort -real -index 0 $along] {
      lassign $entry position id x y
      if {$previous ne ""} {
        lassign $previous last_id last_x last_y
        set distance [expr {hypot($x - $last_x, $y - $last_y)}]
        set widest [expr {max($widest, $distance)}]
        if {$distance > $spare_spacing_max} {
          lappend faults [format "%s: clusters %s and %s %.1f um apart" $strip $last_id $id $distance]
        }
      }
      set previous [list $id $x $y]
    }
    puts [format "check: %s has %d clusters, at most %.1f um apart" $strip [llength $along] $widest]
  }
  dict for {id centre} $centres {
    if {![dict exists $members $id]} {
      lappend faults [format "cluster %s at (%.1f, %.1f) stands in no strip" $id {*}$centre]
    }
  }
  check [expr {![llength $faults] && [llength $strips]}] [format \
    "spare clusters along all %d strips, at most %.0f um apart, cells within %.0f um of their centre %s" \
    [expr {[llength $strips] / 3}] $spare_spacing_max $spare_cluster_radius [lrange $faults 0 4]]

  # Check supply, keep-outs and status
  set faults [spare_supply_faults $spare_clusters VDD_AO VSS]
  check [expr {![llength $faults]}] "spare cells on VDD_AO and VSS [lrange $faults 0 4]"
  set faults [spare_keepout_faults $spare_clusters [spare_keepout_boxes $block 0 0]]
  check [expr {![llength $faults]}] "spare cells clear of every macro's halo and hard blockage [lrange $faults 0 4]"
  set faults [spare_status_faults $spare_clusters 0]
  check [expr {![llength $faults]}] "spare cells fixed [lrange $faults 0 4]"

  # Check the ties and open outputs of the spares that no ECO uses
  if {[catch {spare_read_used $spare_dir/eco_cells.txt} used]} {
    check 0 "spare cells that an ECO uses: $used"
    set used {}
  }
  set unused [expr {[dict size $used] ? ", [dict size $used] that the ECO uses left out" : ""}]
  set faults [spare_tie_faults $spare_clusters $used]
  check [expr {![llength $faults]}] "spare inputs on their own cluster's tie net$unused [lrange $faults 0 4]"
  set faults [spare_output_faults $spare_clusters $used]
  check [expr {![llength $faults]}] "spare gate outputs open$unused [lrange $faults 0 4]"

  # Check each spare flip-flop's scan enable, clock and chain
  set enabled [dict create]
  set enable_net [$block findNet scan_en]
  if {$enable_net ne "NULL"} {
    foreach pin [spare_fanout $enable_net] {
      dict set enabled [[$pin getInst] getName] 1
    }
  }
  if {[catch {spare_read_chains $spare_dir/scan_chains.txt} listed]} {
    set faults [list $listed]
  } else {
    set faults [spare_flop_faults $block $spare_clusters $enabled [spare_chain_members $block] \
      $scan_clock_chains $listed [expr {$spare_spacing_max * $dbu}]]
  }
  check [expr {![llength $faults]}] [format \
    "spare flip-flops on scan_en, on the clock of the nearest flip-flops (within %.0f um), in one chain of it %s" \
    $spare_spacing_max [lrange $faults 0 4]]
}

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
