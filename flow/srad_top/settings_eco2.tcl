# srad_top settings of ECO 2

# ECO 2 edits a product's signed-off final top in a folder of its own, and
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

# CAPS read {8'd0, revision 1, LANES} before the ECO and reads
# {4'd0, grade, revision 2, LANES} after it
if {![info exists eco_lanes]} {
  set eco_lanes 1
}
if {![info exists eco_grade]} {
  set eco_grade 0
}
set eco_caps_before [expr {0x0010 | $eco_lanes}]
set eco_caps [expr {($eco_grade << 8) | 0x0020 | $eco_lanes}]

# Spare cells that the base's placement put in and listed
set spare_list $eco_base_dir/spare_cells.txt
set eco_net_prefix eco2_

# Hold on the term: the stage puts spare hold buffers, nearest first, between
# the term and a changed bit's data gate while the bit's hold slack at FF on
# estimated wires falls short of the flow's margin and this allowance. The
# routed slack of the trials read 13 to 94 ps below the estimate, the more
# the longer the buffers' wires.
set eco_hold_allowance 45
set eco_hold_kinds {hb4 hb1}
set eco_hold_buffers_max 8

# The changed nets route on M2 to M7, so M8, M9 and their vias keep the
# base's wires with the rails
set eco_route_layers M2-M7
set eco_route_top_layer M7
