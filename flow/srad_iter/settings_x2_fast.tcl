# srad_iter settings of the fast grade: the two-lane derivative at 1.1 GHz

# The derivative's settings, then what the faster clock changes
source flow/srad_iter/settings_x2.tcl

# Constraints of the fast grade, clk at 0.909 ns
set sdc_func constraints/srad_iter_x2_fast.func.sdc
