# srad_iter settings of the fast grade: the two-lane derivative at 1.1 GHz

# The derivative's settings, then what the faster clock changes
source flow/srad_iter/settings_x2.tcl

# Constraints of the fast grade, clk at 0.909 ns
set sdc_func constraints/srad_iter_x2_fast.func.sdc

# Spare cells
# Clusters of one kit each, LVT, on a square pitch over the rows, about 2%
# of the cell area. The floorplan counts them into the utilization.
set spare_kit {
  inv1 INVx1_ASAP7_75t_L inv2 INVx2_ASAP7_75t_L buf2 BUFx2_ASAP7_75t_L buf4 BUFx4_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L
  xor2 XOR2x2_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L
  sdff SDFHx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L
}
set spare_share 0.02
set spare_row_width 6.0
set spare_reach 3.0
