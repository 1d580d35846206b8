# srad_top routing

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
read_db $build_dir/6_cts.odb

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
file mkdir $report_dir

# Route globally on M2 to M7, clock trunks on M4 to M7
# M8 and M9 carry the rails alone. Over a partition only M7 is free, since
# its abstract blocks M1 to M6, so the links cross in the channels.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
file delete $report_dir/7_route_congestion.rpt $report_dir/7_route_congestion_repaired.rpt
global_route -congestion_report_file $report_dir/7_route_congestion.rpt -verbose

# Repair on the global routes, then update them
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_vt_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_route_congestion_repaired.rpt
check_placement -verbose
global_connect

# Route in detail
detailed_route -output_drc $report_dir/7_route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer -verbose 1
set antenna_count [check_antennas -report_file $report_dir/7_route_antenna.txt]
puts "route: $antenna_count antenna violations on the routed wires"

# Save before extraction, which drops the router's patches from the database
write_db $build_dir/7_route.odb
write_def $build_dir/7_route.def

# Extract and time both corners on the extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_route.spef
}
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $report_dir/7_route_setup.txt
report_checks -path_delay min -group_path_count 20 > $report_dir/7_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_route_drv.txt
report_clock_skew > $report_dir/7_route_skew.txt
report_clock_latency -include_internal_latency >> $report_dir/7_route_skew.txt
foreach corner {slow fast} {
  puts [format "route: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_design_area

# Count what the router left
set fh [open $report_dir/7_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $fh]]
close $fh
puts "route: $markers router violations"
