# srad_top ECO 2 edit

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
set report_dir $build_dir/reports
file mkdir $report_dir
puts [format "eco2: from %s/final.odb, CAPS 0x%04X becomes 0x%04X" $eco_base_dir $eco_caps_before $eco_caps]

proc db_inst {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "eco2: [llength $cells] cells match $pattern"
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

# Read the spare cells that the base's placement listed
# A spare is free while every input is on its cluster's tie net and no
# output is connected.
proc spare_is_free {inst tie_net} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net ne $tie_net} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

if {![file exists $spare_list]} {
  error "eco2: no spare-cell list $spare_list"
}
set fh [open $spare_list]
set header [gets $fh]
if {$header ne "instance kind master x_um y_um supply cluster"} {
  error "eco2: $spare_list starts with '$header', not its column names"
}
set spares [dict create]
set spare_lines [dict create]
set listed 0
while {[gets $fh line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name kind master x y supply cluster
  dict set spare_lines $name $line
  incr listed
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: spare $name of $spare_list is not in the database"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "eco2: spare $name is a [[$inst getMaster] getName], listed as $master"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "eco2: spare $name is [$inst getPlacementStatus], not fixed"
  }
  set tie_net [$block findNet spare_${cluster}_lo]
  if {$tie_net eq "NULL" || $kind in {tielo tiehi sdff} || ![spare_is_free $inst $tie_net]} {
    continue
  }
  dict lappend spares $cluster [list $kind $inst]
}
close $fh
puts "eco2: $listed spare cells listed, [tcl::mathop::+ {*}[lmap {cluster cells} $spares {llength $cells}]]\
  free gates and buffers in [dict size $spares] clusters"

# Find the read-data bits that the new CAPS value sets and clears
set bits_set {}
set bits_cleared {}
for {set bit 0} {$bit < 16} {incr bit} {
  set before [expr {($eco_caps_before >> $bit) & 1}]
  set after [expr {($eco_caps >> $bit) & 1}]
  if {!$before && $after} {
    lappend bits_set $bit
  } elseif {$before && !$after} {
    lappend bits_cleared $bit
  }
}
set data_bits [lsort -integer [concat $bits_set $bits_cleared]]
puts "eco2: read data bits set [join $bits_set {, }], cleared [join $bits_cleared {, }]"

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
    error "eco2: ring_out_data\[$bit\] has no delay chain"
  }
  dict set heads $bit [list $net $pin]
  puts "eco2: ring_out_data\[$bit\] joins [$net getName] from [[$driver getInst] getName]\
    ([[[$driver getInst] getMaster] getName]), ahead of $depth delay cells"
}

# Take each register's output net
proc register_output {pattern} {
  set inst [db_inst $pattern]
  set pin [$inst findITerm QN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "eco2: $pattern has no QN output"
  }
  return [$pin getNet]
}

# Take an input port's signal at the buffered net, among those that feed
# logic, nearest to the read-data registers. A net that a delay cell drives
# is taken only where no buffer drives one: a delay cell is a weak driver,
# and the wire to a spare broke such a net's slew limit at SS.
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
  set best_weak 1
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
    set weak [string match HB* [[[$driver getInst] getMaster] getName]]
    if {$best eq "" || $weak < $best_weak || ($weak == $best_weak && $distance < $best_distance)} {
      set best $net
      set best_distance $distance
      set best_weak $weak
    }
  }
  if {$best eq ""} {
    error "eco2: no net of $port feeds logic"
  }
  return $best
}

# Name the term's inputs: the registers' inverted outputs, and the valid
# and reset inputs
set caps_address 0x13
set sources [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set sources address${bit}_n [register_output "u_ring_node.serve_addr\\\[$bit\\\]*"]
}
dict set sources serve_n [register_output "u_ring_node.serve\$*"]
dict set sources expect_n [register_output "u_ring_node.expect_data\$*"]
dict set sources write_n [register_output "u_ring_node.serve_write\$*"]
dict set sources valid [port_net ring_in_valid]
dict set sources ring_reset_n [port_net ring_rst_n]
foreach bit $data_bits {
  dict set sources head$bit [lindex [dict get $heads $bit] 0]
}

