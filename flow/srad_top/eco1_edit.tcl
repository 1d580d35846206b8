# srad_top ECO 1 edit

set flow_corners {slow SS fast FF}
source flow/common/platform.tcl
source flow/srad_top/settings.tcl
foreach hooks {FLOW_HOOKS TOP_HOOKS} {
  if {[info exists ::env($hooks)]} {
    source $::env($hooks)
  }
}
dict for {corner view} $flow_corners {
  read_liberty -corner $corner [dict get $partition_libs $view]
}
read_db $eco_base_dir/final.odb
file mkdir $build_dir
file copy -force $eco_base_dir/$design.flow.sdc $sdc_flow
read_sdc $sdc_flow
set_propagated_clock [all_clocks]
flow_wires
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco1: from $eco_base_dir/final.odb, CAPS [format 0x%04X $eco_caps] at [expr {$eco_lanes}] lanes"

proc db_inst {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "eco1: [llength $cells] cells match $pattern"
  }
  return [sta::sta_to_db_inst [lindex $cells 0]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Delay cells that the hold repair put in, and plain buffers
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match HB* $master] || [string match BUF* $master]}
}

# Find the read-data registers that CAPS sets
set data_bits {}
for {set bit 0} {$bit < 16} {incr bit} {
  if {($eco_caps >> $bit) & 1} {
    lappend data_bits $bit
  }
}

# Walk back from each register's data pin through its delay chain. The new
# term joins the net ahead of the chain, so that the chain's delay, which
# holds the 300 ps of ring_clk's hold uncertainty, serves it too.
set heads [dict create]
foreach bit $data_bits {
  set flop [db_inst "u_ring_node.ring_out_data\\\[$bit\\\]*"]
  set pin [$flop findITerm D]
  set net [$pin getNet]
  set depth 0
  while 1 {
    set driver [$net getFirstOutput]
    set driver_inst [$driver getInst]
    if {![string match hold* [$driver_inst getName]] || ![is_repeater $driver_inst]} {
      break
    }
    if {[llength [$net getITerms]] != 2} {
      break
    }
    set pin [$driver_inst findITerm A]
    set net [$pin getNet]
    incr depth
  }
  if {$depth == 0} {
    error "eco1: ring_out_data\[$bit\] has no delay chain"
  }
  dict set heads $bit [list $net $pin]
  puts "eco1: ring_out_data\[$bit\] joins [$net getName] from [[$driver getInst] getName]\
    ([[[$driver getInst] getMaster] getName]), ahead of $depth delay cells"
}

# Take each register's output net
proc register_output {pattern} {
  set inst [db_inst $pattern]
  set pin [$inst findITerm QN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "eco1: $pattern has no QN output"
  }
  return [$pin getNet]
}

# Take an input port's signal at the buffered net, among those that feed
# logic, nearest to the read-data registers
set anchor_x 0
set anchor_y 0
foreach bit $data_bits {
  lassign [inst_center [db_inst "u_ring_node.ring_out_data\\\[$bit\\\]*"]] x y
  set anchor_x [expr {$anchor_x + $x / [llength $data_bits]}]
  set anchor_y [expr {$anchor_y + $y / [llength $data_bits]}]
}

proc port_net {port} {
  global block anchor_x anchor_y
  set best ""
  set best_distance 0
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set feeds_logic 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[is_repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        set feeds_logic 1
      }
    }
    set driver [$net getFirstOutput]
    if {!$feeds_logic || $driver eq "NULL"} {
      continue
    }
    lassign [inst_center [$driver getInst]] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no net of $port feeds logic"
  }
  return $best
}

# Decode address 0x13 and a read served here, from the registers' inverted
# outputs: a one of the address goes into the NOR, a zero into the AND
set caps_address 0x13
set address_ones {}
set address_zeros {}
for {set bit 0} {$bit < 8} {incr bit} {
  set net [register_output "u_ring_node.serve_addr\\\[$bit\\\]*"]
  if {($caps_address >> $bit) & 1} {
    lappend address_ones $net
  } else {
    lappend address_zeros $net
  }
}
set serve_n [register_output "u_ring_node.serve\$*"]
set expect_n [register_output "u_ring_node.expect_data\$*"]
set write_n [register_output "u_ring_node.serve_write\$*"]
set valid [port_net ring_in_valid]
set ring_reset_n [port_net ring_rst_n]

