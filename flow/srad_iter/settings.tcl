# srad_iter layout settings

set design srad_iter
# Product: release 1.0, or a derivative named by FLOW_PRODUCT, which builds in
# a folder of its own and sets what differs in settings_PRODUCT.tcl
set product [expr {[info exists ::env(FLOW_PRODUCT)] ? $::env(FLOW_PRODUCT) : ""}]
set build_dir build/srad_iter[expr {$product eq "" ? "" : "_$product"}]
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
# Pins every 2.16 um give the top twice the places to join and take a third
# off the average drop, on a layer that signals hardly use. Denser M5 straps
# would block M3 under their via stacks, where global routing overflowed.
set m6_pitch 2.16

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

# Layout constraints: the functional SDC with the scan enable left free, so
# that repair also sees the shift paths into the scan inputs. The enable
# itself switches only while shifting, at a tenth of the clock, as the shift
# mode times it.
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
# Hold slack kept in hand for flat timing at the top, which can read hold
# inside a partition a few picoseconds worse than the partition alone
set hold_margin 10

# Routing
set route_layer_adjustment 0.25
set route_setup_margin 10
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Fill, after routing: fillers of both flavours, whose implant must match
# the neighbours', and no decap cells, which draw M1 that the routed wires do
# not allow for
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Power grid analysis: the SRAMs at their whole power from the
# specification, the kit's sheet and cut resistances, as sign-off takes them,
# and a toggle rate on every data net that stands in for the workload's
# activity until sign-off measures it
set ir_supply 0.7
set ir_share_pct 0.4
set ir_activity 0.2
set ir_sram_mw {fakeram_256x64 1.8 fakeram7_256x32 1.1}
set ir_ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8}

# Settings of a derivative
if {$product ne ""} {
  source flow/srad_iter/settings_$product.tcl
}
