# srad_iter layout settings

set design srad_iter
set build_dir build/srad_iter
set sdc_func constraints/srad_iter.func.sdc

# Floorplan
set target_utilization 0.54
set aspect_ratio 1.727
set site asap7sc7p5t
set core_margin 0.27
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_row_halo 1.08
set macro_pin_keepout 3.0
set macro_gap 0.54
set macro_top_gap 4.32

# Scan
set scan_chains 8
set scan_bin_height 10.8

# Power grid
set grid_net VDD_SRAD
set grid_ground VSS
set rail_width 0.018
set m5_width 0.12
# Straps every 1.08 um halve the rails' share of the drop, for a tenth of the
# routing tracks
set m5_pitch 1.08
set m6_width 0.288
set m6_pitch 4.32

# Pins, placed with the grid
set pin_layer_north M5
set pin_layers_side {M4 M6}
set pin_corner_offset 1.0
set link_pin_span 24.0
set control_pin_span 16.0

# Routing layers
set bottom_routing_layer M2
set top_routing_layer M6

# Placement
set place_density 0.62
set place_setup_margin 60
