# srad_iter scan shift mode of the fast grade (two lanes at 1.1 GHz)
#
# Shift keeps the derivative's 10 ns cycle, and no bound here comes from
# the functional period, so these lines are the derivative's.

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Hold the scan enable high, because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan
# The top passes the chains straight between its scan ports and the
# partition, so each side gets 4 ns of the 10 ns shift cycle. The inputs get
# no minimum budget, as in the functional mode.
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]

# Partition link and reset, idle while shifting
set link_inputs [get_ports -filter "direction == input" {in_* out_ready rst_n}]
set link_outputs [get_ports -filter "direction == output" {out_* in_ready}]
set_input_delay {*}$outside -min 30 $link_inputs
set_input_delay {*}$outside -max 4000 $link_inputs
set_output_delay {*}$outside -min 0 $link_outputs
set_output_delay {*}$outside -max 4000 $link_outputs
