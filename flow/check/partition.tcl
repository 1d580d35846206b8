# Partition checks

source flow/common/platform.tcl
source flow/srad_iter/settings.tcl

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_place.odb"}]
set check_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $sdc_func}]
set utilization_tolerance 3.0
set slvt_limit 35.0
set signal_pin_layers {M4 M5 M6}
set top_layer_level 6
set spare_flop_reach 25.0

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "check $name: PASS $detail"
  } else {
    incr ::failed
    puts "check $name: FAIL $detail"
  }
}

# Note every pattern of the constraints that matches nothing. The queries are
# wrapped, because the timer only warns of such a pattern and goes on.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  set origin [namespace origin ::$query]
  rename $origin ${origin}_unchecked
  set body [format {
    set found [%1$s_unchecked {*}$args]
    if {[lsearch -exact $args -of_objects] < 0} {
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word eq "-filter"} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      foreach pattern $patterns {
        if {[llength [%1$s_unchecked {*}$options $pattern]] == 0} {
          lappend ::empty_queries "%2$s $pattern"
        }
      }
    }
    return $found
  } $origin $query]
  catch {rename ::$query {}}
  proc ::$query {args} $body
  proc $origin {args} $body
}

read_db $check_db
read_sdc $check_sdc
puts "check: $check_db with $check_sdc"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# Constraints: every pattern matches, every endpoint is timed
verdict sdc_matches [expr {[llength $empty_queries] == 0}] [join $empty_queries ", "]
set report_dir [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$build_dir/reports"}]
set setup_report $report_dir/check_setup.txt
file mkdir [file dirname $setup_report]
check_setup -verbose > $setup_report
set fh [open $setup_report]
set setup_text [string trim [read $fh]]
close $fh
verdict constrained [expr {$setup_text eq ""}] [lindex [split $setup_text \n] 0]

# Placement legal
set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict placement $placement_ok [expr {$placement_ok ? "" : $message}]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Macros placed inside the core, on the site and row grid, apart from each other
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % round(0.054 * $dbu) || ([$box yMin] - [$core yMin]) % round(0.27 * $dbu)} {
    lappend faults "$name is off the site grid at ([um [$box xMin]], [um [$box yMin]])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $faults] == 0}] "[llength $macros] macros [join $faults {, }]"

# Supplies: every supply pin on its net, and each grid whole
set faults {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    set want [expr {$type eq "POWER" ? $grid_net : $grid_ground}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend faults "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
foreach net [list $grid_net $grid_ground] {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "$net: $message"
  }
}
verdict supplies [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 4]"

# Utilization: cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set target [expr {100.0 * $target_utilization}]
verdict utilization [expr {abs($utilization - $target) <= $utilization_tolerance}] \
  [format "%.1f%% against %.0f%% +- %.0f, core %s x %s um" $utilization $target \
    $utilization_tolerance [um [$core dx]] [um [$core dy]]]

# Find the side of each macro that holds its signal pins
proc pin_side {inst} {
  set sum 0
  set count 0
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$pin getBBox]
    incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr count
  }
  set box [$inst getBBox]
  expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}
}

# Macro orientation: the pins of every macro face the spine down the middle
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set facing [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "east" : "west"}]
  set side [pin_side $inst]
  if {$side ne $facing} {
    lappend faults "[$inst getName] ([$inst getOrient]) has its pins $side"
  }
}
verdict macro_orientation [expr {[llength $faults] == 0}] [join $faults ", "]

# Keep-outs: no cell within the keep-out at the sides of a macro, nor within the halo above and below
set faults {}
set keepout [expr {round($macro_pin_keepout * $dbu)}]
set halo [expr {round($macro_row_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $keepout + 1}]
  set y1 [expr {[$box yMin] - $halo + 1}]
  set x2 [expr {[$box xMax] + $keepout - 1}]
  set y2 [expr {[$box yMax] + $halo - 1}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x2 && [$cell_box xMax] > $x1 && [$cell_box yMin] < $y2 && [$cell_box yMax] > $y1} {
      lappend faults "[$cell getName] by [$inst getName]"
    }
  }
}
verdict keepouts [expr {[llength $faults] == 0}] "[llength $faults] cells [lrange $faults 0 4]"

# Pins: signal pins on the north edge on M4 to M6, the links at their corners
set faults {}
set link_end [expr {round(($pin_corner_offset + $link_pin_span) * $dbu)}]
foreach term [$block getBTerms] {
  set name [$term getName]
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$term getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
          lappend faults "$name on $layer"
        }
        continue
      }
      if {$layer ni $signal_pin_layers} {
        lappend faults "$name on $layer"
      }
      if {[$shape yMax] != [$die yMax]} {
        lappend faults "$name off the north edge"
      }
      if {[string match in_* $name] && [$shape xMax] > [$die xMin] + $link_end} {
        lappend faults "$name outside the north-west corner"
      }
      if {[string match out_* $name] && [$shape xMin] < [$die xMax] - $link_end} {
        lappend faults "$name outside the north-east corner"
      }
    }
  }
}
verdict pin_sides [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 4]"

