include = "signoff/srad_iter_x2.limits.toml"
design = "designs/srad_iter_x2.json"

[files]
synth = "build/srad_iter_x2/synth/srad_iter.v"
def = "build/srad_iter_x2/final.def"
gds = "build/srad_iter_x2/final.gds"

# Judge power over the workload's measuring window, where the engine runs at
# its sustained rate, and not over the fill and drain around it
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/srad_iter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srad_iter.shift.sdc"]

# The SRAMs' views carry no power tables, so that the specification's fixed
# figure under [power] is their whole power. The kit gives a typical view only.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/kit/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
lib = { typical = "build/kit/fakeram7_256x32.lib" }

# Port budgets: each side of a partition link gets 370 ps of the 970 ps
# left after uncertainty, the channel's clamp and wire take the other 230 ps.
# The minimum input budgets follow what flat timing measures at the
# partition's edge: 30 ps on the link, 50 ps on the reset, none on scan.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.03, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.03, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Outline of the derivative: the core sized at 54% utilization of the
# two-lane scan netlist (99.090 x 167.130 um die)
[[goal]]
figure = "die_area_um2"
max = 16562

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["in_last"]
reason = "the partition frames the stream by its own beat and plane counts from the header; in_last is only checked against them by an assertion"

# Own checks on planted faults
[[fault]]
name = "scan_swap_iter"
build = "python3 tests/faults/plant.py --product x2 scan-swap-iter"
command = "make PRODUCT=x2 check-scan-shift-iter CHECK_THREADS=1"
says = "scan_shift: FAIL chain 5:"
needs = ["build/srad_iter_x2/final.v"]

[[fault]]
name = "scan_cut_iter"
build = "python3 tests/faults/plant.py --product x2 scan-cut-iter"
command = "make PRODUCT=x2 check-scan-shift-iter CHECK_THREADS=1"
says = "scan_shift: FAIL chain 2: 0 wrong and"
needs = ["build/srad_iter_x2/final.v"]
