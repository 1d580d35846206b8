# srad_top ECO 1 route of the changed nets

# This session reads the edit's DEF and holds every other net as special
# wiring, which the router neither moves nor rips up. A routed database
# would keep them as ordinary wires, which the router moves to make way.
source flow/common/platform.tcl
source flow/srad_top/settings.tcl
foreach hooks {FLOW_HOOKS TOP_HOOKS} {
  if {[info exists ::env($hooks)]} {
    source $::env($hooks)
  }
}
read_lef $partition_lef
read_def $build_dir/1_edit.def
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the nets to route
set fh [open $build_dir/eco_nets.txt]
set eco_nets [split [string trim [read $fh]] \n]
close $fh
foreach name $eco_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "eco1_route: no net $name"
  }
}

# Turn every other routed net's wires into special wires of the same shapes
set held 0
set shape_count 0
set shapes [odb::new_dbShape]
set shape_iterator [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $eco_nets} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shapes]} {
    if {[$shapes isVia]} {
      set via [$shapes getTechVia]
      set via_box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shapes xMin] - [$via_box xMin]}] \
        [expr {[$shapes yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shapes getTechLayer] [$shapes xMin] [$shapes yMin] \
        [$shapes xMax] [$shapes yMax] NONE
    }
    incr shape_count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco1_route: $held nets held as special wiring, $shape_count shapes; routing [llength $eco_nets] nets"

# Route the changed nets below the layers that the ECO keeps
set_routing_layers -signal $eco_route_layers
global_route -congestion_report_file $report_dir/eco1_route_congestion.rpt -verbose
detailed_route -output_drc $report_dir/eco1_route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $eco_route_top_layer -verbose 1
set fh [open $report_dir/eco1_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $fh]]
close $fh
puts "eco1_route: $markers router violations"

# Save the session's DEF, from which the splice takes the new wires
write_def $build_dir/2_route_scratch.def
if {$markers > 0} {
  error "eco1_route: $markers router violations, listed in $report_dir/eco1_route_drc.rpt"
}
