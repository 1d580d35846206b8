# srad_top flat timing, one mode and corner a session

source flow/common/platform.tcl
source flow/srad_top/settings.tcl
foreach hooks {FLOW_HOOKS TOP_HOOKS} {
  if {[info exists ::env($hooks)]} {
    source $::env($hooks)
  }
}
set flow_mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set partition_netlist $partition_dir/final.v
set partition_spef $partition_dir/final.spef
set flat_dir $build_dir/flat
file mkdir $flat_dir
puts "flat: mode $flow_mode, corner $flow_corner"

# Read both levels' final netlists and link the top through the partitions
read_verilog $partition_netlist
read_verilog $build_dir/final.v
link_design -hier $design

# Read each level's extracted wires, the partition's once for each copy
read_spef $build_dir/final.spef
foreach name $partitions {
  read_spef -path $name $partition_spef
}

# Read the mode's constraints against the built trees, with the top's port
# budgets counted from the pin that the top's own timing picks (see
# boundary.tcl)
source flow/common/sdc.tcl
set ::clock_tree_built 1
set fh [open $build_dir/boundary/reference_${flow_mode}_$flow_corner.txt]
set references [string trim [read $fh]]
close $fh
read_sdc [referenced_sdc [dict get $sdc_modes $flow_mode] $flat_dir/${flow_mode}_$flow_corner.sdc $references]
set_propagated_clock [all_clocks]

# Report the worst paths, those that cross a partition's edge too
set prefix $flat_dir/${flow_mode}_$flow_corner
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $prefix.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix.hold.txt
set partition_pins [get_pins -of_objects [get_cells $partitions]]
report_checks -path_delay max -through $partition_pins -group_path_count 10 -digits 1 > $prefix.links_setup.txt
report_checks -path_delay min -through $partition_pins -group_path_count 10 -digits 1 > $prefix.links_hold.txt
report_clock_skew > $prefix.skew.txt
report_clock_latency >> $prefix.skew.txt

# Give the clock latency of each level's registers, the partitions' own
# trees included
set latencies [dict create]
foreach pin [all_registers -clock_pins -clock clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set level [expr {[regexp {^(u_iter\d)/} [get_full_name $pin] -> name] ? $name : "top"}]
    dict lappend latencies $level $arrival
  }
}
set fh [open $prefix.latency.txt w]
dict for {level values} $latencies {
  set values [lsort -real $values]
  set line [format "%s: %d registers on clk, latency %.1f to %.1f ps, mean %.1f ps" $level [llength $values] \
    [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  puts $fh $line
  puts "flat: $line"
}
close $fh

# Give the clock arrival at the registers on both sides of each partition's
# link ports, one worst path to each endpoint. A clock gate's enable counts
# with the gate's own clock pin, which lies ahead of its registers.
proc clock_arrival {pin} {
  set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  if {![llength $clock_pins]} {
    return ""
  }
  return [get_property [lindex $clock_pins 0] arrival_max_rise]
}
set fh [open $prefix.port_registers.txt w]
foreach name $partitions {
  foreach side {in out} {
    set paths [find_timing_paths -through [get_pins $name/${side}_*] -path_delay max \
      -group_path_count 5000 -endpoint_path_count 1]
    set launch {}
    set capture {}
    set skews {}
    foreach path $paths {
      set launch_arrival [clock_arrival [get_property $path startpoint]]
      set capture_arrival [clock_arrival [get_property $path endpoint]]
      if {$launch_arrival eq "" || $capture_arrival eq ""} {
        continue
      }
      lappend launch $launch_arrival
      lappend capture $capture_arrival
      lappend skews [expr {$capture_arrival - $launch_arrival}]
    }
    if {![llength $skews]} {
      puts $fh "$name $side: no register to register path"
      continue
    }
    set skews [lsort -real $skews]
    set line [format "%s %s: %d paths, launch %.1f to %.1f ps, capture %.1f to %.1f ps, skew %.1f to %.1f ps" \
      $name $side [llength $skews] [tcl::mathfunc::min {*}$launch] [tcl::mathfunc::max {*}$launch] \
      [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture] [lindex $skews 0] [lindex $skews end]]
    puts $fh $line
    puts "flat: $line"
  }
}
close $fh

# Summarise
proc worst {delay {through {}}} {
  set options [list -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {$through ne ""} {
    lappend options -through $through
  }
  set paths [find_timing_paths {*}$options]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
set line [format "%s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f links setup %s hold %s" \
  $flow_mode $flow_corner [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] \
  [worst max $partition_pins] [worst min $partition_pins]]
set fh [open $prefix.summary.txt w]
puts $fh $line
close $fh
puts "flat: $line"