# Gates of the term: name, cell and input nets, where @NAME is the output
# of the gate NAME, the net NAME_y
set gates [list \
  [list addr_ones NOR3x1_ASAP7_75t_L $address_ones] \
  [list addr_zeros AND5x1_ASAP7_75t_L $address_zeros] \
  [list request NOR2x1_ASAP7_75t_L [list $serve_n $expect_n]] \
  [list access AND3x1_ASAP7_75t_L [list $write_n $valid $ring_reset_n]] \
  [list caps AND4x1_ASAP7_75t_L {@addr_ones @addr_zeros @request @access}] \
  [list caps_delay $eco_delay_cell {@caps}]]
foreach bit $data_bits {
  lassign [dict get $heads $bit] head_net chain_pin
  lappend gates [list data$bit $eco_or_cell [list $head_net @caps_delay]]
}

# Make each gate and its output net, and join its inputs
set new_insts {}
set new_nets {}
set tapped_nets {}
set targets [dict create]
foreach gate $gates {
  lassign $gate name cell inputs
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "eco1: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $eco_prefix$name]
  set net [odb::dbNet_create $block $eco_prefix${name}_y]
  [$inst findITerm Y] connect $net
  lappend new_insts $inst
  lappend new_nets $net
  set xs {}
  set ys {}
  foreach input $inputs letter [lrange {A B C D E} 0 [llength $inputs]-1] {
    if {[string index $input 0] eq "@"} {
      set input_net [$block findNet $eco_prefix[string range $input 1 end]_y]
    } else {
      set input_net $input
    }
    [$inst findITerm $letter] connect $input_net
    set driver [$input_net getFirstOutput]
    if {[dict exists $targets [[$driver getInst] getName]]} {
      lassign [dict get $targets [[$driver getInst] getName]] x y
    } else {
      lassign [inst_center [$driver getInst]] x y
      if {$input_net ni $tapped_nets} {
        lappend tapped_nets $input_net
      }
    }
    lappend xs $x
    lappend ys $y
  }
  dict set targets $eco_prefix$name [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
  puts "eco1: $eco_prefix$name $cell, inputs [join [lmap input $inputs {
    expr {[string index $input 0] eq "@" ? "$eco_prefix[string range $input 1 end]_y" : [$input getName]}}] {, }]"
}

# Move each chain's first cell onto the gate that joins the new term
foreach bit $data_bits {
  lassign [dict get $heads $bit] head_net chain_pin
  $chain_pin disconnect
  $chain_pin connect [$block findNet ${eco_prefix}data${bit}_y]
}

# Take the fill out, so that the new cells can take the nearest free
# sites. The final stage fills the rows again, which gives every gap that
# no new cell took the same filler cells as before.
remove_fillers

# Place the new cells at their targets, with every start cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_insts} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    dict set statuses [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x y
  lassign [inst_center $inst] placed_x placed_y
  puts [format "eco1: placed %s at (%.3f %.3f), %.2f um from its target" [$inst getName] \
    [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}] \
    [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]]
}
check_placement -verbose

# Unroute the nets whose pins changed, for the router's session
set changed_nets [concat $tapped_nets $new_nets]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect

# Keep the base's scan chains and bump list beside the ECO's layout, which
# changes neither
foreach file {scan_chains.txt bumps.csv} {
  file copy -force $eco_base_dir/$file $build_dir/$file
}

# Save the edit, its DEF, the lists that the later stages and the
# sign-off's goals read, and the supply rules, which a DEF does not carry
write_db $build_dir/1_edit.odb
write_def $build_dir/1_edit.def
set out [open $build_dir/eco_nets.txt w]
foreach net $changed_nets {
  puts $out [$net getName]
}
close $out
set out [open $build_dir/eco_global_connects.txt w]
foreach rule [$block getGlobalConnects] {
  set net [$rule getNet]
  puts $out [list [$net getName] [$net getSigType] [$rule getInstPattern] [$rule getPinPattern]]
}
close $out
set out [open $build_dir/eco_cells.txt w]
foreach inst $new_insts {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
puts "eco1: [llength $new_insts] cells added, [llength $changed_nets] nets to route\
  ([llength $tapped_nets] with a new pin, [llength $new_nets] new)"
