# Map slice sign-off of a metal-only ECO
include = "signoff/omu_slice.limits.toml"
design = "designs/omu_slice.json"

[vars]
patch = "trial"

# result of the patch in eco/$patch, and the netlist that the patch gives
[files]
synth = "build/omu_slice/eco/$patch/patched.v"
def = "build/omu_slice/eco/$patch/final.def"
gds = "build/omu_slice/eco/$patch/final.gds"

# base database, whose cells and places stay; every routing layer of the
# slice carries signal wires, so no layer is held whole here, and the ECO
# stage's comparison shows the supply wiring and every other net unchanged
[frozen]
start = "build/omu_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

[[mode]]
name = "func"
sdc = ["constraints/omu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/omu_slice.shift.sdc"]

# port budgets of the slice, derived in the port budget document
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# group banks and free bitmap, simulated by the project's overwrite models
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
reason = "the flow swaps the flops to scan flops and stitches the 16 chains after synthesis; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["req_lane1[28]", "req_lane1[29]"]
reason = "lane 1 never carries a marker kind, and its update, query and clamp payloads end at bit 27, so payload bits 29:28 of lane 1 are always zero and read by nothing"

# SRAM power of the specification's estimate, for the power and drop checks
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_32x46 = 0.4
