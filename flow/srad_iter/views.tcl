# srad_iter views for the top, one corner a session

source flow/common/platform.tcl
source flow/srad_iter/settings.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

set view_dir $build_dir/views
file mkdir $view_dir
read_db $build_dir/5_place.odb

# Read the constraints without drivers and derates. A driver on the clock
# port would enter every arc of the view, and the top derates the view's arcs
# itself.
set fh [open $sdc_func]
set lines [split [read $fh] \n]
close $fh
set view_sdc $view_dir/$design.$flow_corner.sdc
set fh [open $view_sdc w]
puts $fh [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)}] \n]
close $fh
read_sdc $view_sdc
flow_wires
set_routing_layers -signal $bottom_routing_layer-$top_routing_layer
estimate_parasitics -placement

# Write the timing view, and the abstract once
write_timing_model -library_name ${design}_$flow_corner -cell_name $design $view_dir/${design}_$flow_corner.lib
if {$flow_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
puts "views: $flow_corner written to $view_dir"
