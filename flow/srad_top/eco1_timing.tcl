# srad_top ECO 1 timing of the new arm, one mode and corner a session

source flow/common/platform.tcl
source flow/srad_top/settings.tcl
foreach hooks {FLOW_HOOKS TOP_HOOKS} {
  if {[info exists ::env($hooks)]} {
    source $::env($hooks)
  }
}
set flow_mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set timing_dir $build_dir/eco1_timing
file mkdir $timing_dir
puts "eco1_timing: mode $flow_mode, corner $flow_corner"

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

# Report the paths through the new gates, the worst from each start point
set arm_pins [get_pins $eco_prefix*/Y]
if {[llength $arm_pins] == 0} {
  error "eco1_timing: no $eco_prefix cells in $build_dir/final.v"
}
set prefix $timing_dir/${flow_mode}_$flow_corner
report_checks -path_delay min -through $arm_pins -group_path_count 40 -endpoint_path_count 20 \
  -unique_paths_to_endpoint -fields {slew capacitance} -digits 1 > $prefix.hold.txt
report_checks -path_delay max -through $arm_pins -group_path_count 40 -endpoint_path_count 20 \
  -unique_paths_to_endpoint -fields {slew capacitance} -digits 1 > $prefix.setup.txt
foreach kind {hold setup} {
  set fh [open $prefix.$kind.txt]
  set text [read $fh]
  close $fh
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
  if {[llength $slacks] == 0} {
    error "eco1_timing: no $kind path through the new gates in $prefix.$kind.txt"
  }
  set worst [tcl::mathfunc::min {*}[lmap {line value} $slacks {set value}]]
  puts [format "eco1_timing: %s %s %s worst slack %.1f ps over %d paths" $flow_mode $flow_corner $kind \
    $worst [expr {[llength $slacks] / 2}]]
}
