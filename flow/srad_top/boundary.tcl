# srad_top boundary paths, flat or through the partition's views

source flow/common/platform.tcl
source flow/srad_top/settings.tcl
foreach hooks {FLOW_HOOKS TOP_HOOKS} {
  if {[info exists ::env($hooks)]} {
    source $::env($hooks)
  }
}
set flow_mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set flow_view [expr {[info exists ::env(FLOW_VIEW)] ? $::env(FLOW_VIEW) : "flat"}]
set boundary_dir $build_dir/boundary
file mkdir $boundary_dir
puts "boundary: $flow_view, mode $flow_mode, corner $flow_corner"

# Link the top through the partitions' netlists, or through their views
if {$flow_view eq "flat"} {
  read_verilog $partition_dir/final.v
} else {
  read_lef $partition_lef
  read_liberty [dict get $partition_libs $flow_corner]
}
read_verilog $build_dir/final.v
link_design -hier $design

# Read each level's extracted wires, the partition's once for each copy
read_spef $build_dir/final.spef
if {$flow_view eq "flat"} {
  foreach name $partitions {
    read_spef -path $name $partition_dir/final.spef
  }
}

# Read the mode's sign-off constraints against the built trees, after the
# wires as sign-off does. The top's port budgets count from a register clock
# pin at the mean arrival of the top's registers. The flat netlist holds the
# partitions' registers too, so there the pin that the top's own timing
# picks is named, which the run through the views writes down.
source flow/common/sdc.tcl
set ::clock_tree_built 1
set sdc [dict get $sdc_modes $flow_mode]
set reference_file $boundary_dir/reference_${flow_mode}_$flow_corner.txt
if {$flow_view eq "flat"} {
  set fh [open $reference_file]
  set references [string trim [read $fh]]
  close $fh
  read_sdc [referenced_sdc $sdc $boundary_dir/flat_${flow_mode}_$flow_corner.sdc $references]
} else {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Write down the top's port reference of each clock
if {$flow_view ne "flat"} {
  set fh [open $reference_file w]
  foreach clock {clk ring_clk} {
    set reference [at_mean_arrival $clock]
    set at [lsearch $reference -reference_pin]
    if {$at < 0} {
      error "boundary: $clock has no port reference"
    }
    puts $fh "$clock [get_full_name [lindex $reference $at+1]]"
  }
  close $fh
}

# Give the mean early clock arrival at each partition's registers, which
# the partition's own port budgets count from
set fh [open $boundary_dir/${flow_view}_${flow_mode}_$flow_corner.txt w]
if {$flow_view eq "flat"} {
  foreach name $partitions {
    set arrivals {}
    foreach pin [all_registers -clock_pins -rise_clock clk] {
      if {[string match $name/* [get_full_name $pin]]} {
        set arrival [get_property $pin arrival_min_rise]
        if {[string is double -strict $arrival]} {
          lappend arrivals $arrival
        }
      }
    }
    puts $fh [format "latency %s %.2f %d" $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [llength $arrivals]]
  }
}

# Report, for each partition pin but the clock, the worst hold and setup
# slack of the paths through it and the earliest arrival where they cross
# the partition's edge: at the loads on the far side of the pin in the flat
# netlist, at the pin itself in a view
proc worst_path {pin delay direction} {
  set options [list -path_delay $delay -group_path_count 1]
  if {$::flow_view ne "flat" && $direction eq "input"} {
    lappend options -to $pin
  } else {
    lappend options -through $pin
  }
  return [lindex [find_timing_paths {*}$options] 0]
}

proc edge_arrival {pin name direction} {
  if {$::flow_view eq "flat"} {
    # Take the net inside the partition for an input, the top's net for an
    # output, and their loads on the far side
    if {$direction eq "input"} {
      set net [get_nets $name/[get_property $pin lib_pin_name]]
    } else {
      set net [get_nets -of_objects $pin]
    }
    set loads {}
    foreach leaf [get_pins -of_objects $net] {
      set inside [string match $name/* [get_full_name $leaf]]
      if {$inside == ($direction eq "input") && [get_property $leaf direction] eq "input" && [get_property $leaf is_hierarchical] == 0} {
        lappend loads $leaf
      }
    }
  } else {
    set loads [list $pin]
  }
  set arrivals {}
  foreach load $loads {
    foreach edge {arrival_min_rise arrival_min_fall} {
      set arrival [get_property $load $edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
        lappend arrivals $arrival
      }
    }
  }
  return [expr {[llength $arrivals] ? [tcl::mathfunc::min {*}$arrivals] : ""}]
}

set rows 0
foreach name $partitions {
  foreach pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]
    # Read each path before the next search, which frees it
    set hold [worst_path $pin min $direction]
    set hold_slack [expr {$hold eq "" ? "none" : [format %.2f [get_property $hold slack]]}]
    set arrival [edge_arrival $pin $name $direction]
    set arrival [expr {$arrival eq "" ? "none" : [format %.2f $arrival]}]
    set setup [worst_path $pin max $direction]
    set setup_slack [expr {$setup eq "" ? "none" : [format %.2f [get_property $setup slack]]}]
    puts $fh "pin $name $port $direction $hold_slack $setup_slack $arrival"
    incr rows
  }
}
close $fh
puts "boundary: $rows partition pins written to $boundary_dir/${flow_view}_${flow_mode}_$flow_corner.txt"
