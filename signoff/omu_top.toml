# Top level sign-off
include = "signoff/omu_top.limits.toml"
design = "designs/omu_top.json"

[files]
synth = "build/omu_top/synth/omu_top.v"
def = "build/omu_top/final.def"
gds = "build/omu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/omu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/omu_top.shift.sdc"]

# hardened map slice, eight copies
[[macro]]
name = "omu_slice"
lef = "build/omu_slice/omu_slice.lef"
gds = "build/omu_slice/final.gds"
lib = { slow = "build/omu_slice/omu_slice_slow.lib", typical = "build/omu_slice/omu_slice_typical.lib", fast = "build/omu_slice/omu_slice_fast.lib" }

# group banks and free bitmap inside each slice, simulated by the project's overwrite models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops to scan flops and stitches the top's own segment ahead of slice 0 after synthesis"
