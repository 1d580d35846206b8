# Spare cell checks

# Collect the spare cells by cluster, as a dict of cluster to kind to instance
proc spare_collect {block} {
  set clusters [dict create]
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {![regexp {^spare_([0-9]{3})_([a-z0-9]+)$} $name -> id kind]} {
      lappend faults "$name is named outside spare_NNN_KIND"
      continue
    }
    dict set clusters $id $kind $inst
  }
  return [list $clusters $faults]
}

# Hold every cluster to one whole kit of the right masters
proc spare_kit_faults {clusters kit} {
  set faults {}
  dict for {id cells} $clusters {
    foreach {kind master} $kit {
      if {![dict exists $cells $kind]} {
        lappend faults "cluster $id has no $kind"
      } elseif {[[[dict get $cells $kind] getMaster] getName] ne $master} {
        lappend faults "spare_${id}_$kind is [[[dict get $cells $kind] getMaster] getName], not $master"
      }
    }
    foreach kind [dict keys $cells] {
      if {![dict exists $kit $kind]} {
        lappend faults "spare_${id}_$kind is no kind of the kit"
      }
    }
  }
  return $faults
}

# Give a cell's box as {xl yl xh yh}
proc spare_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the centre of a cluster from its cells' centres
proc spare_centre {cells} {
  set xs 0.0
  set ys 0.0
  dict for {kind inst} $cells {
    lassign [spare_box $inst] xl yl xh yh
    set xs [expr {$xs + ($xl + $xh) / 2.0}]
    set ys [expr {$ys + ($yl + $yh) / 2.0}]
  }
  set count [dict size $cells]
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# Hold each cell's supply pins to the level's supply and ground
proc spare_supply_faults {clusters power ground} {
  set faults {}
  dict for {id cells} $clusters {
    dict for {kind inst} $cells {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
          continue
        }
        set want [expr {$type eq "POWER" ? $power : $ground}]
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$name ne $want} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on $name, not $want"
        }
      }
    }
  }
  return $faults
}

# Collect the boxes that no spare may overlap: each macro with its halo,
# grown to the keep-outs where they are wider, and every hard blockage
proc spare_keepout_boxes {block keepout_x keepout_y} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [spare_box $inst] xl yl xh yh
    set halo [$inst getHalo]
    set left $keepout_x
    set bottom $keepout_y
    set right $keepout_x
    set top $keepout_y
    if {$halo ne "NULL"} {
      set left [expr {max($left, [$halo xMin])}]
      set bottom [expr {max($bottom, [$halo yMin])}]
      set right [expr {max($right, [$halo xMax])}]
      set top [expr {max($top, [$halo yMax])}]
    }
    lappend boxes [list "[$inst getName] with its halo" [expr {$xl - $left}] [expr {$yl - $bottom}] \
      [expr {$xh + $right}] [expr {$yh + $top}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list "a hard blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_keepout_faults {clusters boxes} {
  set faults {}
  dict for {id cells} $clusters {
    dict for {kind inst} $cells {
      lassign [spare_box $inst] xl yl xh yh
      foreach entry $boxes {
        lassign $entry what bxl byl bxh byh
        if {$xl < $bxh && $xh > $bxl && $yl < $byh && $yh > $byl} {
          lappend faults "[$inst getName] overlaps $what"
        }
      }
    }
  }
  return $faults
}

# Hold every cell to its placement status, and the gates to dont_touch
# where the database keeps it (a DEF does not)
proc spare_status_faults {clusters {dont_touch 1}} {
  set faults {}
  dict for {id cells} $clusters {
    dict for {kind inst} $cells {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus]"
      }
      if {$dont_touch && $kind ne "sdff" && ![$inst isDoNotTouch]} {
        lappend faults "[$inst getName] is not dont_touch"
      }
    }
  }
  return $faults
}

# Read the spares that an ECO took into use, one "instance master" a line,
# as a dict of instance to master; a layout without an ECO has no such list
proc spare_read_used {path} {
  set used [dict create]
  if {![file exists $path]} {
    return $used
  }
  set fh [open $path]
  while {[gets $fh line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 2 || ![string match spare_* [lindex $fields 0]]} {
      close $fh
      error "$path: unread line '$line'"
    }
    dict set used {*}$fields
  }
  close $fh
  return $used
}

# Hold every input to the cluster's own tie net, driven by its own tie
# cell; cells that an ECO uses are left out
proc spare_tie_faults {clusters {used {}}} {
  set faults {}
  dict for {id cells} $clusters {
    set tie_name "spare_${id}_lo"
    if {![dict exists $cells tielo]} {
      lappend faults "cluster $id has no tie cell"
      continue
    }
    set tie_net [[dict get $cells tielo] findITerm L]
    set tie_net [expr {$tie_net eq "NULL" ? "NULL" : [$tie_net getNet]}]
    if {$tie_net eq "NULL" || [$tie_net getName] ne $tie_name} {
      lappend faults "spare_${id}_tielo does not drive $tie_name"
      continue
    }
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getName] ne "spare_${id}_tielo"} {
        lappend faults "$tie_name is also driven by [[$iterm getInst] getName]"
      }
    }
    if {[llength [$tie_net getBTerms]]} {
      lappend faults "$tie_name reaches a port"
    }
    dict for {kind inst} $cells {
      if {$kind in {tielo tiehi} || [dict exists $used [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ($kind eq "sdff" && $pin ne "D")} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $tie_name} {
          lappend faults "[$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $tie_name"
        }
      }
    }
  }
  return $faults
}

