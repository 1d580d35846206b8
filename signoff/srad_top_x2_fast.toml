# The fast grade: the two-lane derivative at 1.1 GHz, synthesised whole from
# register-map revision 2 (the patches of ECO 1 and ECO 2) at SRAD_GRADE=1
include = ["signoff/srad_top_x2_fast.limits.toml", "signoff/srad_top_x2_fast.power.toml"]
design = "designs/srad_top_x2_fast.json"
patience = 3

[files]
synth = "build/srad_top_x2_fast/synth/srad_top.v"
def = "build/srad_top_x2_fast/final.def"
gds = "build/srad_top_x2_fast/final.gds"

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

# Outline of the fast grade: the L's bounding box, side 354.24 um, which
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
from = ["u_cfg_sync.commit_req", "u_cfg_sync.commit_ack", "u_cfg_sync.status_req", "u_cfg_sync.status_ack", "u_cfg_sync.ring_clear_req", "u_cfg_sync.ring_clear_ack", "u_cfg_sync.clk_clear_req", "u_cfg_sync.clk_clear_ack", "u_pwr_seq.pwr_ack_q"]
reason = "the commit, status and clear handshakes between ring_clk and clk are four-phase and pass srad_sync on each side; STATUS.POWERED is a level that passes srad_sync into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.hold_set", "u_cfg_sync.hold_scale_meas", "u_cfg_sync.hold_volumes", "u_cfg_sync.hold_frame_error", "u_cfg_sync.hold_abandoned"]
reason = "held configuration and status words, taken only under the other side's synchronised request or acknowledge; the configuration word loads one ring_clk cycle before its request and holds until the acknowledge is seen, the status word loads with its acknowledge and holds until the ring side has copied it and raised its next request; after either reset the side that was reset loads nothing until the other side has cleared its half of the handshake"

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

# Own checks on planted faults
[[fault]]
name = "upf_short_row"
patch = "tests/faults/upf_short_row.patch"
command = "make PRODUCT=x2_fast check-upf CHECK_THREADS=1"
says = "upf: refused add_pst_state"
needs = ["build/srad_top_x2_fast/final.odb"]

[[fault]]
name = "clamp_open"
build = "python3 tests/faults/plant.py --product x2_fast clamp"
command = "make PRODUCT=x2_fast check-power-cycle CHECK_THREADS=1"
says = "FAIL always-on state unknown"
needs = ["build/srad_top_x2_fast/final.v", "build/srad_iter_x2_fast/final.v"]

[[fault]]
name = "scan_swap_top"
build = "python3 tests/faults/plant.py --product x2_fast scan-swap-top"
command = "make PRODUCT=x2_fast check-scan-shift-top CHECK_THREADS=1"
says = "scan_shift: FAIL chain 15:"
needs = ["build/srad_top_x2_fast/final.v", "build/srad_iter_x2_fast/final.v"]

[[fault]]
name = "reset_lost"
build = "python3 tests/faults/plant.py --product x2_fast reset"
command = "make PRODUCT=x2_fast check-reset-x-netlist CHECK_THREADS=1"
says = "reset_x: FAIL 1 cycles after rst_n: in_ready 0 out_valid x"
needs = ["build/srad_top_x2_fast/final.v", "build/srad_iter_x2_fast/final.v"]

[[fault]]
name = "flat_hold_miss"
build = "python3 tests/faults/plant.py --product x2_fast flat-hold"
command = "make PRODUCT=x2_fast levels-timing"
says = "levels flat/func_FF: FAIL"

[[fault]]
name = "boundary_hold_better"
build = "python3 tests/faults/plant.py --product x2_fast boundary-hold"
command = "make PRODUCT=x2_fast levels-timing"
says = "levels boundary/func_FF: FAIL"

# A spare cell moved off its point into a partition's halo
[[fault]]
name = "spare_moved_top"
build = "python3 tests/faults/plant.py --product x2_fast spare-move-top"
command = "make PRODUCT=x2_fast check-floorplan-top CHECK_THREADS=1"
says = "check: FAIL  spare cells clear of every macro's halo"
needs = ["build/srad_top_x2_fast/5_place.def", "build/srad_iter_x2_fast/views/srad_iter.lef"]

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
# build, which the bench at SRAD_GRADE=1 cannot see
[[fault]]
name = "caps_grade_default"
build = "python3 tests/faults/plant.py caps-grade-default"
command = "make PRODUCT=x2_fast check-caps-default CHECK_THREADS=1"
says = "CAPS read 0x0122, expected 0x0022"