# Map the term by hand to the spare kinds: name, kind and inputs, where
# @NAME is the output of the gate NAME. The read arm serves the data word
# of a read addressed here (valid, expect_data, serve, not serve_write, out
# of ring_rst_n) at address 0x13: ones in bits 0, 1 and 4, zeros elsewhere.
# Each two-input kind is used at most four times, so that four clusters
# can hold the whole change.
set gates {
  {ones_01 nor2 {address0_n address1_n}}
  {ones_4 nor2 {address4_n serve_n}}
  {zeros_23 and2 {address2_n address3_n}}
  {zeros_56 and2 {address5_n address6_n}}
  {read_n nand2 {address7_n write_n}}
  {live_n nand2 {valid ring_reset_n}}
  {access_n or2 {@read_n @live_n}}
  {access nor2 {@access_n expect_n}}
  {ones_n nand2 {@ones_01 @ones_4}}
  {zeros_n nand2 {@zeros_23 @zeros_56}}
  {address nor2 {@ones_n @zeros_n}}
  {caps and2 {@access @address}}
}
if {$caps_address != 0x13} {
  error "eco2: the term is mapped for address 0x13"
}

# Join the term to each changed bit ahead of its delay chain: set bits by
# an OR, cleared bits by an AND with the term's complement
if {[llength $bits_cleared]} {
  lappend gates [list caps_n inv1 {@caps}]
}
foreach bit $bits_set {
  lappend gates [list data$bit or2 [list head$bit @caps]]
}
foreach bit $bits_cleared {
  lappend gates [list data$bit and2 [list head$bit @caps_n]]
}

# Count the spare kinds that the gates take
set needs [dict create]
foreach gate $gates {
  dict incr needs [lindex $gate 1]
}

