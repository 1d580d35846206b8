# srad_top bump array

source flow/common/platform.tcl
source flow/srad_top/settings.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Read the outline and the partitions
set die [$block getDieArea]
set S [um [$die xMax]]
set half [expr {$S / 2}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach name $partitions {
  if {![dict exists $boxes $name]} {
    error "no partition $name in the floorplan"
  }
}
lassign [dict get $boxes u_iter0] x0l y0l x0h y0h
lassign [dict get $boxes u_iter1] x1l y1l x1h y1h
lassign [dict get $boxes u_iter2] x2l y2l x2h y2h
lassign [dict get $boxes u_iter3] x3l y3l x3h y3h

# Choose the phase of the array
# VDD_AO gets bumps only where a bump centre misses every partition, so a
# column must stand over the output strip, and as many as can over the two
# channels of the south leg; a row stands over the channel between u_iter0
# and u_iter1. Where both channels cannot have a column (partitions wider
# than the pitch less a channel), the one next to the output strip is
# preferred. Among equal phases the one that keeps the lines furthest inside
# their bands wins.
proc band_margin {band phase pitch} {
  lassign $band low high
  set centre [expr {($low + $high) / 2}]
  set line [expr {$phase + round(($centre - $phase) / $pitch) * $pitch}]
  return [expr {($high - $low) / 2 - abs($line - $centre)}]
}
proc better {score other} {
  foreach a [lrange $score 0 end-1] b [lrange $other 0 end-1] {
    if {$a != $b} {
      return [expr {$a > $b}]
    }
  }
  return [expr {[lindex $score end] > [lindex $other end] + 1e-9}]
}
proc best_phase {bands pitch} {
  set best {}
  for {set step 0} {$step < round($pitch * 100)} {incr step} {
    set phase [expr {$step / 100.0}]
    set hits {}
    set margin 1e9
    foreach band $bands {
      set band_margin [band_margin $band $phase $pitch]
      lappend hits [expr {$band_margin >= 0}]
      if {$band_margin >= 0} {
        set margin [expr {min($margin, $band_margin)}]
      }
    }
    set score [list {*}$hits $margin]
    if {![llength $best] || [better $score [lindex $best 0]]} {
      set best [list $score $phase]
    }
  }
  return $best
}
set strip [list $x3h [expr {$S - $bump_pad / 2}]]
set all_bands [dict create \
  "output strip" $strip \
  "channel u_iter2-u_iter3" [list $x2h $x3l] \
  "channel u_iter1-u_iter2" [list $x1h $x2l]]
if {[lindex $bump_column_bands 0] ne "output strip"} {
  error "the output strip must be the first band that a bump column is sought over"
}
set column_bands [lmap name $bump_column_bands {dict get $all_bands $name}]
set row_bands [list [list $y1h $y0l]]
lassign [best_phase $column_bands $bump_pitch] column_score x_phase
lassign [best_phase $row_bands $bump_pitch] row_score y_phase
if {![lindex $column_score 0] || ![lindex $row_score 0]} {
  error "no phase of the array puts a bump column over the output strip and a row over the west channel"
}
dict for {name band} $all_bands {
  set margin [band_margin $band $x_phase $bump_pitch]
  puts [format "bump column over the %s: %s (%.2f um inside)" $name [expr {$margin >= 0 ? "yes" : "no"}] $margin]
}
puts [format "array phase x %.2f um, y %.2f um" $x_phase $y_phase]

# Keep the bumps whose pad lies wholly on the die
# A pad may not reach over the beamformer's quadrant nor off the square.
proc pad_on_die {x y} {
  set r [expr {$::bump_pad / 2}]
  if {$x - $r < 0 || $y - $r < 0 || $x + $r > $::S || $y + $r > $::S} {
    return 0
  }
  return [expr {!($x + $r > $::half && $y + $r > $::half)}]
}
proc over_partition {x y} {
  dict for {name box} $::boxes {
    lassign $box xl yl xh yh
    if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
      return 1
    }
  }
  return 0
}

# Assign the nets
# VSS alternates with supply in both directions, and a supply bump is
# VDD_SRAD over a partition and VDD_AO elsewhere. Of the two checkerboards
# the one that gives the partitions more supply bumps is taken, because
# they draw most of the power, as long as the output strip keeps a VDD_AO
# bump.
proc lay_bumps {parity} {
  set bumps {}
  set lines [expr {int(ceil($::S / $::bump_pitch)) + 1}]
  for {set j 0} {$j <= $lines} {incr j} {
    set y [expr {$::y_phase + ($j - 1) * $::bump_pitch}]
    for {set i 0} {$i <= $lines} {incr i} {
      set x [expr {$::x_phase + ($i - 1) * $::bump_pitch}]
      if {![pad_on_die $x $y]} {
        continue
      }
      if {($i + $j) % 2 == $parity} {
        set net VSS
      } elseif {[over_partition $x $y]} {
        set net VDD_SRAD
      } else {
        set net VDD_AO
      }
      lappend bumps [list [format "B%02d_%02d" $j $i] $net $x $y]
    }
  }
  return $bumps
}
proc count_net {bumps net} {
  return [llength [lsearch -all -index 1 $bumps $net]]
}
proc strip_has_ao {bumps} {
  foreach bump $bumps {
    lassign $bump name net x y
    if {$net eq "VDD_AO" && $x >= [lindex $::strip 0]} {
      return 1
    }
  }
  return 0
}
set bumps {}
foreach parity {0 1} {
  set candidate [lay_bumps $parity]
  if {![strip_has_ao $candidate]} {
    continue
  }
  if {![llength $bumps] || [count_net $candidate VDD_SRAD] > [count_net $bumps VDD_SRAD]} {
    set bumps $candidate
  }
}
if {![llength $bumps]} {
  error "neither checkerboard gives the output strip a VDD_AO bump"
}

