# srad_top settings of ECO 1 on the two-lane derivative

source flow/srad_top/settings_x2.tcl
set eco_base_product x2
set eco_lanes 2
source flow/srad_top/settings_eco1.tcl
