# srad_top layout settings

set design srad_top
# Product: release 1.0, or a derivative named by FLOW_PRODUCT, which builds in
# folders of its own and sets what differs in settings_PRODUCT.tcl
set product [expr {[info exists ::env(FLOW_PRODUCT)] ? $::env(FLOW_PRODUCT) : ""}]
set product_suffix [expr {$product eq "" ? "" : "_$product"}]
set build_dir build/srad_top$product_suffix
set partition_dir build/srad_iter$product_suffix
# Sign-off constraints by mode; a product with constraints of its own sets
# them in its settings
set sdc_modes [dict create func constraints/srad_top.func.sdc shift constraints/srad_top.shift.sdc]
set sdc_func [dict get $sdc_modes func]
set netlist $build_dir/synth/srad_top.v

# Partition abstract and its timing views, one a corner
set partition_master srad_iter
set partitions {u_iter0 u_iter1 u_iter2 u_iter3}
set partition_lef [expr {[info exists ::env(SRAD_ITER_LEF)] ? $::env(SRAD_ITER_LEF) : "$partition_dir/views/srad_iter.lef"}]
set partition_lib [expr {[info exists ::env(SRAD_ITER_LIB)] ? $::env(SRAD_ITER_LIB) : "$partition_dir/views/srad_iter_$flow_corner.lib"}]
set partition_view_dir [file dirname $partition_lib]
set partition_libs [dict create]
foreach view {SS TT FF} {
  dict set partition_libs $view $partition_view_dir/srad_iter_$view.lib
}

# Floorplan
# Sizes in um. The outline is a square of side S less its north-east
# quadrant, and floorplan.tcl derives S from the partition's outline and
# the margins below.
set site asap7sc7p5t
set sram_master fakeram_256x64
set sram_search_depth 16
set core_margin 1.08
# The links between partitions run through the channels and over the south
# leg's north edges, so the channels take the 44 rows that fit in 12 um and
# the gap over the south leg sets S. Global routing overflowed with 40 rows
# and with a gap of 4.6 um.
set channel 11.88
set ring_corridor 5.4
set output_strip_min 22.0
set inner_strip_min 60.0
set north_gap_min 7.56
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

# Scan: four chains on clk and chain 4 on ring_clk, each cut from one
# ordering of its clock's flip-flops along a Hilbert curve over the die
set scan_clock_chains {clk {0 1 2 3} ring_clk {4}}
set scan_curve_order 10

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set bottom_routing_layer M2
set top_routing_layer M7

# Bumps and power grid
set rail_nets {VDD_AO VDD_SRAD VSS}
set bump_pitch 50.0
# Bands that the array's phase seeks a bump column over, in order of need
set bump_column_bands {"output strip" "channel u_iter2-u_iter3" "channel u_iter1-u_iter2"}
set bump_partition_supply_min 2
set bump_pad 16.0
set bump_points_along 3
set mesh_width 1.5
set mesh_period 10.0
set m7_width 0.544
set m7_pitch 10.8
set supply_volts 0.7
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}
# Power of one partition on the workload, for the drop estimate at placement
set partition_power_mw 27.7

# Placement
set place_density 0.55
set clamp_reach 15.0
set elbow_reach 16.0

# Layout constraints: the functional SDC with the scan enable left free, so
# that repair also sees the shift paths and buffers the enable. The enable
# switches only while shifting, at a tenth of the clock, as the shift mode
# times it.
set sdc_flow $build_dir/$design.flow.sdc
set sdc_flow_dropped {^\s*set_case_analysis\s.*scan_en}
set sdc_flow_added {
# Scan enable
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Clock tree
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts_wire_layer M5
set cts_max_skew 30
set cts_setup_margin 30
set cts_partition_tolerance 30
# Hold slack kept in hand for flat timing, which reads the links between the
# top and the partitions through the partitions' own trees
set hold_margin 15
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 60
# Partition inputs that this top brings in under the partition's hold budget
# of 50 ps after the partition's mean clock arrival (run C-T01: u_iter2/rst_n
# at 45.9 ps at FF). The ECO stage puts a delay cell ahead of each, since the
# flow's hold repair sees only the partition's own view and met it.
set boundary_delay_pins {u_iter2/rst_n}
set boundary_delay_cell HB2xp67_ASAP7_75t_L
# Slew kept in hand, in percent, by a repair after the ECO stage's hold
# repair, or 0 for none
set eco_slew_margin 0

# Routing
set route_layer_adjustment 0.25
set route_setup_margin 10
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Fill, after routing, as in the partition
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Settings of a derivative
if {$product ne ""} {
  source flow/srad_top/settings_$product.tcl
}
