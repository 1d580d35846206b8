# srad_iter settings of the two-lane derivative

# Floorplan
# The L is smallest when the gap over the south leg and the south leg's
# length bind together, at a partition about 99 um wide, and that width
# also puts three VDD_SRAD bumps over every partition. At 1.68 the core is
# 91.5 M5 strap pitches wide, and the grid generator then laid a second,
# offset set of straps 24 nm from the first over the east macros.
set aspect_ratio 1.69
