# srad_iter functional mode of the fast grade (two lanes at 1.1 GHz)
#
# The derivative's constraints with clk at 0.909 ns and every bound that
# was derived from the period derived again; the specification's section
# "Fast grade" gives the derivation.

# Clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Hold the scan enable low, because scan shifts only in the shift mode.
set_case_analysis 0 [get_ports scan_en]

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

# Partition link
# Of the 879 ps left by the uncertainty, the channel keeps the 230 ps that it
# has at 1.0 GHz, for the clamp, the wire across at most 12 um and the skew
# between the two partitions' trees, none of which scales with the period.
# Each partition gets half of the other 649 ps, 324 ps between its port
# register and its port, and sees the other partition and the channel as
# 555 ps. The minimum budget stays at 30 ps: the earliest link input comes
# 41 ps after this partition's mean register arrival in flat timing at FF.
set link_inputs [get_ports -filter "direction == input" {in_* out_ready}]
set link_outputs [get_ports -filter "direction == output" {out_* in_ready}]
set_input_delay {*}$outside -min 30 $link_inputs
set_input_delay {*}$outside -max 555 $link_inputs
set_output_delay {*}$outside -min 0 $link_outputs
set_output_delay {*}$outside -max 555 $link_outputs

# Reset
# The sequencer's reset crosses the top to the farthest partition, so it gets
# half the cycle, 454 ps of 909, and the reset tree inside the rest. It comes
# 61 ps after the mean register arrival at the earliest, so the minimum
# budget is 50 ps.
set_input_delay {*}$outside -min 50 [get_ports rst_n]
set_input_delay {*}$outside -max 454 [get_ports rst_n]

# Scan
# The top passes the scan inputs from its own ports through little more than
# a buffer, and this partition's tree is later than the top's, so the inputs
# get no minimum budget and the partition meets their hold itself. Like the
# reset, they get half the cycle.
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 454 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 454 [get_ports {scan_out[*]}]
