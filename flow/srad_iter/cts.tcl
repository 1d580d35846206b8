# srad_iter clock tree

set flow_corners {slow SS fast FF}
source flow/common/platform.tcl
source flow/common/sdc.tcl
source flow/srad_iter/settings.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

read_db $build_dir/5_place.odb
derive_sdc $sdc_func $sdc_flow $sdc_flow_dropped $sdc_flow_added
read_sdc $sdc_flow
flow_wires
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer

# Build the clock tree. The clock enters at the north-edge pin and feeds every
# scan flip-flop, most of them behind the clock gates that synthesis
# inferred, and the clock pins of the seven SRAMs. The tree is made of
# buffers of BUFx12 strength and below, with its wires estimated on M5, where
# its trunks are routed, and with a bound on skew that the layout tool's
# hooks give, since its tree builder would otherwise spend skew on timing.
#
# The SRAM clock pins stay sinks of the tree, which balances them with the
# flip-flops. Hung after the tree on the nearest leaf that no gate stops,
# they came up to 45 ps behind the latest flip-flop, because most leaves lie
# behind gates, and hold before repair was 36 ps worse at the slow corner.
set_wire_rc -clock -layer $cts_wire_layer
if {[info commands tree_skew_options] eq ""} {
  proc tree_skew_options {max_skew} {
    return {}
  }
}
clock_tree_synthesis -buf_list $cts_buffers {*}[tree_skew_options $cts_max_skew]

# Time the ports against the tree, then repair setup and hold at both corners
set ::clock_tree_built 1
read_sdc $sdc_flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_clock_skew > $report_dir/6_cts_skew.txt
report_clock_latency > $report_dir/6_cts_latency.txt
report_cts -out_file $report_dir/6_cts_tree.txt
puts "cts: tree before repair"
report_clock_skew
report_clock_latency

repair_design
repair_timing -setup -setup_margin $cts_setup_margin -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $report_dir/6_cts_setup.txt
report_checks -path_delay min -group_path_count 20 > $report_dir/6_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_cts_drv.txt
report_clock_skew >> $report_dir/6_cts_skew.txt
foreach corner {slow fast} {
  puts [format "cts: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_design_area

write_db $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
