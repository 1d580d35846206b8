# srad_top power grid

source flow/common/platform.tcl
source flow/srad_top/settings.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}
read_db $build_dir/3_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the bump array
set bumps {}
set csv [open $build_dir/bumps.csv]
gets $csv
while {[gets $csv line] >= 0} {
  lappend bumps [split $line ,]
}
close $csv
set x_phase [tcl::mathfunc::min {*}[lmap bump $bumps {lindex $bump 2}]]
set y_phase [tcl::mathfunc::min {*}[lmap bump $bumps {lindex $bump 3}]]

# Join the supply pins
# The top's cells and SRAMs are always on, the partitions are on the
# switched rail and share VSS.
add_global_connection -net VDD_AO -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
foreach name $partitions {
  add_global_connection -net VDD_SRAD -inst_pattern "^$name\$" -pin_pattern {^VDD_SRAD$} -power
}
global_connect
set_voltage_domain -name Core -power VDD_AO -ground VSS -secondary_power VDD_SRAD

# Build the top's own grid
# Rails and M5/M6 straps feed the cells in the strips and channels, and
# M7 straps lift VDD_AO and VSS to the mesh.
define_pdn_grid -name top -voltage_domains Core -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VSS VDD_AO}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VSS VDD_AO}
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset 1.0 -nets {VSS VDD_AO}

# Lay the mesh of the three rails under the bumps
# On M8 and M9 VSS alternates with VDD_AO and VDD_SRAD, every strap
# 2.5 um from the next, so that a pad of either supply has straps of its
# own net under it wherever it lies. A VSS strap runs under each bump
# line.
set quarter [expr {$mesh_period / 4}]
set core [$block getCoreArea]
set x_offset [expr {fmod($x_phase - [$core xMin] / double($dbu), $mesh_period)}]
set y_offset [expr {fmod($y_phase - [$core yMin] / double($dbu), $mesh_period)}]
foreach {layer offset} [list M8 $y_offset M9 $x_offset] {
  add_pdn_stripe -grid top -layer $layer -width $mesh_width -pitch $mesh_period \
    -spacing [expr {$quarter - $mesh_width}] -offset $offset -nets {VSS VDD_AO VSS VDD_SRAD}
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join each partition from above
# Its own grid ends in M6 pins, which M7 straps of VDD_SRAD and VSS take up
# to the mesh; no VDD_AO strap comes down over a partition.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains Core -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -pitch $m7_pitch -offset 1.0 -nets {VSS VDD_SRAD}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Join the SRAMs
# Their supply pins are M4 stripes, which the top's M5 straps cross.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains Core
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Take out the mesh straps that the notch narrowed
# Where a mesh strap would cross the edge of the beamformer's quadrant, the
# grid generator lays a narrower piece of it beside the edge, which then
# stands closer to the notch than wide metal may. Such a piece goes, with the
# vias on it; the full straps around it feed the grid. The partition of the
# fast grade, 0.27 um taller than the derivative's, moved the mesh so far up
# that one VDD_AO strap on M8 met the notch's south edge.
set mesh_dbu [expr {round($mesh_width * $dbu)}]
set narrowed 0
foreach net $rail_nets {
  foreach swire [[$block findNet $net] getSWires] {
    set pieces {}
    set vias {}
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        lappend vias $shape
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M8 M9}} {
        continue
      }
      set width [expr {$layer eq "M8" ? [$shape getDY] : [$shape getDX]}]
      if {$width < $mesh_dbu} {
        lappend pieces $shape
      }
    }
    foreach via $vias {
      set tech_via [$via getTechVia]
      if {$tech_via eq "NULL"} {
        set tech_via [$via getBlockVia]
      }
      set layers [list [[$tech_via getBottomLayer] getName] [[$tech_via getTopLayer] getName]]
      lassign [$via getViaXY] x y
      foreach piece $pieces {
        if {[[$piece getTechLayer] getName] in $layers && $x >= [$piece xMin] && $x <= [$piece xMax] \
            && $y >= [$piece yMin] && $y <= [$piece yMax]} {
          odb::dbSBox_destroy $via
          break
        }
      }
    }
    foreach piece $pieces {
      puts [format "pdn: narrowed %s strap of %s at (%.3f %.3f) - (%.3f %.3f) taken out" \
        [[$piece getTechLayer] getName] $net [expr {[$piece xMin] / double($dbu)}] \
        [expr {[$piece yMin] / double($dbu)}] [expr {[$piece xMax] / double($dbu)}] \
        [expr {[$piece yMax] / double($dbu)}]]
      odb::dbSBox_destroy $piece
      incr narrowed
    }
  }
}
puts "pdn: $narrowed narrowed mesh straps taken out"

foreach net $rail_nets {
  check_power_grid -net $net
}

# Write the bumps as sign-off power sources
# Each bump feeds the grid at several points on every M9 strap of its net
# that lies under its pad, to avoid a false drop where one point would
# carry the whole bump's current.
set reach [expr {$bump_pad / 2}]
set sources [dict create]
foreach bump $bumps {
  lassign $bump name net x y
  set points 0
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
      for {set k 0} {$k < $bump_points_along} {incr k} {
        set along [expr {$low + ($high - $low) * ($k + 0.5) / $bump_points_along}]
        dict lappend sources $net [list $centre $along]
        incr points
      }
    }
  }
  if {$points == 0} {
    error "bump $name of $net has no M9 strap of its net under its pad"
  }
}
set out [open $build_dir/power_sources.toml w]
puts $out "# Generated by flow/srad_top/pdn.tcl from the bump array; do not edit"
puts $out "\[power\]"
foreach net $rail_nets {
  set entries [lmap point [dict get $sources $net] {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $out "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
  puts "[llength $entries] source points on $net"
}
close $out

# Write the same points as sources for the flow's own drop estimate
foreach net $rail_nets {
  set out [open $build_dir/sources_$net.csv w]
  foreach point [dict get $sources $net] {
    puts $out [format "%.3f, %.3f, %.2f, %.2f" {*}$point $mesh_width [expr {$net eq "VSS" ? 0.0 : $supply_volts}]]
  }
  close $out
}

# Save the grid
write_db $build_dir/4_pdn.odb
write_def $build_dir/4_pdn.def
