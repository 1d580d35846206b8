# srad_top layout settings

set design srad_top
set build_dir build/srad_top
set sdc_func constraints/srad_top.func.sdc
set netlist $build_dir/synth/srad_top.v

# Partition abstract
set partition_master srad_iter
set partitions {u_iter0 u_iter1 u_iter2 u_iter3}
set partition_lef [expr {[info exists ::env(SRAD_ITER_LEF)] ? $::env(SRAD_ITER_LEF) : "build/srad_iter/views/srad_iter.lef"}]
set partition_lib [expr {[info exists ::env(SRAD_ITER_LIB)] ? $::env(SRAD_ITER_LIB) : "build/srad_iter/views/srad_iter_$flow_corner.lib"}]

# Floorplan
# Sizes in um. The outline is a square of side S less its north-east
# quadrant, and floorplan.tcl derives S from the partition's outline and
# the margins below.
set site asap7sc7p5t
set sram_master fakeram_256x64
set sram_search_depth 16
set core_margin 1.08
set channel 10.8
set ring_corridor 5.4
set output_strip_min 22.0
set inner_strip_min 60.0
set north_gap_min 4.32
set outline_step 1.08
set partition_halo 0.54
set sram_halo 1.08
set sram_pin_keepout 2.16
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set ring_pin_span {10.0 70.0}
set stream_pin_inset 2.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Bumps and power grid
set rail_nets {VDD_AO VDD_SRAD VSS}
set bump_pitch 50.0
set bump_pad 16.0
set bump_points_along 3
set mesh_width 1.5
set mesh_period 10.0
set m7_width 0.544
set m7_pitch 10.8
set supply_volts 0.7
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}

# Placement
set place_density 0.55
set clamp_reach 15.0
