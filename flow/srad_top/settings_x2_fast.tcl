# srad_top settings of the fast grade: the two-lane derivative at 1.1 GHz

# The derivative's settings, then what the faster clock changes
source flow/srad_top/settings_x2.tcl

# Constraints of the fast grade, clk at 0.909 ns in the functional mode
set sdc_modes [dict create func constraints/srad_top_x2_fast.func.sdc shift constraints/srad_top_x2_fast.shift.sdc]
set sdc_func [dict get $sdc_modes func]

# Power grid
# Power of one partition for the drop estimate at placement, as the fast
# partition's sign-off measured it on the workload at 0.909 ns (the
# derivative's 36.6 mW was at 1.0 GHz)
set partition_power_mw 39.5
