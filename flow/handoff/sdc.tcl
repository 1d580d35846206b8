# srad_top hand-off constraints, one mode and corner a session

source flow/common/platform.tcl
source flow/common/sdc.tcl
source flow/srad_top/settings.tcl
foreach hooks {FLOW_HOOKS TOP_HOOKS} {
  if {[info exists ::env($hooks)]} {
    source $::env($hooks)
  }
}
set flow_mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set mode_sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "[dict get $sdc_modes $flow_mode]"}]
set handoff_dir build/handoff$product_suffix/srad_top
set work_dir build/handoff_work$product_suffix/sdc
file mkdir $handoff_dir $work_dir
puts "sdc: mode $flow_mode, corner $flow_corner"

# Read the final layout with the partition's view of this corner
read_liberty [dict get $partition_libs $flow_corner]
read_db $build_dir/final.odb

# Time the wires as the final stage extracted them, ahead of the
# constraints, whose budgets refer to a register picked by its clock latency.
# The kit has one set of extraction rules for every corner.
flow_wires
read_spef $build_dir/final.spef

# Read the mode's constraints without drivers, loads and derates, which the
# hand-off leaves to chip timing, so that each latency counts from the bare
# port
set ::clock_tree_built 1
read_sdc [derive_sdc $mode_sdc $work_dir/$design.$flow_mode.$flow_corner.sdc \
  {^\s*(set_driving_cell|set_load|set_timing_derate)}]
set_propagated_clock [all_clocks]

# Measure each clock's latency at the register that the budgets refer to
# That is the register nearest the mean arrival. Its early and late latency
# differ by the spread of the tree's own delays.
set latency [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [at_mean_arrival $name]
  if {[llength $reference] != 4} {
    error "sdc: $name reaches no register through a built tree"
  }
  set pin [lindex $reference end]
  dict set latency $name early [format %.1f [get_property $pin arrival_min_rise]]
  dict set latency $name late [format %.1f [get_property $pin arrival_max_rise]]
  puts [format "sdc: %s latency %s to %s ps at %s, mean of its registers %.1f ps" $name \
    [dict get $latency $name early] [dict get $latency $name late] [get_full_name $pin] [mean_clock_arrival $name]]
}