# Follow a net through buffers and inverters to the pins it feeds
proc reached {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend ports [$port getName]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend pins $pin
      }
    }
  }
  list $pins $ports
}

# Chains: from each scan input through the scan flip-flops to its own output
set faults {}
set lengths {}
array set seen {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL"} {
    lassign [reached $net] pins ports
    set next {}
    foreach pin $pins {
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend next [$pin getInst]
      }
    }
    if {[llength $next] == 0} {
      set end $ports
      break
    }
    if {[llength $next] > 1} {
      lappend faults "chain $chain forks after [expr {$last eq {} ? {its input} : [$last getName]}]"
      break
    }
    set last [lindex $next 0]
    if {[info exists seen([$last getName])]} {
      lappend faults "chain $chain meets [$last getName] again"
      break
    }
    set seen([$last getName]) $chain
    incr length
    set net [[$last findITerm QN] getNet]
  }
  lappend lengths $length
  set scan_ends [lsearch -all -inline -glob $end scan_out*]
  if {$scan_ends ne [list "scan_out\[$chain\]"]} {
    lappend faults "chain $chain ends at {$scan_ends}"
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    lappend faults "chain $chain ends on the synchroniser stage [$last getName]"
  }
}
set flops 0
set enable_faults 0
lassign [reached [$block findNet scan_en]] enable_pins
set enabled {}
foreach pin $enable_pins {
  lappend enabled [[$pin getInst] getName]
}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {![info exists seen([$inst getName])]} {
      lappend faults "[$inst getName] in no chain"
    }
    if {[[$inst findITerm SE] getNet] eq "NULL" || [lsearch -exact $enabled [$inst getName]] < 0} {
      incr enable_faults
    }
  } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend faults "[$inst getName] is no scan flip-flop"
  } elseif {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $enabled [$inst getName]] < 0} {
    incr enable_faults
  }
}
if {$enable_faults} {
  lappend faults "$enable_faults flip-flops or clock gates without scan_en"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  lappend faults "lengths differ by $spread"
}
verdict chains [expr {[llength $faults] == 0 && [llength $lengths] == $scan_chains}] \
  "$flops flip-flops, lengths $lengths [lrange $faults 0 4]"

