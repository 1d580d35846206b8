# srad_top settings of ECO 1

# ECO 1 edits a product's signed-off final top in a folder of its own, and
# keeps that product's partition, its views and its bump list
if {![info exists eco_base_product]} {
  set eco_base_product ""
}
set eco_base_suffix [expr {$eco_base_product eq "" ? "" : "_$eco_base_product"}]
set eco_base_dir build/srad_top$eco_base_suffix
set partition_dir build/srad_iter$eco_base_suffix
set partition_lef [expr {[info exists ::env(SRAD_ITER_LEF)] ? $::env(SRAD_ITER_LEF) : "$partition_dir/views/srad_iter.lef"}]
set partition_lib [expr {[info exists ::env(SRAD_ITER_LIB)] ? $::env(SRAD_ITER_LIB) : "$partition_dir/views/srad_iter_$flow_corner.lib"}]
set partition_view_dir [file dirname $partition_lib]
set partition_libs [dict create]
foreach view {SS TT FF} {
  dict set partition_libs $view $partition_view_dir/srad_iter_$view.lib
}
set bump_list power/srad_top$eco_base_suffix.bumps.csv

# CAPS reads {8'd0, revision 1, LANES}
if {![info exists eco_lanes]} {
  set eco_lanes 1
}
set eco_caps [expr {0x0010 | $eco_lanes}]

# Cells that join the new term to a data net, and a delay cell on the term.
# The term's paths from the ring node's registers reach the existing delay
# chains through three gates, which left the derivative's ring_out_data[4]
# 6.2 ps of hold slack at FF without the delay cell, under the 15 ps that
# the flow keeps in hand.
set eco_prefix eco1_
set eco_or_cell OR2x2_ASAP7_75t_L
set eco_delay_cell HB4xp67_ASAP7_75t_L

# The changed nets route on M2 to M5, so M6 to M9 and their vias keep the
# base's wires. Their old wires reach M5 at most.
set eco_route_layers M2-M5
set eco_route_top_layer M5
