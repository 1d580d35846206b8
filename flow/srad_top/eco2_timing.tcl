# srad_top ECO 2 timing of the changed paths, one mode and corner a session

source flow/common/platform.tcl
source flow/srad_top/settings.tcl
foreach hooks {FLOW_HOOKS TOP_HOOKS} {
  if {[info exists ::env($hooks)]} {
    source $::env($hooks)
  }
}
set flow_mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set timing_dir $build_dir/eco2_timing
file mkdir $timing_dir
puts "eco2_timing: mode $flow_mode, corner $flow_corner"

# Link the top through the partition's views, with its extracted wires
read_lef $partition_lef
read_liberty [dict get $partition_libs $flow_corner]
read_verilog $build_dir/final.v
link_design $design
read_spef $build_dir/final.spef

# Read the mode's sign-off constraints against the built trees
source flow/common/sdc.tcl
set ::clock_tree_built 1
read_sdc [dict get $sdc_modes $flow_mode]
set_propagated_clock [all_clocks]

# Take the outputs of the spares that the ECO used
set fh [open $build_dir/eco_cells.txt]
set names [lmap line [split [string trim [read $fh]] \n] {lindex $line 0}]
close $fh
set outputs {}
foreach name $names {
  set pins [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  if {[llength $pins] == 0} {
    error "eco2_timing: no output of $name in $build_dir/final.v"
  }
  lappend outputs {*}$pins
}

# Report the paths through the used spares, the worst from each start point
set prefix $timing_dir/${flow_mode}_$flow_corner
report_checks -path_delay min -through $outputs -group_path_count 40 -endpoint_path_count 20 \
  -unique_paths_to_endpoint -fields {slew capacitance} -digits 1 > $prefix.hold.txt
report_checks -path_delay max -through $outputs -group_path_count 40 -endpoint_path_count 20 \
  -unique_paths_to_endpoint -fields {slew capacitance} -digits 1 > $prefix.setup.txt

# Give each changed read-data bit's own worst slack through them
foreach kind {hold setup} delay {min max} {
  set worst ""
  foreach pin [get_pins u_ring_node.ring_out_data*/D] {
    set path [lindex [find_timing_paths -through $outputs -to $pin -path_delay $delay] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    regexp {ring_out_data\[(\d+)\]} [get_full_name $pin] -> bit
    puts [format "eco2_timing: %s %s %s ring_out_data\[%d\] slack %.1f ps from %s" $flow_mode $flow_corner \
      $kind $bit $slack [get_full_name [get_property $path startpoint]]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco2_timing: no $kind path through the used spares"
  }
  puts [format "eco2_timing: %s %s %s worst slack %.1f ps" $flow_mode $flow_corner $kind $worst]
}
