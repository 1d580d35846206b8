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

# Spare cells
# Clusters of one kit each, LVT, on the always-on supply, along the centre
# line of every strip no farther apart than the spacing. The kit is laid on
# rows no wider than the first width that fits, since the ring corridor's
# rows are 4.9 um long.
set spare_kit {
  inv1 INVx1_ASAP7_75t_L inv2 INVx2_ASAP7_75t_L buf2 BUFx2_ASAP7_75t_L buf4 BUFx4_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L
  xor2 XOR2x2_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L
  hb1 HB1xp67_ASAP7_75t_L hb4 HB4xp67_ASAP7_75t_L
  sdff SDFHx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L
}
set spare_spacing 22.0
set spare_reach 1.0
set spare_row_widths {4.3 2.4 1.5}


# Bumps
# With the spare cells the partitions are larger, and with the array's lines
# centred in their bands the drop estimate of VDD_SRAD at placement read
# 2.377%, over the fast grade's trigger of 2.3%. Its deepest points were the
# corners of u_iter0 and u_iter1 at the west end of the channel between
# them, over 90 um from the nearest VDD_SRAD bump, so the phase and the
# checkerboard are chosen for supply reach. A line kept 1 um inside its band
# never lands on a partition's edge, where the net of its bumps would turn
# on rounding.
set bump_phase_by_reach 1
set bump_phase_step 0.5
set bump_band_margin 1.0

# Timing repair
# Sign-off's extraction read the output of a hold buffer that the ECO stage
# added (HB1xp67 to two staging SRAM inputs 43 um apart) at 320.2 ps against
# the 320 ps limit, where the flow's own read 317.0 ps (run R-S04). The ECO
# stage repairs slew within 5% of the limit after its hold repair.
set eco_slew_margin 5
