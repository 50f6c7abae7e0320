# ============================================================================
# thp_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/thp_top.limits.toml", "signoff/thp_top.bumps.toml"]
design = "designs/thp_top.json"

# Slice views: the routed slice's, or an earlier stage's for a quick check
# (-D slice_views=...)
[vars]
slice_views = "build/flow/slice/views/6_final"
# Flow variant whose layout is judged: the ECO stage's, on the base routing
variant = "eco"
# Database in that variant; the ECO stage reads the parasitics of the base
# variant's filled database (-D variant=base -D stage=6_1_fill)
stage = "6_final"

[files]
synth = "build/flow/top/results/asap7/thp_top/base/1_2_yosys.v"
odb = "build/flow/top/results/asap7/thp_top/$variant/$stage.odb"
gds = "build/flow/top/results/asap7/thp_top/$variant/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc = ["constraints/thp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/thp_top.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The slice's views are written from its routed database, one corner a
# session, from an SDC without driving cells.
[[macro]]
name = "thp_slice"
lef = "$slice_views/thp_slice.lef"
gds = "build/flow/slice/results/asap7/thp_slice/eco/6_final.gds"
lib = { slow = "$slice_views/thp_slice_slow.lib", typical = "$slice_views/thp_slice_typical.lib", fast = "$slice_views/thp_slice_fast.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ============================================================================
# Port budgets outside the specification's modes
# ============================================================================

# In func the scan inputs are plain inputs beside the framer stream.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3555]
output_ns = [0.0, 0.3555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In the test modes rst_n drives the reset directly, timed like a scan pin.
[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ============================================================================
# Scan
# ============================================================================

# Chains are stitched after placement. The lockup latches stand in the RTL
# between each scan input and its slice, and the stitch moves their data
# input from the port to the end of the chain's top segment. In functional
# mode they pass nothing, so their data input is held in both designs, at
# every size and threshold that repair may give them (the second pass
# upsized six of them to DLLx2).
[[inserted]]
hold = { scan_en = 0, "DLL*_ASAP7_75t_*/D" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement, through the RTL's lockup latches"

[[allow]]
what = "latch"
names = ["g_chain*u_lockup*"]
reason = "each chain enters its slice through a lockup latch on the top's clock"

# ============================================================================
# Power
# ============================================================================

# Full-load window of the workload run, every tone at 8 bits
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# ============================================================================
# Crossings between clk and tck
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ctrl.bist_active", "u_clock_ctrl.lane_enable", "u_clock_ctrl.mbist_done", "u_config.config_error", "u_config.framing_error", "u_tap.mbist_request"]
reason = "status bits into the TAP and the BIST request into the core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_slice[*].u_slice.bist_fail", "u_mbist.fail"]
to = ["u_tap.fail_held"]
reason = "the TAP loads the fail bits while the synchronized mbist_done is 0 and holds them while it is 1, and its reported done needs two synchronized 1s in a row, so mbist_done was still 1 at the last load. The fail bits are final one clk cycle before mbist_done rises and clear two clk cycles after it falls, so they never change while the reported done can read 1"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode rst_n bypasses the synchronizer and drives the reset as a pattern input"