# Keep each port's worst slacks, which the hand-off SDC must reproduce,
# with the widest spread between a clock's early and late latency
set fh [open $work_dir/$design.$flow_mode.$flow_corner.slack.txt w]
puts $fh "spread [tcl::mathfunc::max {*}[lmap {name value} $latency {
  expr {[dict get $value late] - [dict get $value early]}
}]]"
foreach port [concat [all_inputs] [all_outputs]] {
  puts $fh "[get_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $fh

# Record the mode's constraints with plain numbers
# The mode's SDC runs in an interpreter of its own, where each constraint
# command writes itself out with its objects as patterns. Every pattern is
# first matched against the routed design, so that no constraint names
# nothing. A port budget relative to the register nearest the mean arrival
# becomes one from the clock port: an input's data arrives that register's
# latency later, and an output's external capture clock comes that much
# later too, so its delay shrinks.
set lines {}
set pending {}
set notes_given {}
set notes [dict create \
  set_timing_derate {# Derates
# The block was signed off with derates of 5% on every cell and wire and of
# 10% on the staging SRAMs, whose views are typical only. Chip timing sets its
# own, so none is set here.} \
  set_driving_cell {# Drivers and loads
# The block was signed off with BUFx2_ASAP7_75t_L driving every input and
# 10 fF on every output. The chip's own cells drive and load the ports, so
# neither is set here.}]
dict set notes set_load [dict get $notes set_driving_cell]

proc word {value} {
  if {[regexp {^\[(get|all)_\w+.*\]$} $value] || [regexp {^[-\w.]+$} $value]} {
    return $value
  }
  return "{$value}"
}
proc query {command args} {
  set words [lmap arg $args {
    if {[string match -* $arg]} {
      set arg
    } else {
      word [join $arg " "]
    }
  }]
  set text "\[[join [concat $command $words] { }]\]"
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set arg [lindex $args $index]
    if {$arg in {-filter -of_objects}} {
      lappend options $arg [lindex $args [incr index]]
    } elseif {[string match -* $arg]} {
      lappend options $arg
    } else {
      lappend patterns {*}$arg
    }
  }
  if {![llength $patterns]} {
    set patterns [list {}]
  }
  foreach pattern $patterns {
    if {![llength [$command {*}$options {*}$pattern]]} {
      error "sdc: $pattern of $text in $::mode_sdc matches nothing in the routed design"
    }
  }
  return $text
}
proc flush_pending {} {
  lappend ::lines {*}$::pending
  set ::pending {}
}
proc drop {command} {
  set blanks {}
  foreach line $::pending {
    if {$line ne ""} {
      break
    }
    lappend blanks $line
  }
  set ::pending $blanks
  set note [dict get $::notes $command]
  if {$note ni $::notes_given} {
    lappend ::pending {*}[split $note \n]
    lappend ::notes_given $note
    flush_pending
  }
}
proc constrain {command args} {
  if {[dict exists $::notes $command]} {
    drop $command
    return
  }
  set clock ""
  set words {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set arg [lindex $args $index]
    if {$arg eq "-mean_arrival"} {
      incr index
      set clock [lindex $args $index]
      continue
    }
    lappend words $arg
  }
  flush_pending
  if {$clock eq ""} {
    lappend ::lines [join [concat $command [lmap item $words {word $item}]] { }]
    return
  }

  # Give the input's late arrival and the output's early capture to setup,
  # and the other two to hold, as a budget from a register does
  set side_at [lsearch -regexp $words {^-(min|max)$}]
  if {$side_at >= 0} {
    set sides [list [string range [lindex $words $side_at] 1 end]]
    set words [lreplace $words $side_at $side_at]
  } else {
    set sides {max min}
  }
  set value_at [lsearch -regexp $words {^-?[\d.]+$}]
  set budget [lindex $words $value_at]
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set value [expr {$budget + [dict get $::latency $clock [expr {$side eq "max" ? "late" : "early"}]]}]
    } else {
      set value [expr {$budget - [dict get $::latency $clock [expr {$side eq "max" ? "early" : "late"}]]}]
    }
    set line [lreplace $words $value_at $value_at -$side [format %.1f $value]]
    lappend ::lines [join [concat $command [lmap item $line {word $item}]] { }]
  }
}
proc mean_arrival {clock} {
  list -clock $clock -mean_arrival $clock
}
proc source_helper {path} {
  if {[file tail $path] ne "sdc.tcl"} {
    error "sdc: $::mode_sdc sources $path, which the hand-off cannot follow"
  }
}

interp create flat
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
  flat alias $command query $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
  set_case_analysis set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_timing_derate set_driving_cell set_load set_input_transition set_max_transition} {
  flat alias $command constrain $command
}
flat alias at_mean_arrival mean_arrival
flat alias source source_helper

set fh [open $mode_sdc]
set source_lines [split [string trimright [read $fh]] \n]
close $fh
set title [lindex $source_lines 0]
set chunk ""
foreach line [lrange $source_lines 1 end] {
  append chunk $line \n
  if {![info complete $chunk]} {
    continue
  }
  set trimmed [string trim $chunk]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    lappend pending [string trimright $line]
  } else {
    flat eval $chunk
  }
  set chunk ""
}
flush_pending
interp delete flat

# Write the hand-off SDC
set target $handoff_dir/$design.$flow_mode.$flow_corner.sdc
set latencies [join [lmap {name value} $latency {
  format "%s %s to %s ps" $name [dict get $value early] [dict get $value late]
}] ", "]
set fh [open $target w]
puts $fh "$title, $flow_corner corner, for chip timing"
puts $fh "# Generated by flow/handoff/sdc.tcl from $mode_sdc and $build_dir/final.odb; do not edit"
puts $fh "#"
puts $fh "# Port budgets count from the clock port. The block's own constraints give"
puts $fh "# them from the clock at the register nearest the mean clock latency, so"
puts $fh "# each input delay here is that budget plus the register's latency at this"
puts $fh "# corner, and each output delay the budget less it, late for an input's"
puts $fh "# -max and an output's -min and early for the other two. The latencies"
puts $fh "# were measured on the routed block with its parasitics and no driver on"
puts $fh "# the clock port, as the timing view is made: $latencies."
puts $fh ""
puts $fh "# Units"
puts $fh "set_units -time ps -capacitance fF"
puts $fh [regsub -all {\n{3,}} [join $lines \n] "\n\n"]
close $fh
puts "sdc: wrote $target"
