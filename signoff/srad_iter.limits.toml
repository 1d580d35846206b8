kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_256x32 = 1.1

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the core sized at 54% utilization of the scan
# netlist (90.504 x 155.790 um die)
[[goal]]
figure = "die_area_um2"
max = 14100
