# Spare cells

# Clusters of one kit each stand on the rows, fixed, with their inputs tied
# to a tie cell of their own and their outputs open, so that a later change
# by metal alone finds gates, hold buffers and a scan flip-flop nearby. The
# flip-flop is a scan flip-flop on its clock's root net and on scan_en, and
# the scan stitching puts it into a chain like any other.

proc spare_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Area of one kit in um2
proc spare_kit_area {kit} {
  set db [ord::get_db]
  set area 0.0
  foreach {kind name} $kit {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  return [expr {$area / ($dbu * $dbu)}]
}

# Collect the rows and what already stands on them
# Taps, macros with their halos and hard blockages block a row; cells that
# global placement left movable do not.
proc spare_rows_init {} {
  set block [ord::get_db_block]
  set ::spare_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
      [[$row getSite] getWidth]]
  }
  set ::spare_blocked {}
  set ::spare_macros {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set xl [$box xMin]
    set yl [$box yMin]
    set xh [$box xMax]
    set yh [$box yMax]
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set xl [expr {$xl - [$halo xMin]}]
        set yl [expr {$yl - [$halo yMin]}]
        set xh [expr {$xh + [$halo xMax]}]
        set yh [expr {$yh + [$halo yMax]}]
      }
      lappend ::spare_macros [list $xl $yl $xh $yh]
    }
    lappend ::spare_blocked [list $xl $yl $xh $yh]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend ::spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ::spare_row_blocked [dict create]
  set index 0
  foreach entry $::spare_rows {
    lassign $entry row rxl ryl rxh ryh
    set spans {}
    foreach box $::spare_blocked {
      lassign $box xl yl xh yh
      if {$xh > $rxl && $xl < $rxh && $yh > $ryl && $yl < $ryh} {
        lappend spans [list $xl $xh]
      }
    }
    dict set ::spare_row_blocked $index $spans
    incr index
  }
}