# Routing layers: the flow's top layer, and no pin or grid shape above M6
set faults {}
if {$top_routing_layer ne "M6"} {
  lappend faults "the flow's top layer is $top_routing_layer"
}
if {[$block getMaxRoutingLayer] > $top_layer_level} {
  lappend faults "the layout routes up to level [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer_level} {
        lappend faults "[$net getName] on [$layer getName]"
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_layer_level} {
        lappend faults "[$term getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
verdict routing_layers [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 4]"

# SLVT share of the logic cells, taps left out
set logic 0
set slvt 0
foreach inst $cells {
  if {[$inst isPhysicalOnly] || [string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  incr logic
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max(1, $logic)}]
verdict slvt_share [expr {$share <= $slvt_limit}] [format "%.1f%% of %d cells, at most %.0f%%" $share $logic $slvt_limit]

# Spare cells, where the settings give a kit
if {[info exists spare_kit]} {
  source flow/check/spare_cells.tcl
  set spare_dir [file dirname $check_db]
  lassign [spare_collect $block] spare_clusters faults
  puts "check: spare cells of [dict size $spare_clusters] clusters in $check_db"

  # Count: at least the clusters that sized the core, each one whole kit
  set planned ""
  if {![catch {open $spare_dir/floorplan.txt} fh]} {
    while {[gets $fh line] >= 0} {
      if {[lindex $line 0] eq "spare_clusters"} {
        set planned [lindex $line 1]
      }
    }
    close $fh
  }
  if {![string is integer -strict $planned]} {
    lappend faults "$spare_dir/floorplan.txt gives no spare_clusters"
    set planned 0
  } elseif {[dict size $spare_clusters] < $planned} {
    lappend faults "[dict size $spare_clusters] clusters, fewer than the $planned planned"
  }
  verdict spare_count [expr {[llength $faults] == 0}] \
    "[dict size $spare_clusters] clusters, $planned planned [lrange $faults 0 4]"
  set faults [spare_kit_faults $spare_clusters $spare_kit]
  verdict spare_kit [expr {[llength $faults] == 0 && [dict size $spare_clusters] > 0}] \
    "[expr {[llength $spare_kit] / 2}] kinds a cluster, [llength $faults] faults [lrange $faults 0 4]"

  # Pitch: every cell near its cluster's point of the square lattice
  set faults {}
  set pitch ""
  set origin {}
  if {![catch {open $spare_dir/spare_pitch.txt} fh]} {
    while {[gets $fh line] >= 0} {
      switch -- [lindex $line 0] {
        pitch {set pitch [lindex $line 1]}
        origin {set origin [lrange $line 1 2]}
        default {lappend faults "spare_pitch.txt: unread line '$line'"}
      }
    }
    close $fh
  }
  if {![string is double -strict $pitch] || $pitch <= 0 || [llength $origin] != 2} {
    lappend faults "$spare_dir/spare_pitch.txt gives no pitch and origin"
  } else {
    set pitch_dbu [expr {$pitch * $dbu}]
    lassign [lmap value $origin {expr {$value * $dbu}}] origin_x origin_y
    set corner_x [expr {[$core xMin] + $pitch_dbu / 2}]
    set corner_y [expr {[$core yMin] + $pitch_dbu / 2}]
    if {abs($origin_x - $corner_x) > 10 || abs($origin_y - $corner_y) > 10} {
      lappend faults "origin ($origin) is not half a pitch inside the core corner"
    }
    set reach_x [expr {($spare_reach + $spare_row_width / 2) * $dbu + 1}]
    set reach_y [expr {$spare_reach * $dbu + 1}]
    set points [dict create]
    dict for {id cells} $spare_clusters {
      lassign [spare_centre $cells] cx cy
      set i [expr {round(($cx - $origin_x) / $pitch_dbu)}]
      set j [expr {round(($cy - $origin_y) / $pitch_dbu)}]
      set x [expr {$origin_x + $i * $pitch_dbu}]
      set y [expr {$origin_y + $j * $pitch_dbu}]
      if {[dict exists $points $i,$j]} {
        lappend faults "clusters [dict get $points $i,$j] and $id share the point ($i, $j)"
      }
      dict set points $i,$j $id
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        lappend faults "cluster $id stands on ($i, $j), outside the core"
      }
      dict for {kind inst} $cells {
        lassign [spare_box $inst] xl yl xh yh
        set dx [expr {($xl + $xh) / 2.0 - $x}]
        set dy [expr {($yl + $yh) / 2.0 - $y}]
        if {abs($dx) > $reach_x || abs($dy) > $reach_y} {
          lappend faults [format "%s is (%.2f, %.2f) um off the point (%s, %s) of its cluster" \
            [$inst getName] [expr {$dx / $dbu}] [expr {$dy / $dbu}] [um $x] [um $y]]
        }
      }
    }
  }
  verdict spare_pitch [expr {[llength $faults] == 0}] \
    "pitch $pitch um from ($origin), [llength $faults] faults [lrange $faults 0 4]"

  # Supply, keep-outs and status
  set faults [spare_supply_faults $spare_clusters $grid_net $grid_ground]
  verdict spare_supply [expr {[llength $faults] == 0}] "on $grid_net and $grid_ground, [llength $faults] faults [lrange $faults 0 4]"
  set faults [spare_keepout_faults $spare_clusters [spare_keepout_boxes $block $keepout $halo]]
  verdict spare_keepouts [expr {[llength $faults] == 0}] "[llength $faults] cells [lrange $faults 0 4]"
  set faults [spare_status_faults $spare_clusters]
  verdict spare_status [expr {[llength $faults] == 0}] "FIRM, gates dont_touch, [llength $faults] faults [lrange $faults 0 4]"

  # Ties and open outputs
  set faults [spare_tie_faults $spare_clusters]
  verdict spare_ties [expr {[llength $faults] == 0}] "inputs on their own tie net, [llength $faults] faults [lrange $faults 0 4]"
  set faults [spare_output_faults $spare_clusters]
  verdict spare_outputs [expr {[llength $faults] == 0}] "gate outputs open, [llength $faults] faults [lrange $faults 0 4]"

  # Flip-flops: scan enable, clock and one chain each
  set enabled [dict create]
  foreach pin [spare_fanout [$block findNet scan_en]] {
    dict set enabled [[$pin getInst] getName] 1
  }
  set chain_clocks [dict create clk {}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict lappend chain_clocks clk $chain
  }
  if {[catch {spare_read_chains $spare_dir/scan_chains.txt} listed]} {
    set faults [list $listed]
  } else {
    set faults [spare_flop_faults $block $spare_clusters $enabled [spare_chain_members $block] $chain_clocks $listed \
      [expr {$spare_flop_reach * $dbu}]]
  }
  verdict spare_flops [expr {[llength $faults] == 0}] \
    "scan_en, clk and one chain each, [llength $faults] faults [lrange $faults 0 4]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
