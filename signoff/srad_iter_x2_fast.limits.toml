kind = "block"
kit = "asap7"
cells = 44000

# Static drop: 3% at 1.25 times the workload power is 2.4% at workload
# power, split 0.2% in the partition and 2.2% in the top
[limits]
ir_drop_pct = 0.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_256x32 = 1.1

# Fast grade: the main clock at 1.1 GHz in the functional mode; shift,
# the ring clock and the port budgets in ns are those of the derivative
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Two lanes: the fast grade is signed off only on a build that the bench
# reports as LANES = 2
[[goal]]
figure = "bench_lanes"
min = 2
max = 2
