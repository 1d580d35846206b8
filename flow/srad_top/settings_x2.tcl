# srad_top settings of the two-lane derivative

# Bumps
# The partitions are 99.4 um wide, so partition and channel span 111.2 um,
# and no phase of the 50 um array puts a column over both channels of the
# south leg. The array is phased on the output strip alone, which gives
# every partition three VDD_SRAD bumps. The channels take VDD_AO from the
# mesh's VDD_AO straps, fed by the bumps of the west channel's row and the
# output strip.
set bump_column_bands {"output strip"}
set bump_partition_supply_min 3

# Power grid
# Power of one partition for the drop estimate at placement, as the
# partition's sign-off measured it on the workload (35.1 mW was expected
# from 1.455 times release 1.0's logic)
set partition_power_mw 36.6

# Every partition input arrives within its hold budget
set boundary_delay_pins {}
