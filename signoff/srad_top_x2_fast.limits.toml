kind = "block"
kit = "asap7"
cells = 24000

# Static drop: 3% at 1.25 times the workload power is 2.4% at workload
# power, split 0.2% in the partition and 2.2% in the top
[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.8

# Fast grade: the main clock at 1.1 GHz in the functional mode; shift,
# the ring clock and the port budgets in ns are those of the derivative
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.300, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_plane_stall_cycles"
max = 64

[[goal]]
figure = "sustained_rate_ratio"
value = "bench_voxels_per_cycle * (1024 / bench_lanes + 64) / 1024"
min = 1.0

# Two lanes: the fast grade is signed off only on a build that the bench
# reports as LANES = 2
[[goal]]
figure = "bench_lanes"
min = 2
max = 2
