# srad_top timing repair on the routed layout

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
read_db $build_dir/7_route.odb

# Leave out buffering against switching neighbours, which no limit asks for
if {[info commands skip_noise_repair] ne ""} {
  skip_noise_repair
}

set ::clock_tree_built 1
read_sdc $sdc_flow
set_propagated_clock [all_clocks]
flow_wires
set_wire_rc -clock -layer $cts_wire_layer
set report_dir $build_dir/reports

# Time sign-off's parasitics of each corner where they are given, else the
# flow's own extraction
if {![info exists ::env(ECO_SPEF_SLOW)] || ![info exists ::env(ECO_SPEF_FAST)]} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/8_eco_before.spef
  set ::env(ECO_SPEF_SLOW) $build_dir/8_eco_before.spef
  set ::env(ECO_SPEF_FAST) $build_dir/8_eco_before.spef
}
foreach corner {slow fast} {
  set spef $::env(ECO_SPEF_[string toupper $corner])
  read_spef -corner $corner $spef
  puts "eco: $corner corner on $spef"
}

# Report slack at both corners
proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "eco: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
report_slack before

# Repair inside an incremental route. Legal cells stay where they are unless
# new ones need the room, and only the nets that changed are routed again.
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $hold_margin}]
global_route -start_incremental
foreach pin $boundary_delay_pins {
  set name [string map {/ _} $pin]
  insert_buffer -buffer_cell $boundary_delay_cell -load_pins [get_pins $pin] -buffer_name ${name}_delay \
    -net_name ${name}_delayed
  puts "eco: $boundary_delay_cell ahead of $pin"
}
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_vt_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
if {$eco_slew_margin > 0} {
  repair_design -slew_margin $eco_slew_margin
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
}
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/8_eco_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1
check_placement -verbose
global_connect
set antenna_count [check_antennas -report_file $report_dir/8_eco_antenna.txt]
set fh [open $report_dir/8_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $fh]]
close $fh
puts "eco: $markers router violations, $antenna_count antenna violations"

write_db $build_dir/8_eco.odb
write_def $build_dir/8_eco.def

# Time the result on the flow's extraction
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/8_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/8_eco.spef
}
report_slack after
report_checks -path_delay min -group_path_count 20 > $report_dir/8_eco_hold.txt
report_checks -path_delay max -group_path_count 20 > $report_dir/8_eco_setup.txt
report_design_area
