include = ["signoff/mke_slice.limits.toml", "$eco/mke_slice/frozen_except.toml"]
design = "$eco/designs/mke_slice.json"

# Build folders: the revision's own, and the base it starts from
[vars]
eco = "build/eco/rev_a"
base = "build/mke_slice"

[files]
synth = "$eco/synth/mke_slice.v"
def = "$eco/mke_slice/results/asap7/mke_slice/base/6_final.def"
gds = "$eco/mke_slice/results/asap7/mke_slice/base/6_final.gds"

# Metal-only change: every cell, pin and the outline as in the base, and M1
# untouched but for the VIA12 cuts of the rerouted nets, which the revision's
# stage lists in frozen_except.toml
[frozen]
start = "$base/results/asap7/mke_slice/base/6_final.def"
keep = ["placement", "base_layers", "pins", "outline"]
layers = ["M1"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Functional mode first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/mke_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mke_slice.sdc"]

# Port budgets: half the period on each side of the slice boundary
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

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

# The top's SRAMs, which the slice's bench instantiates where it stands
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Scan chains stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the layout swaps flops for scan flops and stitches the chains after global placement"
