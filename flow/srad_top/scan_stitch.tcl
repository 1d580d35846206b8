# srad_top scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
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

# Give a point its place along a Hilbert curve over the die's bounding square
proc hilbert_index {order x y} {
  set n [expr {1 << $order}]
  set index 0
  for {set s [expr {$n >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Sort the scan flip-flops by clock and by their place on the curve
set die [$block getDieArea]
set side [expr {max([$die dx], [$die dy])}]
set cells [expr {1 << $scan_curve_order}]
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_clock_chains $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  set box [$inst getBBox]
  set x [expr {min($cells - 1, int(double([$box xCenter] - [$die xMin]) / $side * $cells))}]
  set y [expr {min($cells - 1, int(double([$box yCenter] - [$die yMin]) / $side * $cells))}]
  dict lappend domains $clock [list [hilbert_index $scan_curve_order $x $y] [$inst getName] $inst]
}

# Put each synchroniser's second stage right behind its first, so that a
# first stage feeds only its own chain of stages and never ends a chain
proc keep_stages_together {flops} {
  set names [lmap entry $flops {lindex $entry 1}]
  set partners {}
  foreach name $names {
    set at [string first first_stage $name]
    if {$at < 0} {
      continue
    }
    set prefix "[string range $name 0 [expr {$at - 1}]]sync_out"
    set partner [lsearch -glob $names "$prefix*"]
    if {$partner < 0} {
      error "scan: no second stage for $name"
    }
    dict set partners $name [lindex $flops $partner]
  }
  set followers [lmap {first entry} $partners {lindex $entry 1}]
  set ordered {}
  foreach entry $flops {
    set name [lindex $entry 1]
    if {$name in $followers} {
      continue
    }
    lappend ordered $entry
    if {[dict exists $partners $name]} {
      lappend ordered [dict get $partners $name]
    }
  }
  return $ordered
}

# Give a pin a net, making one if it has none
proc net_of {pin name} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $pin connect $net
  }
  return $net
}

# Find the scan_out gates by name, whatever escaping the database keeps
set scan_gates [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_scan_gate\.g_bit\[([0-9]+)\]\.u_gate$} $name -> bit]} {
    dict set scan_gates $bit $inst
  }
}

set chain_file [open $build_dir/scan_chains.txt w]
dict for {clock chains} $scan_clock_chains {
  if {![dict exists $domains $clock]} {
    error "scan: no flip-flop on $clock"
  }
  set flops [keep_stages_together [lsort -integer -index 0 [dict get $domains $clock]]]
  set count [llength $flops]
  set start 0
  foreach chain $chains {
    set left [expr {[llength $chains] - [lsearch $chains $chain]}]
    set end [expr {$start + ($count - $start) / $left - 1}]
    while {$end < $count - 1 && [string match *first_stage* [lindex $flops $end 1]]} {
      incr end
    }
    set members [lrange $flops $start $end]
    set start [expr {$end + 1}]

    # Feed the first flip-flop from the chain's input port through a port
    # buffer. Repair would take the buffer out of a path that the held scan
    # enable leaves untimed, so it is kept as it is.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $in_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous
    $buffer setDoNotTouch 1

    # Link each flip-flop's output to the next one's scan input
    foreach entry $members {
      set inst [lindex $entry 2]
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_out"]
      puts $chain_file "$chain $clock [$inst getName]"
    }

    # End the chain on the A pin of its scan_out gate, in place of the tie
    # that the RTL leaves there. The gate passes the chain only while
    # scan_en is 1.
    if {![dict exists $scan_gates $chain]} {
      error "scan: no scan_out gate u_scan_gate.g_bit\[$chain\].u_gate for chain $chain"
    }
    set gate [dict get $scan_gates $chain]
    set gate_input [$gate findITerm A]
    $gate_input disconnect
    $gate_input connect $previous

    # Drive the port through a buffer of its own, as every switching port needs
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set gate_output [$gate findITerm Y]
    if {[$gate_output getNet] eq $out_net} {
      $gate_output disconnect
      set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
      $gate_output connect $gated
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $gated
      [$buffer findITerm Y] connect $out_net
      $buffer setDoNotTouch 1
    }
    $gate setDoNotTouch 1
    puts "scan: chain $chain on $clock, [llength $members] flip-flops, ends on [lindex $members end 1]"
  }
}
close $chain_file

# Remove tie cells and buffers that drive nothing now, spares aside
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match TIE* $name] && ![string match BUF* $name] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