# Hold the outputs of the gates and of the high tie open, but for cells
# that an ECO uses
proc spare_output_faults {clusters {used {}}} {
  set faults {}
  dict for {id cells} $clusters {
    dict for {kind inst} $cells {
      if {$kind in {tielo sdff} || [dict exists $used [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
      }
    }
  }
  return $faults
}

# Follow a net through buffers and inverters to the input pins it feeds
proc spare_fanout {net} {
  set pins {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# List the chains that each scan flip-flop stands in, traced from every
# scan_in port through the scan inputs and inverted outputs
proc spare_chain_members {block} {
  set members [dict create]
  foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> chain]} {
      continue
    }
    set net [$term getNet]
    set visited [dict create]
    while {$net ne "NULL"} {
      set next ""
      foreach pin [spare_fanout $net] {
        if {[[$pin getMTerm] getName] eq "SI"} {
          set next [$pin getInst]
          break
        }
      }
      if {$next eq "" || [dict exists $visited [$next getName]]} {
        break
      }
      dict set visited [$next getName] 1
      dict lappend members [$next getName] $chain
      set output [$next findITerm QN]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    }
  }
  return $members
}

# Find the clock port behind a clock pin, through buffers, inverters and gates
proc spare_clock_source {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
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

# Hold each spare flip-flop to scan: SE on the scan enable, CLK on one of
# the clocks, whose nearest flip-flop is no farther than the nearest of any
# clock by more than reach (in database units), and in exactly one chain of
# that clock. chain_clocks maps each clock to its chains; listed gives each
# instance's chains from the flow's chain list.
proc spare_flop_faults {block clusters enabled members chain_clocks listed reach} {
  set faults {}
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lassign [spare_box $inst] xl yl xh yh
      lappend flops [list [expr {($xl + $xh) / 2.0}] [expr {($yl + $yh) / 2.0}] \
        [spare_clock_source [$inst findITerm CLK]]]
    }
  }
  dict for {id cells} $clusters {
    if {![dict exists $cells sdff]} {
      continue
    }
    set inst [dict get $cells sdff]
    set name [$inst getName]
    if {![dict exists $enabled $name]} {
      lappend faults "$name/SE is not on the scan enable"
    }
    set clock [spare_clock_source [$inst findITerm CLK]]
    if {![dict exists $chain_clocks $clock]} {
      lappend faults "$name/CLK is on no clock ([expr {$clock eq {} ? {no port} : $clock}])"
    } else {
      lassign [spare_box $inst] xl yl xh yh
      set x [expr {($xl + $xh) / 2.0}]
      set y [expr {($yl + $yh) / 2.0}]
      set nearest [dict create]
      foreach flop $flops {
        lassign $flop fx fy flop_clock
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {[dict exists $chain_clocks $flop_clock] &&
            (![dict exists $nearest $flop_clock] || $distance < [dict get $nearest $flop_clock])} {
          dict set nearest $flop_clock $distance
        }
      }
      set closest [tcl::mathfunc::min {*}[dict values $nearest] Inf]
      if {![dict exists $nearest $clock] || [dict get $nearest $clock] > $closest + $reach} {
        set um [expr {double([$block getDbUnitsPerMicron])}]
        set listing [join [lmap {key value} $nearest {format "%s %.1f um" $key [expr {$value / $um}]}] ", "]
        lappend faults "$name is on $clock, the nearest flip-flops are away by clock: $listing"
      }
    }
    set chains [expr {[dict exists $members $name] ? [dict get $members $name] : {}}]
    if {[llength $chains] != 1} {
      lappend faults "$name stands in [llength $chains] chains"
    } elseif {[dict exists $chain_clocks $clock] && $chains ni [dict get $chain_clocks $clock]} {
      lappend faults "$name stands in chain $chains, not in a chain of $clock"
    }
    set named [expr {[dict exists $listed $name] ? [dict get $listed $name] : {}}]
    if {$named ne $chains} {
      lappend faults "$name is listed in chains {$named}, the layout has {$chains}"
    }
  }
  return $faults
}

# Read the flow's chain list into a dict of instance to chains; the lines
# are "chain instance" or "chain clock instance"
proc spare_read_chains {path} {
  set listed [dict create]
  set fh [open $path]
  while {[gets $fh line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] ni {2 3} || ![string is integer -strict [lindex $fields 0]]} {
      close $fh
      error "$path: unread line '$line'"
    }
    dict lappend listed [lindex $fields end] [lindex $fields 0]
  }
  close $fh
  return $listed
}
