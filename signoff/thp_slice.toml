# ============================================================================
# thp_slice.toml : sign-off configuration of the slice partition
# ============================================================================
include = "signoff/thp_slice.limits.toml"
design = "designs/thp_slice.json"

# Flow variant whose layout is judged: the ECO stage's, on the base routing
[vars]
variant = "eco"
# Database in that variant; the ECO stage reads the parasitics of the base
# variant's filled database (-D variant=base -D stage=6_1_fill)
stage = "6_final"

[files]
synth = "build/flow/slice/results/asap7/thp_slice/base/1_2_yosys.v"
odb = "build/flow/slice/results/asap7/thp_slice/$variant/$stage.odb"
gds = "build/flow/slice/results/asap7/thp_slice/$variant/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc = ["constraints/thp_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thp_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/thp_slice.sdc"]

# ============================================================================
# Port budgets of the slice, derived in the specification
# ============================================================================

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.66]
output_ns = [0.0, 0.66]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement"

# ============================================================================
# Power
# ============================================================================

# Full-load window of the workload run, every tone at 8 bits
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
