# srad_top scan shift mode of the fast grade (two lanes at 1.1 GHz)
#
# The derivative's constraints with clk at 0.909 ns in the functional mode
# and every bound that was derived from that period derived again; the
# specification's section "Fast grade" gives the derivation. Port budgets
# stay in ns as the specification gives them.

# Clocks
# clk reaches each partition through its own clock gate in the top, which
# passes the clock on as it is, so no clock is generated there.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 300 [get_clocks ring_clk]

# Mode
# Hold the chains in shift. test_mode keeps the clamps open, the partition
# clock gates on and pm_rail_en high through kept gates, so shifting the
# sequencer's flops never reaches the rail.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The staging SRAMs have a typical view only, so they carry twice the
# derate of the cells that have slow and fast views.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Input stream
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser}]
set_input_delay {*}$outside -max 450 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser}]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]
set_output_delay {*}$outside -max 500 [get_ports s_axis_tready]

# Output stream
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser}]
set_output_delay {*}$outside -max 500 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser}]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_input_delay {*}$outside -max 450 [get_ports m_axis_tready]

# Reset
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 450 [get_ports rst_n]

# Scan chains
# Chain 4 shifts on ring_clk, every other chain on clk. The tester takes 4 ns
# of each 10 ns shift cycle on either side.
set clk_chains {}
for {set chain 0} {$chain < 37} {incr chain} {
  if {$chain != 4} {
    lappend clk_chains $chain
  }
}
set clk_scan_in [get_ports [lmap chain $clk_chains {format "scan_in\[%d\]" $chain}]]
set clk_scan_out [get_ports [lmap chain $clk_chains {format "scan_out\[%d\]" $chain}]]
set_input_delay {*}$outside -min 0 $clk_scan_in
set_input_delay {*}$outside -max 4000 $clk_scan_in
set_output_delay {*}$outside -min 0 $clk_scan_out
set_output_delay {*}$outside -max 4000 $clk_scan_out
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[4]}]

# Register ring
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 4000 [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]

# Power handshake
# pm_pwr_req and pm_rail_good come from the SoC power controller with no
# clock and pass two-flop synchronisers, so they carry only a bound of 0.909 ns
# (one functional clk period) to the first stage and no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {pm_pwr_req pm_rail_good}]
# Same reason as above: an asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports {pm_pwr_req pm_rail_good}]
# test_mode holds pm_rail_en and pm_pwr_ack high through kept OR gates while shifting,
# so they keep only the shift budget of the test ports.
set_output_delay {*}$outside -min 0 [get_ports {pm_rail_en pm_pwr_ack}]
set_output_delay {*}$outside -max 4000 [get_ports {pm_rail_en pm_pwr_ack}]

# Crossings between clk and ring_clk
# Configuration passes from ring_clk to clk, and status back, only through a
# synchronised four-phase handshake, so each crossing is bounded to 0.909 ns
# (one functional clk period) and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same handshake as above, in the other direction.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same reason as above: the clocks are asynchronous, so hold between them is meaningless.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Same reason as above, in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
