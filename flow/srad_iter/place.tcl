# srad_iter placement

source flow/common/platform.tcl
source flow/srad_iter/settings.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

read_db $build_dir/4_pdn.odb
read_sdc $sdc_func
flow_wires
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer

# Buffer the ports, so that the top sees one cell at each. The scan enable is
# left out as a constant of the functional mode, so it gets its own.
buffer_ports
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_en -buffer_name scan_en_input \
  -net_name scan_en_buffered

# Place for timing, then stitch the chains by where the flip-flops landed
global_placement -timing_driven -density $place_density
if {[info exists spare_kit]} {
  source flow/srad_iter/spares.tcl
}
source flow/srad_iter/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# Move the buffer on each scan port and on the scan enable to its port. The
# top's timing lumps the wire between a port and its first cell into the
# partition's view, which misjudges the top's driver on a long one.
set block [ord::get_db_block]
set core [$block getCoreArea]
set scan_ports scan_en
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach name $scan_ports {
  set port [$block findBTerm $name]
  set cells [lmap pin [[$port getNet] getITerms] {$pin getInst}]
  if {[llength $cells] != 1} {
    error "place: $name has [llength $cells] cells on its net, one buffer expected"
  }
  set buffer [lindex $cells 0]
  set master [$buffer getMaster]
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "place: [llength $scan_ports] scan port buffers moved to their ports"

# Repair slew, load and fan-out, the scan enable too
estimate_parasitics -placement
repair_design -case_ports

# Legalize, then win back a margin for the tree and the wires
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -skip_vt_swap
detailed_placement
improve_placement
check_placement -verbose
global_connect

# Report placed timing at the slow corner, with derates and uncertainty from the constraints
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $report_dir/5_place_setup.txt
report_checks -path_delay min -group_path_count 10 > $report_dir/5_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_place_drv.txt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]

# Save the layout, its netlist, and a netlist without the scan outputs for equivalence
write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
write_verilog -remove_cells {TAPCELL*} $build_dir/5_place.v
foreach port [get_ports {scan_out[*]}] {
  odb::dbBTerm_destroy [[ord::get_db_block] findBTerm [get_name $port]]
}
write_verilog -remove_cells {TAPCELL*} $build_dir/5_place.eq.v
