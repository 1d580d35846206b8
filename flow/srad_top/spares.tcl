# srad_top spare cells

source flow/common/spares.tcl
set block [ord::get_db_block]

# Find the clock port behind a clock pin before the trees, through buffers and gates
proc spare_clock_port {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# List the flip-flops by place and clock, and find the scan enable they take
set flops {}
set enable_net ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [spare_clock_port [$inst findITerm CLK]]
  if {$clock ne ""} {
    set box [$inst getBBox]
    lappend flops [list [spare_um [$box xCenter]] [spare_um [$box yCenter]] $clock]
  }
  if {$enable_net eq ""} {
    set enable_net [[$inst findITerm SE] getNet]
  }
}
if {![llength $flops] || $enable_net eq "" || $enable_net eq "NULL"} {
  error "spares: no flip-flops or scan enable"
}

# Take the clock of the flip-flops nearest to a point
proc spare_local_clock {x y} {
  set nearest {}
  foreach flop $::flops {
    lassign $flop fx fy clock
    lappend nearest [list [expr {hypot($fx - $x, $fy - $y)}] $clock]
  }
  set votes [dict create]
  foreach entry [lrange [lsort -real -index 0 $nearest] 0 15] {
    dict incr votes [lindex $entry 1]
  }
  set best ""
  dict for {clock count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $clock
    }
  }
  return $best
}

# Strips and their centre lines
# The rows of the ring corridor and the channels end at the partitions'
# halos, so each line runs down the middle of the rows that the strip holds.
set h $partition_halo
set corridor_x [expr {($core_margin + $x1l - $h) / 2}]
set channel_west_y [expr {($y1h + $h + $y0l - $h) / 2}]
set channel_south_x [expr {($x1h + $h + $x2l - $h) / 2}]
set channel_east_x [expr {($x2h + $h + $x3l - $h) / 2}]
set gap_top [expr {$side / 2 - $core_margin}]
set gap_y [expr {($y1h + $h + $gap_top) / 2}]
set inner_right [expr {$side / 2 - $core_margin}]
set inner_x [expr {($x0h + $h + $inner_right) / 2}]
set core_top [expr {$side - $core_margin}]
set core_right [expr {$side - $core_margin}]
set output_x [expr {($x3h + $h + $core_right) / 2}]
set strips [list \
  ring_corridor [list $corridor_x $core_margin $corridor_x $y1h] 0 [expr {$x1l - $h - $core_margin}] \
  channel_u_iter0_u_iter1 [list $core_margin $channel_west_y $x0h $channel_west_y] 1 [expr {$y0l - $y1h - 2 * $h}] \
  channel_u_iter1_u_iter2 [list $channel_south_x $core_margin $channel_south_x $y1h] 0 [expr {$x2l - $x1h - 2 * $h}] \
  channel_u_iter2_u_iter3 [list $channel_east_x $core_margin $channel_east_x $y2h] 0 [expr {$x3l - $x2h - 2 * $h}] \
  gap_south_leg [list $x1h $gap_y $core_right $gap_y] 1 [expr {$gap_top - $y1h - $h}] \
  inner_strip [list $inner_x $gap_top $inner_x $core_top] 0 [expr {$inner_right - $x0h - $h}] \
  output_strip [list $output_x $core_margin $output_x $gap_top] 0 [expr {$core_right - $x3h - $h}]]

# Find the clock and scan enable nets
set clock_nets [dict create]
foreach clock {clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  if {$net eq "NULL"} {
    error "spares: no net on $clock"
  }
  dict set clock_nets $clock $net
}

# Give every clock a spare flip-flop
# The point nearest the centre of a clock's flip-flops takes that clock,
# so that the ring clock's registers, which the local vote passes over,
# have one too.
set clock_points [dict create]
foreach clock [dict keys $clock_nets] {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign $flop fx fy flop_clock
    if {$flop_clock eq $clock} {
      lappend xs $fx
      lappend ys $fy
    }
  }
  if {![llength $xs]} {
    continue
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  foreach {strip line across width} $strips {
    lassign $line x1 y1 x2 y2
    foreach point [spare_points_along $x1 $y1 $x2 $y2 $spare_spacing] {
      set distance [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        dict set clock_points $clock [format "%.3f %.3f" {*}$point]
      }
    }
  }
}

# Lay the clusters along each strip
# A cluster may move along its line by the reach, and across it as far as
# the strip allows, where a macro or its halo stands on the line. Beside
# the output staging SRAMs only a narrow column of rows is left, so the kit
# is laid on more, shorter rows there.
spare_rows_init
set clusters {}
set id 0
foreach {strip line across width} $strips {
  lassign $line x1 y1 x2 y2
  foreach point [spare_points_along $x1 $y1 $x2 $y2 $spare_spacing] {
    lassign $point x y
    set clock [spare_local_clock $x $y]
    dict for {owner owned} $clock_points {
      if {$owned eq [format "%.3f %.3f" $x $y]} {
        set clock $owner
      }
    }
    set name [format %03d $id]
    if {$across} {
      set reach_x $spare_reach
      set reach_y [expr {$width / 2}]
    } else {
      set reach_x [expr {$width / 2}]
      set reach_y $spare_reach
    }
    set placed ""
    foreach row_width $spare_row_widths {
      if {![catch {spare_place_cluster $name $x $y $spare_kit $row_width $reach_x $reach_y \
        [dict get $clock_nets $clock] $enable_net} placed]} {
        break
      }
      set placed ""
    }
    if {$placed eq ""} {
      error [format "spares: no room for cluster %s on %s near (%.2f, %.2f)" $name $strip $x $y]
    }
    lassign $placed cx cy
    lappend clusters [list $name $strip $x $y $cx $cy $clock]
    incr id
  }
}

# Record them
spare_write_lists $build_dir/spare_cells.txt $build_dir/spare_clusters.txt $clusters VDD_AO
foreach {strip line across width} $strips {
  set count 0
  foreach cluster $clusters {
    incr count [expr {[lindex $cluster 1] eq $strip}]
  }
  puts "spares: $count clusters along $strip"
}
puts "spares: [llength $clusters] clusters placed"
