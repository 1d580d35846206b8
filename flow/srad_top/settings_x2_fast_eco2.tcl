# srad_top settings of ECO 2 on the fast grade

source flow/srad_top/settings_x2_fast.tcl
set eco_base_product x2_fast
set eco_lanes 2
set eco_grade 1
source flow/srad_top/settings_eco2.tcl
