# srad_iter power grid

source flow/common/platform.tcl
source flow/srad_iter/settings.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

read_db $build_dir/3_scan.odb

# Join every supply pin to the partition's own nets
add_global_connection -net $grid_net -pin_pattern {^VDD$} -power
add_global_connection -net $grid_ground -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $grid_net -ground $grid_ground

# Draw rails on M1 and M2, straps on M5 and M6, and pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}] \
  -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}] \
  -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the SRAM supply pins on M4 from the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
  -halo 0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check that every supply pin reaches the grid
foreach net [list $grid_net $grid_ground] {
  check_power_grid -net $net -floorplanning
}

# Place the link pins at the north corners, the rest between them. Pins go
# in after the grid, so that none lands on or against an M5 strap.
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set in_ports [lmap port [get_ports {in_*}] {get_name $port}]
set out_ports [lmap port [get_ports {out_*}] {get_name $port}]
set link_end [expr {$pin_corner_offset + $link_pin_span}]
set_io_pin_constraint -pin_names $in_ports -region "top:$pin_corner_offset-$link_end"
set_io_pin_constraint -pin_names $out_ports \
  -region "top:[expr {$width - $link_end}]-[expr {$width - $pin_corner_offset}]"
set control_start [expr {($width - $control_pin_span) / 2}]
set_io_pin_constraint -pin_names {clk rst_n scan_en scan_in* scan_out*} \
  -region "top:$control_start-[expr {$control_start + $control_pin_span}]"
place_pins -hor_layers $pin_layers_side -ver_layers $pin_layer_north

write_db $build_dir/4_pdn.odb
write_def $build_dir/4_pdn.def
