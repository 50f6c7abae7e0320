# ============================================================================
# thp_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/thp_top.limits.toml"
design = "designs/thp_top.json"

[files]
synth = "build/flow/top/results/synth.v"
odb = "build/flow/top/results/final.odb"
gds = "build/flow/top/results/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