# Choose the clusters nearest the read-data registers, in order of
# distance, until they hold every kind that the gates need
set cluster_order {}
dict for {cluster cells} $spares {
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign [inst_center [lindex $cell 1]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend cluster_order [list $cluster [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]]
}
set cluster_order [lsort -real -index 1 $cluster_order]
set chosen {}
set have [dict create]
foreach entry $cluster_order {
  lassign $entry cluster distance
  set short 0
  dict for {kind count} $needs {
    if {![dict exists $have $kind] || [dict get $have $kind] < $count} {
      set short 1
    }
  }
  if {!$short} {
    break
  }
  lappend chosen $cluster
  foreach cell [dict get $spares $cluster] {
    dict incr have [lindex $cell 0]
  }
  puts [format "eco2: cluster %s, %.1f um from the read-data registers" $cluster [expr {$distance / double($dbu)}]]
}
dict for {kind count} $needs {
  if {![dict exists $have $kind] || [dict get $have $kind] < $count} {
    error "eco2: the free spares hold [expr {[dict exists $have $kind] ? [dict get $have $kind] : 0}]\
      of kind $kind, and the change needs $count"
  }
}

# Map each gate, in order, to the free spare of its kind in the chosen
# clusters nearest to its inputs' drivers, and for a data gate its chain
set free {}
foreach cluster $chosen {
  lappend free {*}[dict get $spares $cluster]
}
set mapped [dict create]
set places [dict create]
foreach gate $gates {
  lassign $gate name kind inputs
  set xs {}
  set ys {}
  foreach input $inputs {
    if {[string index $input 0] eq "@"} {
      lassign [dict get $places [string range $input 1 end]] x y
    } else {
      lassign [inst_center [[[dict get $sources $input] getFirstOutput] getInst]] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {[regexp {^data(\d+)$} $name -> bit]} {
    lassign [inst_center [[lindex [dict get $heads $bit] 1] getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  foreach cell $free {
    lassign $cell cell_kind inst
    if {$cell_kind ne $kind} {
      continue
    }
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  set free [lsearch -all -inline -not -exact $free $best]
  set inst [lindex $best 1]
  dict set mapped $name $inst
  dict set places $name [inst_center $inst]
}

# Reconnect each spare's inputs from its tie net to the term's nets, and
# give its output a net of its own. The spares are kept from changes, which
# is lifted for the edit and set again after it.
set new_nets {}
set tie_nets {}
set tapped_nets {}
set used {}
foreach gate $gates {
  lassign $gate name kind inputs
  set inst [dict get $mapped $name]
  lappend used $inst
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  set tie_net [$block findNet spare_${cluster}_lo]
  if {$tie_net ni $tie_nets} {
    lappend tie_nets $tie_net
  }
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  set pins [lsort [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]]
  if {[llength $pins] != [llength $inputs]} {
    error "eco2: [$inst getName] has inputs [join $pins {, }], the gate $name needs [llength $inputs]"
  }
  set output [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $output] != 1} {
    error "eco2: [$inst getName] has [llength $output] outputs"
  }
  set net [odb::dbNet_create $block $eco_net_prefix${name}_y]
  [lindex $output 0] connect $net
  lappend new_nets $net
  set names {}
  foreach pin $pins input $inputs {
    if {[string index $input 0] eq "@"} {
      set input_net [$block findNet $eco_net_prefix[string range $input 1 end]_y]
    } else {
      set input_net [dict get $sources $input]
      if {$input_net ni $tapped_nets} {
        lappend tapped_nets $input_net
      }
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $input_net
    lappend names $pin=[$input_net getName]
  }
  puts "eco2: $name on [$inst getName], [join $names {, }]"
}

# Move each chain's first cell onto the gate that joins the term, and
# note the term's net at each data gate
set gate_terms [dict create]
foreach bit $bits_set {
  dict set gate_terms $bit ${eco_net_prefix}caps_y
}
foreach bit $bits_cleared {
  dict set gate_terms $bit ${eco_net_prefix}caps_n_y
}
foreach bit $data_bits {
  lassign [dict get $heads $bit] head_net chain_pin
  $chain_pin disconnect
  $chain_pin connect [$block findNet ${eco_net_prefix}data${bit}_y]
}

# Lengthen each changed bit's term with spare hold buffers while its hold
# slack at FF, on estimated wires, falls short of the flow's margin and the
# allowance for routing. A buffer goes between the term and the bit's data
# gate, so that it delays the term alone and not the paths that the base
# already holds.
proc term_hold_slack {bit term_pin} {
  set pin [get_pins "u_ring_node.ring_out_data\\\[$bit\\\]*/D"]
  set path [lindex [find_timing_paths -through $term_pin -to $pin -path_delay min -corner fast] 0]
  if {$path eq ""} {
    error "eco2: no hold path from the term to ring_out_data\[$bit\]"
  }
  return [get_property $path slack]
}

set hold_target [expr {$hold_margin + $eco_hold_allowance}]
set term_pin [get_pins [[dict get $mapped caps] getName]/Y]
set spare_pool {}
dict for {cluster cells} $spares {
  foreach cell $cells {
    if {[lindex $cell 0] in $eco_hold_kinds && [lindex $cell 1] ni $used} {
      lappend spare_pool $cell
    }
  }
}
set hold_buffers 0
foreach bit $data_bits {
  set gate [dict get $mapped data$bit]
  set count 0
  while 1 {
    estimate_parasitics -placement
    set slack [term_hold_slack $bit $term_pin]
    if {$slack >= $hold_target} {
      break
    }
    if {$count >= $eco_hold_buffers_max} {
      error [format "eco2: ring_out_data\[%d\] hold slack at FF %.1f ps after %d hold buffers" $bit $slack $count]
    }

    # Take the free hold buffer that adds the least wire between the term's
    # last driver and the data gate, the first kind of the settings' order
    # at equal wire. A weak hold buffer at the end of a long wire breaks
    # the slew limit at SS, so the chain stays where it already runs.
    set input [lindex [lmap iterm [$gate getITerms] {
      expr {[$iterm isInputSignal] && [[$iterm getNet] getName] eq [dict get $gate_terms $bit] ? $iterm : [continue]}}] 0]
    set term_net [$input getNet]
    lassign [inst_center $gate] gate_x gate_y
    lassign [inst_center [[$term_net getFirstOutput] getInst]] driver_x driver_y
    set best ""
    foreach cell $spare_pool {
      lassign $cell cell_kind inst
      lassign [inst_center $inst] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y) + abs($x - $driver_x) + abs($y - $driver_y)}]
      set rank [lsearch -exact $eco_hold_kinds $cell_kind]
      if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && $rank < $best_rank)} {
        set best $cell
        set best_distance $distance
        set best_rank $rank
      }
    }
    if {$best eq ""} {
      error "eco2: no free hold buffer left for ring_out_data\[$bit\]"
    }
    set spare_pool [lsearch -all -inline -not -exact $spare_pool $best]
    set buffer [lindex $best 1]
    incr count
    incr hold_buffers
    set name data${bit}_hold$count

    # Put it between the term's net and the data gate
    regexp {^spare_(\d+)_} [$buffer getName] -> cluster
    set tie_net [$block findNet spare_${cluster}_lo]
    if {$tie_net ni $tie_nets} {
      lappend tie_nets $tie_net
    }
    $buffer setDoNotTouch 0
    $tie_net setDoNotTouch 0
    set net [odb::dbNet_create $block $eco_net_prefix${name}_y]
    lappend new_nets $net
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $term_net
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    dict set gate_terms $bit [$net getName]
    lappend used $buffer
    dict set mapped $name $buffer
    puts [format "eco2: ring_out_data\[%d\] hold slack at FF %.1f ps, %s on %s, A=%s" $bit $slack $name \
      [$buffer getName] [$term_net getName]]
  }
  puts [format "eco2: ring_out_data\[%d\] hold slack at FF from the term %.1f ps after %d hold buffers,\
    estimated before routing" $bit $slack $count]
}

# Check that no used spare keeps an input on a tie net, then keep the
# spares and tie nets from changes again
foreach inst $used {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || $net in $tie_nets)} {
      error "eco2: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Report the slew and load limits on estimated wires, which the changed
# nets must keep
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco2_edit_drv.txt
set changed_pins {}
foreach net [concat $tapped_nets $new_nets] {
  foreach iterm [$net getITerms] {
    lappend changed_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set fh [open $report_dir/eco2_edit_drv.txt]
set over [lmap line [split [read $fh] \n] {
  expr {[string match *VIOLATED* $line] && [lindex $line 0] in $changed_pins ? [lindex $line 0] : [continue]}}]
close $fh
puts "eco2: [llength $over] pins of the changed nets over the slew or load limit on estimated wires[expr {
  [llength $over] ? ": [join [lrange $over 0 5] {, }]" : ""}]"

# Report the hold paths through the used spares at FF
set outputs [lmap inst $used {
  get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"}]
report_checks -path_delay min -corner fast -through [concat {*}$outputs] -group_path_count 20 \
  -endpoint_path_count 4 -unique_paths_to_endpoint -digits 1 > $report_dir/eco2_edit_hold.txt

# Unroute the nets whose pins changed, for the router's session
set changed_nets [concat $tapped_nets $tie_nets $new_nets]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Keep the base's scan chains and bump list beside the ECO's layout, which
# changes neither, and list the spares that stay free
foreach file {scan_chains.txt bumps.csv} {
  file copy -force $eco_base_dir/$file $build_dir/$file
}
set used_names [lmap inst $used {$inst getName}]
set fh [open $build_dir/spare_cells.txt w]
puts $fh $header
dict for {name line} $spare_lines {
  if {$name ni $used_names} {
    puts $fh $line
  }
}
close $fh

# List each gate of the change on its spare, with the nets of its pins
set fh [open $report_dir/eco2_map.txt w]
puts $fh "gate spare master pins"
dict for {name inst} $mapped {
  set pins [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} ?
      "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]" : [continue]}}]
  puts $fh "$name [$inst getName] [[$inst getMaster] getName] [join $pins ,]"
}
close $fh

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
foreach inst $used {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
set clusters_used [lsort -unique [lmap inst $used {regexp -inline {spare_\d+} [$inst getName]}]]
puts "eco2: [llength $used] spare cells used ($hold_buffers of them hold buffers) in [llength $clusters_used]\
  clusters, none added, removed or moved;\
  [llength $changed_nets] nets to route ([llength $tapped_nets] with a new pin, [llength $tie_nets] tie nets,\
  [llength $new_nets] new)"
