# The fast grade: the two-lane derivative at 1.1 GHz
include = "signoff/srad_iter_x2_fast.limits.toml"
design = "designs/srad_iter_x2_fast.json"

[files]
synth = "build/srad_iter_x2_fast/synth/srad_iter.v"
def = "build/srad_iter_x2_fast/final.def"
gds = "build/srad_iter_x2_fast/final.gds"

# Judge power over the workload's measuring window, where the engine runs at
# its sustained rate, and not over the fill and drain around it
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/srad_iter_x2_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srad_iter_x2_fast.shift.sdc"]

# The SRAMs' views carry no power tables, so that the specification's fixed
# figure under [power] is their whole power. The kit gives a typical view only.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/kit/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
lib = { typical = "build/kit/fakeram7_256x32.lib" }

# Port budgets at 0.909 ns: of the 879 ps left after uncertainty, the
# channel's clamp, wire and skew keep 230 ps, and each side of a partition
# link gets 324 ps, so it sees 555 ps outside. The reset and the scan
# inputs get half the cycle. The minimum input budgets follow what flat
# timing measures at the partition's edge: 30 ps on the link, 50 ps on the
# reset, none on scan.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.03, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.03, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.454]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.454]
output_ns = [0.0, 0.454]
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

# Outline of the fast grade: the core sized at 54% utilization of the
# fast grade's own scan netlist with its spare cells (99.738 x 168.210 um
# die)
[[goal]]
figure = "die_area_um2"
max = 16777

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
build = "python3 tests/faults/plant.py --product x2_fast scan-swap-iter"
command = "make PRODUCT=x2_fast check-scan-shift-iter CHECK_THREADS=1"
says = "scan_shift: FAIL chain 5:"
needs = ["build/srad_iter_x2_fast/final.v"]

[[fault]]
name = "scan_cut_iter"
build = "python3 tests/faults/plant.py --product x2_fast scan-cut-iter"
command = "make PRODUCT=x2_fast check-scan-shift-iter CHECK_THREADS=1"
says = "scan_shift: FAIL chain 2: 0 wrong and"
needs = ["build/srad_iter_x2_fast/final.v"]

# A spare cell moved off its point into an SRAM's halo
[[fault]]
name = "spare_moved_iter"
build = "python3 tests/faults/plant.py --product x2_fast spare-move-iter"
command = "make PRODUCT=x2_fast check-floorplan-iter CHECK_THREADS=1"
says = "check spare_keepouts: FAIL"
needs = ["build/srad_iter_x2_fast/5_place.odb"]
