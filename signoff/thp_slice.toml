# ============================================================================
# thp_slice.toml : sign-off configuration of the slice partition
# ============================================================================
include = "signoff/thp_slice.limits.toml"
design = "designs/thp_slice.json"

[files]
synth = "build/flow/slice/results/asap7/thp_slice/base/1_synth.v"
odb = "build/flow/slice/results/asap7/thp_slice/base/6_final.odb"
gds = "build/flow/slice/results/asap7/thp_slice/base/6_final.gds"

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
