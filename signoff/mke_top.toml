include = "signoff/mke_top.limits.toml"
design = "designs/mke_top.json"

[files]
synth = "build/mke_top/synth/mke_top.v"
def = "build/mke_top/placed.def"

# Functional mode first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/mke_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mke_top.sdc"]

# Kit SRAMs with the project's own models
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]