# Seek the phase that brings the VDD_SRAD bumps nearest the partitions
# A partition spans two columns and three rows of the array, so either
# checkerboard gives it three VDD_SRAD bumps, and the phase only decides how
# far its loads lie from them. Where the product asks, the phase and the
# checkerboard are those of the least mean distance from a partition's area
# to its nearest VDD_SRAD bump, among those that keep every line at least
# bump_band_margin inside its band and give as many VDD_SRAD bumps.
proc supply_distance {bumps} {
  set sites {}
  foreach bump $bumps {
    lassign $bump name net x y
    if {$net eq "VDD_SRAD"} {
      lappend sites $x $y
    }
  }
  set sum 0.0
  foreach {px py} $::load_points {
    set nearest 1e9
    foreach {x y} $sites {
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    set sum [expr {$sum + $nearest}]
  }
  return [expr {2 * $sum / [llength $::load_points]}]
}
proc phases_inside {bands score margin} {
  set phases {}
  for {set step 0} {$step < round($::bump_pitch / $::bump_phase_step)} {incr step} {
    set phase [expr {$step * $::bump_phase_step}]
    set inside 1
    foreach band $bands hit [lrange $score 0 end-1] {
      if {$hit && [band_margin $band $phase $::bump_pitch] < $margin} {
        set inside 0
      }
    }
    if {$inside} {
      lappend phases $phase
    }
  }
  return $phases
}
if {[info exists bump_phase_by_reach] && $bump_phase_by_reach} {
  # Sample each partition on a lattice about 10 um apart
  set load_points {}
  dict for {name box} $boxes {
    lassign $box xl yl xh yh
    set columns [expr {max(1, round(($xh - $xl) / 10.0))}]
    set rows [expr {max(1, round(($yh - $yl) / 10.0))}]
    for {set u 0} {$u < $columns} {incr u} {
      for {set v 0} {$v < $rows} {incr v} {
        lappend load_points [expr {$xl + ($xh - $xl) * ($u + 0.5) / $columns}] \
          [expr {$yl + ($yh - $yl) * ($v + 0.5) / $rows}]
      }
    }
  }

  # Try every phase and checkerboard
  set best [list [count_net $bumps VDD_SRAD] [supply_distance $bumps] $x_phase $y_phase $bumps]
  puts [format "centred phase: mean distance to a VDD_SRAD bump %.2f um" [lindex $best 1]]
  foreach x_candidate [phases_inside $column_bands $column_score $bump_band_margin] {
    foreach y_candidate [phases_inside $row_bands $row_score $bump_band_margin] {
      set x_phase $x_candidate
      set y_phase $y_candidate
      foreach parity {0 1} {
        set candidate [lay_bumps $parity]
        if {![strip_has_ao $candidate]} {
          continue
        }
        set count [count_net $candidate VDD_SRAD]
        if {$count < [lindex $best 0]} {
          continue
        }
        set distance [supply_distance $candidate]
        if {$count > [lindex $best 0] || $distance < [lindex $best 1] - 1e-9} {
          set best [list $count $distance $x_phase $y_phase $candidate]
        }
      }
    }
  }
  lassign $best count distance x_phase y_phase bumps
  puts [format "array phase for supply reach x %.2f um, y %.2f um: mean distance %.2f um" $x_phase $y_phase $distance]
}

set counts [dict create]
foreach net {VSS VDD_SRAD VDD_AO} {
  dict set counts $net [count_net $bumps $net]
}

# Count the supply bumps over each partition
foreach name $partitions {
  lassign [dict get $boxes $name] xl yl xh yh
  set count 0
  foreach bump $bumps {
    lassign $bump bump_name net x y
    if {$net eq "VDD_SRAD" && $x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
      incr count
    }
  }
  puts "VDD_SRAD bumps over $name: $count"
  if {$count < $bump_partition_supply_min} {
    error "$name has $count VDD_SRAD bumps, fewer than $bump_partition_supply_min"
  }
}

# Write the bump list
set out [open $build_dir/bumps.csv w]
puts $out "name,net,x_um,y_um"
foreach bump $bumps {
  lassign $bump name net x y
  puts $out [format "%s,%s,%.3f,%.3f" $name $net $x $y]
}
close $out
puts "wrote $build_dir/bumps.csv: [llength $bumps] bumps, [dict get $counts VSS] VSS, [dict get $counts VDD_SRAD] VDD_SRAD, [dict get $counts VDD_AO] VDD_AO"
foreach bump $bumps {
  lassign $bump name net x y
  if {$net eq "VDD_AO"} {
    puts [format "  VDD_AO bump %s at (%.2f, %.2f)" $name $x $y]
  }
}
