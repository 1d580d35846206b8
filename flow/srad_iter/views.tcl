# srad_iter views for the top, one corner a session

source flow/common/platform.tcl
source flow/common/sdc.tcl
source flow/srad_iter/settings.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

set view_dir $build_dir/views
file mkdir $view_dir
read_db $build_dir/final.odb

# Read the constraints without drivers, against the built tree. A driver on
# the clock port would enter every arc of the view. The derates stay, since
# the writer folds them into the setup and hold arcs, which the top does not
# derate again, and leaves the delay arcs to the top's own derates. Each
# corner has a session of its own, since with several loaded every view
# gets the slow corner's clock-to-output.
set ::clock_tree_built 1
read_sdc [derive_sdc $sdc_func $view_dir/$design.$flow_corner.sdc {^\s*set_driving_cell}]
set_propagated_clock [all_clocks]
flow_wires

# Time the wires as the final stage extracted them. The kit has one set of
# extraction rules for every corner.
read_spef $build_dir/final.spef

# Write the timing view, and the abstract once
write_timing_model -library_name ${design}_$flow_corner -cell_name $design $view_dir/${design}_$flow_corner.lib
if {$flow_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
puts "views: $flow_corner written to $view_dir"
