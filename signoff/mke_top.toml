include = ["signoff/mke_top.limits.toml", "build/mke_top/bumps.toml"]
design = "designs/mke_top.json"

[files]
synth = "build/mke_top/synth/mke_top.v"
def = "build/mke_top/results/asap7/mke_top/base/6_final.def"
gds = "build/mke_top/results/asap7/mke_top/base/6_final.gds"

# Functional mode first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/mke_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mke_top.sdc"]

# Port budgets beyond the specification's functional ones: the scan ports in
# func, and every port in shift, where the SDC keeps its functional delays
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.142]
output_ns = [0.0, 0.142]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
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

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# The hardened slice, by its placed abstract and timing views
[[macro]]
name = "mke_slice"
lef = "build/mke_slice/views/mke_slice.lef"
gds = "build/mke_slice/results/asap7/mke_slice/base/6_final.gds"
lib = { slow = "build/mke_slice/views/mke_slice_ss.lib", typical = "build/mke_slice/views/mke_slice_tt.lib", fast = "build/mke_slice/views/mke_slice_ff.lib" }

# Scan chains stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out[16]", "scan_out[17]", "scan_out[18]"]
stage = "layout"
reason = "the layout swaps flops for scan flops and stitches the chains after global placement"
