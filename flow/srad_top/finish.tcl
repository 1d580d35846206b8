# srad_top fill and final database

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
set source_db [expr {[info exists ::env(FLOW_SOURCE)] ? $::env(FLOW_SOURCE) : "$build_dir/7_route.odb"}]
read_db $source_db
set ::clock_tree_built 1
read_sdc $sdc_flow
set_propagated_clock [all_clocks]
flow_wires
set report_dir $build_dir/reports
puts "finish: from $source_db"

# Fill the rows and join the fillers to the grid
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net $rail_nets {
  check_power_grid -net $net
}

# Check the routing again, fillers included
drt::check_drc -output_file $report_dir/final_drc.rpt
set fh [open $report_dir/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $fh]]
close $fh
puts "finish: $markers router violations"

# Save the database, its DEF and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v

# Extract and time both corners for the record
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/final_setup.txt
report_checks -path_delay min -group_path_count 20 > $report_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.txt

# Paths from the reset and stream inputs into the inferred clock gates'
# enables, whose clock pins stand ahead of their registers, so that these
# paths get less of the cycle than the input budget leaves
set gate_enables [get_pins -quiet [lmap gate [get_cells -quiet -filter "ref_name =~ ICG*" *] \
  {format %s/ENA [get_full_name $gate]}]]
report_checks -from [get_ports {rst_n s_axis_tvalid}] -to $gate_enables -path_delay max -group_path_count 10 \
  -format full_clock_expanded -digits 1 > $report_dir/final_gate_enables.txt
foreach port {rst_n s_axis_tvalid} {
  set paths [find_timing_paths -from [get_ports $port] -to $gate_enables -path_delay max -corner slow]
  if {[llength $paths] == 0} {
    puts "finish: $port reaches none of [llength $gate_enables] clock gate enables"
  } else {
    set path [lindex $paths 0]
    puts [format "finish: %s into clock gate enable %s, slow setup slack %.1f ps" $port \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
report_clock_skew > $report_dir/final_skew.txt
report_clock_latency -include_internal_latency >> $report_dir/final_skew.txt
foreach corner {slow fast} {
  puts [format "finish: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_design_area

# Count the top's own cells, their share of SLVT and how full the rows are
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  incr cells
  incr slvt [string match *_SL [$master getName]]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
puts [format "finish: %d cells, %.1f um2 in %.1f um2 of rows (%.1f%%), SLVT %d (%.1f%%)" $cells $cell_area \
  $row_area [expr {100 * $cell_area / $row_area}] $slvt [expr {100.0 * $slvt / $cells}]]

# Fail the stage on what the router's checker found, once the files are written
if {$markers > 0} {
  error "finish: $markers router violations, listed in $report_dir/final_drc.rpt"
}
