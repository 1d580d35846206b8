include = ["signoff/srad_top_x2.limits.toml", "signoff/srad_top_x2.power.toml"]
design = "designs/srad_top_x2.json"
patience = 3

[files]
synth = "build/srad_top_x2/synth/srad_top.v"
def = "build/srad_top_x2/final.def"
gds = "build/srad_top_x2/final.gds"

# Judge power over the workload's measuring window, where the engine runs at
# its sustained rate, and not over the fill and drain around it
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/srad_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srad_top.shift.sdc"]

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
lef = "build/srad_iter_x2/views/srad_iter.lef"
gds = "build/srad_iter_x2/final.gds"
lib = { slow = "build/srad_iter_x2/views/srad_iter_SS.lib", typical = "build/srad_iter_x2/views/srad_iter_TT.lib", fast = "build/srad_iter_x2/views/srad_iter_FF.lib" }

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

# Scan ports are quiet in functional mode and shift at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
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

# Outline of the derivative: the L's bounding box, side 352.08 um, which the
# two-lane partitions at 54% utilization and 12 um channels give
[[goal]]
figure = "die_area_um2"
max = 123961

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
committed = "power/srad_top_x2.bumps.csv"
built = "build/srad_top_x2/bumps.csv"

[[rebuilt]]
committed = "signoff/srad_top_x2.power.toml"
built = "build/srad_top_x2/power_sources.toml"

# Own checks on planted faults
[[fault]]
name = "upf_short_row"
patch = "tests/faults/upf_short_row.patch"
command = "make PRODUCT=x2 check-upf CHECK_THREADS=1"
says = "upf: refused add_pst_state"
needs = ["build/srad_top_x2/final.odb"]

[[fault]]
name = "clamp_open"
build = "python3 tests/faults/plant.py --product x2 clamp"
command = "make PRODUCT=x2 check-power-cycle CHECK_THREADS=1"
says = "FAIL always-on state unknown"
needs = ["build/srad_top_x2/final.v", "build/srad_iter_x2/final.v"]

[[fault]]
name = "scan_swap_top"
build = "python3 tests/faults/plant.py --product x2 scan-swap-top"
command = "make PRODUCT=x2 check-scan-shift-top CHECK_THREADS=1"
says = "scan_shift: FAIL chain 15:"
needs = ["build/srad_top_x2/final.v", "build/srad_iter_x2/final.v"]

[[fault]]
name = "reset_lost"
build = "python3 tests/faults/plant.py --product x2 reset"
command = "make PRODUCT=x2 check-reset-x-netlist CHECK_THREADS=1"
says = "reset_x: FAIL 1 cycles after rst_n: in_ready 0 out_valid x"
needs = ["build/srad_top_x2/final.v", "build/srad_iter_x2/final.v"]

[[fault]]
name = "flat_hold_miss"
build = "python3 tests/faults/plant.py --product x2 flat-hold"
command = "make PRODUCT=x2 levels-timing"
says = "levels flat/func_FF: FAIL"

[[fault]]
name = "boundary_hold_better"
build = "python3 tests/faults/plant.py --product x2 boundary-hold"
command = "make PRODUCT=x2 levels-timing"
says = "levels boundary/func_FF: FAIL"

# CAPS with its two fields swapped reads 0x0021 at two lanes
[[fault]]
name = "caps_swapped"
build = "python3 tests/faults/plant.py caps-swap"
fails = "bench"