# Place a run of cells of total width in a row, as near to x as the row's
# free spans allow; returns the run's left edge or "" where none fits
proc spare_fit {index x width} {
  lassign [lindex $::spare_rows $index] row rxl ryl rxh ryh orient site
  set spans [lsort -integer -index 0 [dict get $::spare_row_blocked $index]]
  set free {}
  set start $rxl
  foreach span $spans {
    lassign $span xl xh
    if {$xl > $start} {
      lappend free [list $start $xl]
    }
    set start [expr {max($start, $xh)}]
  }
  if {$start < $rxh} {
    lappend free [list $start $rxh]
  }
  set best ""
  set best_distance ""
  foreach span $free {
    lassign $span low high
    set left [expr {min(max($x - $width / 2, $low), $high - $width)}]
    set up [expr {$rxl + int(ceil(($left - $rxl) / double($site))) * $site}]
    set down [expr {$rxl + int(floor(($left - $rxl) / double($site))) * $site}]
    if {$up + $width <= $high} {
      set left $up
    } else {
      set left $down
    }
    if {$left < $low || $left + $width > $high} {
      continue
    }
    set distance [expr {abs($left + $width / 2 - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $left
      set best_distance $distance
    }
  }
  return $best
}

# Place one cluster near (x, y) in um
# The kit is cut into runs no wider than the row width and laid on the rows
# nearest the point, each run where it lies nearest, within reach in x and
# in y.
proc spare_place_cluster {id x y kit row_width reach_x reach_y clock_net enable_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set x [spare_dbu $x]
  set y [spare_dbu $y]
  set limit_x [spare_dbu $reach_x]
  set limit_y [spare_dbu $reach_y]

  # Cut the kit into runs
  set runs {}
  set run {}
  set run_width 0
  foreach {kind name} $kit {
    set master [$db findMaster $name]
    set width [$master getWidth]
    if {[llength $run] && $run_width + $width > [spare_dbu $row_width]} {
      lappend runs [list $run $run_width]
      set run {}
      set run_width 0
    }
    lappend run $kind $master
    incr run_width $width
  }
  lappend runs [list $run $run_width]

  # Find the rows within reach
  set candidates {}
  set index 0
  foreach entry $::spare_rows {
    lassign $entry row rxl ryl rxh ryh
    set distance [expr {abs(($ryl + $ryh) / 2 - $y)}]
    if {$distance <= $limit_y && $rxh > $x - $limit_x && $rxl < $x + $limit_x} {
      lappend candidates [list $distance $index]
    }
    incr index
  }

  # Lay each run where it lies nearest to the point
  set used {}
  set placed {}
  foreach entry $runs {
    lassign $entry cells width
    set found ""
    set best ""
    foreach candidate $candidates {
      lassign $candidate distance_y index
      if {$index in $used} {
        continue
      }
      set left [spare_fit $index $x $width]
      if {$left eq ""} {
        continue
      }
      set distance_x [expr {abs($left + $width / 2 - $x)}]
      if {$distance_x > $limit_x} {
        continue
      }
      if {$best eq "" || $distance_x + $distance_y < $best} {
        set best [expr {$distance_x + $distance_y}]
        set found [list $index $left]
      }
    }
    if {$found eq ""} {
      error [format "spares: no room for cluster %s near (%.2f, %.2f)" $id [spare_um $x] [spare_um $y]]
    }
    lassign $found index left
    lappend used $index
    lassign [lindex $::spare_rows $index] row rxl ryl rxh ryh orient
    set spans [dict get $::spare_row_blocked $index]
    lappend spans [list $left [expr {$left + $width}]]
    dict set ::spare_row_blocked $index $spans
    foreach {kind master} $cells {
      lappend placed [list $kind $master $left $ryl $orient]
      incr left [$master getWidth]
    }
  }

  # Make the cells and tie their inputs
  set tie_net [odb::dbNet_create $block "spare_${id}_lo"]
  set tie_net_name [$tie_net getName]
  set instances {}
  foreach entry $placed {
    lassign $entry kind master left bottom orient
    set inst [odb::dbInst_create $block $master "spare_${id}_$kind"]
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    lappend instances $kind $inst
  }
  foreach {kind inst} $instances {
    switch -glob $kind {
      tielo {
        [$inst findITerm L] connect $tie_net
      }
      tiehi {
      }
      sdff {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm CLK] connect $clock_net
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
    }
  }

  # Keep repair and sizing off the gates and the tie net. The flip-flop
  # stays free, since the tree builder must reconnect its clock pin.
  foreach {kind inst} $instances {
    if {$kind ne "sdff"} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1

  # Return the cluster's centre in um
  set xs {}
  set ys {}
  foreach {kind inst} $instances {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  return [list [spare_um $centre_x] [spare_um $centre_y]]
}

# Find a square pitch over the core whose points, outside the macros and
# their halos by the margins, come nearest to the count; returns the pitch
# and the points as i j x y in um
proc spare_lattice {count margin_x margin_y} {
  set core [[ord::get_db_block] getCoreArea]
  set xl [spare_um [$core xMin]]
  set yl [spare_um [$core yMin]]
  set xh [spare_um [$core xMax]]
  set yh [spare_um [$core yMax]]
  set macros [lmap box $::spare_macros {lmap value $box {spare_um $value}}]
  set best ""
  for {set step 120} {$step <= 600} {incr step} {
    set pitch [expr {$step * 0.05}]
    set points {}
    for {set i 0} {$xl + ($i + 0.5) * $pitch <= $xh - $margin_x} {incr i} {
      set x [expr {$xl + ($i + 0.5) * $pitch}]
      for {set j 0} {$yl + ($j + 0.5) * $pitch <= $yh - $margin_y} {incr j} {
        set y [expr {$yl + ($j + 0.5) * $pitch}]
        set clear 1
        foreach box $macros {
          lassign $box mxl myl mxh myh
          if {$x > $mxl - $margin_x && $x < $mxh + $margin_x && $y > $myl - $margin_y && $y < $myh + $margin_y} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend points [list $i $j $x $y]
        }
      }
    }
    set gap [expr {abs([llength $points] - $count)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set result [list $pitch $points]
    }
  }
  return $result
}

# Points along a strip's centre line from (x1, y1) to (x2, y2), no farther
# apart than the spacing, the ends half a spacing in
proc spare_points_along {x1 y1 x2 y2 spacing} {
  set length [expr {hypot($x2 - $x1, $y2 - $y1)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set points {}
  for {set k 0} {$k < $count} {incr k} {
    set fraction [expr {($k + 0.5) / $count}]
    lappend points [list [expr {$x1 + $fraction * ($x2 - $x1)}] [expr {$y1 + $fraction * ($y2 - $y1)}]]
  }
  return $points
}

# Write the spare cells and clusters of a layout
proc spare_write_lists {cells_file clusters_file clusters supply} {
  set block [ord::get_db_block]
  set fh [open $cells_file w]
  puts $fh "instance kind master x_um y_um supply cluster"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> id kind]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $fh [format "%s %s %s %.3f %.3f %s %s" [$inst getName] $kind [[$inst getMaster] getName] \
      [spare_um $x] [spare_um $y] $supply $id]
  }
  close $fh
  set fh [open $clusters_file w]
  puts $fh "cluster strip target_x target_y x_um y_um clock"
  foreach entry $clusters {
    puts $fh [format "%s %s %.3f %.3f %.3f %.3f %s" {*}$entry]
  }
  close $fh
}
