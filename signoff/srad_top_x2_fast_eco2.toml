# ECO 2 on the fast grade: the speed grade in CAPS, by metal alone on the
# base revision's spare cells
include = ["signoff/srad_top_x2_fast.limits.toml", "signoff/srad_top_x2_fast.power.toml"]
design = "designs/srad_top_x2_fast_eco2.json"
patience = 3

[files]
synth = "build/srad_top_x2_fast_eco2/synth/srad_top.v"
def = "build/srad_top_x2_fast_eco2/final.def"
gds = "build/srad_top_x2_fast_eco2/final.gds"

# Judge power over the workload's measuring window, where the engine runs at
# its sustained rate, and not over the fill and drain around it
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/srad_top_x2_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srad_top_x2_fast.shift.sdc"]

# The SRAMs' views carry no power tables, so that the specification's fixed
# figure under [power] is their whole power. The kit gives a typical view only.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/kit/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
lib = { typical = "build/kit/fakeram7_256x32.lib" }

[[macro]]
name = "srad_iter"
lef = "build/srad_iter_x2_fast/views/srad_iter.lef"
gds = "build/srad_iter_x2_fast/final.gds"
lib = { slow = "build/srad_iter_x2_fast/views/srad_iter_SS.lib", typical = "build/srad_iter_x2_fast/views/srad_iter_TT.lib", fast = "build/srad_iter_x2_fast/views/srad_iter_FF.lib" }

# Shift mode holds the locked functional budgets on the stream and ring ports
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"

# Scan ports are quiet in functional mode, where they take a quarter of the
# 0.909 ns period, and shift at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.227]
output_ns = [0.0, 0.227]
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
name = "pm_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "pm_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"

# Outline of the base revision: the L's bounding box, side 354.24 um, which
# the fast grade's partitions with spare cells at 54% utilization and
# 12 um channels give
[[goal]]
figure = "die_area_um2"
max = 125486

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["pm_pwr_req", "pm_rail_good"]
reason = "the power controller's handshake is asynchronous and passes srad_sync in the sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.commit_req", "u_cfg_sync.commit_ack", "u_cfg_sync.status_req", "u_cfg_sync.status_ack", "u_pwr_seq.pwr_ack_q"]
reason = "the commit and status handshakes between ring_clk and clk are four-phase and pass srad_sync on each side; STATUS.POWERED is a level that passes srad_sync into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.hold_set", "u_cfg_sync.hold_scale_meas", "u_cfg_sync.hold_volumes", "u_cfg_sync.hold_frame_error", "u_cfg_sync.hold_abandoned"]
reason = "held configuration and status words, stable from before their handshake's request until after its acknowledge, taken only under the synchronised request"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]", "s_axis_tdata[44]", "s_axis_tdata[45]", "s_axis_tdata[46]", "s_axis_tdata[47]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "the top four bits of each 16-bit voxel slot are ignored on input, as the specification's stream format says"

# The bump assignment and the supply feed points, committed as the flow
# wrote them
[[rebuilt]]
committed = "power/srad_top_x2_fast.bumps.csv"
built = "build/srad_top_x2_fast/bumps.csv"

[[rebuilt]]
committed = "signoff/srad_top_x2_fast.power.toml"
built = "build/srad_top_x2_fast/power_sources.toml"

# ECO 2 starts from the base revision's signed-off final top and changes
# only wires below M8: the spares that it uses keep their places and
# sizes, and the fill stays as it was
[frozen]
start = "build/srad_top_x2_fast/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "ECO 2 sets the speed grade and revision 2 in CAPS by joining spare cells that the base already holds"

# The ECO's size, as its trial gave it: 34 spare cells joined in ten
# clusters (the decode of address 0x13 and the read arm, the term's
# complement, one gate at the head of each changed bit's delay chain, and
# six hold buffers on each of the three bits' terms), no cell added,
# removed, moved or resized, and 60 nets routed (34 new, 16 register, input
# and data nets that gained or lost a pin, and the ten clusters' tie nets),
# which the stage lists in eco_nets.txt.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# Faults that this configuration's checks catch
# CAPS with the grade one bit too high reads 0x0222
[[fault]]
name = "caps_grade_bit"
build = "python3 tests/faults/plant.py caps-grade-bit"
fails = "bench"

# CAPS with the revision left at 1 reads 0x0112
[[fault]]
name = "caps_revision_one"
build = "python3 tests/faults/plant.py caps-revision-one"
fails = "bench"

# A patch that sets the grade without the define reads 0x0122 on a 1.0 GHz
# build, which the level's bench at SRAD_GRADE=1 cannot see
[[fault]]
name = "caps_grade_default"
build = "python3 tests/faults/plant.py caps-grade-default"
command = "make PRODUCT=x2_fast check-caps-default-eco2 CHECK_THREADS=1"
says = "CAPS read 0x0122, expected 0x0022"

# A used spare's input left on its tie net
[[fault]]
name = "spare_tied"
build = "python3 tests/faults/plant.py --product x2_fast --top-level srad_top_x2_fast_eco2 spare-tied"
fails = "equiv"
needs = ["build/srad_top_x2_fast_eco2/final.def"]

# A spare moved by one site
[[fault]]
name = "spare_moved"
build = "python3 tests/faults/plant.py --product x2_fast --top-level srad_top_x2_fast_eco2 spare-moved"
fails = "frozen"
needs = ["build/srad_top_x2_fast_eco2/final.def", "build/srad_top_x2_fast/final.def"]
