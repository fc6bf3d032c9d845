# Top level sign-off of a metal-only ECO
include = "signoff/omu_top.limits.toml"
design = "designs/omu_top.json"

[vars]
patch = "trial"
slice = "build/omu_slice"

# result of the patch in eco/$patch, and the netlist that the patch gives
[files]
synth = "build/omu_top/eco/$patch/patched.v"
def = "build/omu_top/eco/$patch/final.def"
gds = "build/omu_top/eco/$patch/final.gds"

# base database, whose cells and places stay, with the layers above the
# signal routing (M2 to M7), which carry only the supply grid, held whole
[frozen]
start = "build/omu_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]

[[mode]]
name = "func"
sdc = ["constraints/omu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/omu_top.shift.sdc"]

# hardened map slice, eight copies
[[macro]]
name = "omu_slice"
lef = "$slice/omu_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/omu_slice_slow.lib", typical = "$slice/omu_slice_typical.lib", fast = "$slice/omu_slice_fast.lib" }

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
reason = "the flow swaps the flops to scan flops after synthesis and stitches the top's own segment behind slice 7, ahead of the scan output ports"

[[allow]]
what = "unread_input"
names = ["qry_req_data[63]", "qry_req_data[47]", "qry_req_data[46]", "qry_req_data[45]", "qry_req_data[44]", "qry_req_data[43]", "qry_req_data[42]", "qry_req_data[41]", "qry_req_data[40]", "qry_req_data[39]", "qry_req_data[38]", "qry_req_data[37]", "qry_req_data[36]", "qry_req_data[35]", "qry_req_data[34]", "qry_req_data[33]", "qry_req_data[32]", "qry_req_data[31]", "qry_req_data[30]", "qry_req_data[29]", "qry_req_data[28]", "qry_req_data[27]", "qry_req_data[26]", "qry_req_data[25]", "qry_req_data[24]", "qry_req_data[23]", "qry_req_data[22]", "qry_req_data[21]"]
reason = "the query request format leaves bits 47:21 unused and holds bit 63 at zero, so the unit reads neither"

# supply feed points, written by scripts/bump_sources.py from the routed top's DEF
[power]
sources.VDD = [["M9", 817.250, 5.000], ["M9", 817.250, 9.000], ["M9", 817.250, 13.000], ["M9", 817.250, 17.000], ["M9", 817.250, 51.000], ["M9", 817.250, 55.000], ["M9", 817.250, 59.000], ["M9", 817.250, 63.000], ["M9", 817.250, 67.000], ["M9", 817.250, 101.000], ["M9", 817.250, 105.000], ["M9", 817.250, 109.000], ["M9", 817.250, 113.000], ["M9", 817.250, 117.000], ["M9", 817.250, 151.000], ["M9", 817.250, 155.000], ["M9", 817.250, 159.000], ["M9", 817.250, 163.000], ["M9", 817.250, 167.000], ["M9", 817.250, 201.000], ["M9", 817.250, 205.000], ["M9", 817.250, 209.000], ["M9", 817.250, 213.000], ["M9", 817.250, 217.000], ["M9", 817.250, 251.000], ["M9", 817.250, 255.000], ["M9", 817.250, 259.000], ["M9", 817.250, 263.000], ["M9", 817.250, 267.000], ["M9", 767.250, 5.000], ["M9", 767.250, 9.000], ["M9", 767.250, 13.000], ["M9", 767.250, 17.000], ["M9", 767.250, 51.000], ["M9", 767.250, 55.000], ["M9", 767.250, 59.000], ["M9", 767.250, 63.000], ["M9", 767.250, 67.000], ["M9", 767.250, 101.000], ["M9", 767.250, 105.000], ["M9", 767.250, 109.000], ["M9", 767.250, 113.000], ["M9", 767.250, 117.000], ["M9", 767.250, 151.000], ["M9", 767.250, 155.000], ["M9", 767.250, 159.000], ["M9", 767.250, 163.000], ["M9", 767.250, 167.000], ["M9", 767.250, 201.000], ["M9", 767.250, 205.000], ["M9", 767.250, 209.000], ["M9", 767.250, 213.000], ["M9", 767.250, 217.000], ["M9", 767.250, 251.000], ["M9", 767.250, 255.000], ["M9", 767.250, 259.000], ["M9", 767.250, 263.000], ["M9", 767.250, 267.000], ["M9", 717.250, 5.000], ["M9", 717.250, 9.000], ["M9", 717.250, 13.000], ["M9", 717.250, 17.000], ["M9", 717.250, 51.000], ["M9", 717.250, 55.000], ["M9", 717.250, 59.000], ["M9", 717.250, 63.000], ["M9", 717.250, 67.000], ["M9", 717.250, 101.000], ["M9", 717.250, 105.000], ["M9", 717.250, 109.000], ["M9", 717.250, 113.000], ["M9", 717.250, 117.000], ["M9", 717.250, 151.000], ["M9", 717.250, 155.000], ["M9", 717.250, 159.000], ["M9", 717.250, 163.000], ["M9", 717.250, 167.000], ["M9", 717.250, 201.000], ["M9", 717.250, 205.000], ["M9", 717.250, 209.000], ["M9", 717.250, 213.000], ["M9", 717.250, 217.000], ["M9", 717.250, 251.000], ["M9", 717.250, 255.000], ["M9", 717.250, 259.000], ["M9", 717.250, 263.000], ["M9", 717.250, 267.000], ["M9", 667.250, 5.000], ["M9", 667.250, 9.000], ["M9", 667.250, 13.000], ["M9", 667.250, 17.000], ["M9", 667.250, 51.000], ["M9", 667.250, 55.000], ["M9", 667.250, 59.000], ["M9", 667.250, 63.000], ["M9", 667.250, 67.000], ["M9", 667.250, 101.000], ["M9", 667.250, 105.000], ["M9", 667.250, 109.000], ["M9", 667.250, 113.000], ["M9", 667.250, 117.000], ["M9", 667.250, 151.000], ["M9", 667.250, 155.000], ["M9", 667.250, 159.000], ["M9", 667.250, 163.000], ["M9", 667.250, 167.000], ["M9", 667.250, 201.000], ["M9", 667.250, 205.000], ["M9", 667.250, 209.000], ["M9", 667.250, 213.000], ["M9", 667.250, 217.000], ["M9", 667.250, 251.000], ["M9", 667.250, 255.000], ["M9", 667.250, 259.000], ["M9", 667.250, 263.000], ["M9", 667.250, 267.000], ["M9", 617.250, 5.000], ["M9", 617.250, 9.000], ["M9", 617.250, 13.000], ["M9", 617.250, 17.000], ["M9", 617.250, 51.000], ["M9", 617.250, 55.000], ["M9", 617.250, 59.000], ["M9", 617.250, 63.000], ["M9", 617.250, 67.000], ["M9", 617.250, 101.000], ["M9", 617.250, 105.000], ["M9", 617.250, 109.000], ["M9", 617.250, 113.000], ["M9", 617.250, 117.000], ["M9", 617.250, 151.000], ["M9", 617.250, 155.000], ["M9", 617.250, 159.000], ["M9", 617.250, 163.000], ["M9", 617.250, 167.000], ["M9", 617.250, 201.000], ["M9", 617.250, 205.000], ["M9", 617.250, 209.000], ["M9", 617.250, 213.000], ["M9", 617.250, 217.000], ["M9", 617.250, 251.000], ["M9", 617.250, 255.000], ["M9", 617.250, 259.000], ["M9", 617.250, 263.000], ["M9", 617.250, 267.000], ["M9", 567.250, 5.000], ["M9", 567.250, 9.000], ["M9", 567.250, 13.000], ["M9", 567.250, 17.000], ["M9", 567.250, 51.000], ["M9", 567.250, 55.000], ["M9", 567.250, 59.000], ["M9", 567.250, 63.000], ["M9", 567.250, 67.000], ["M9", 567.250, 101.000], ["M9", 567.250, 105.000], ["M9", 567.250, 109.000], ["M9", 567.250, 113.000], ["M9", 567.250, 117.000], ["M9", 567.250, 151.000], ["M9", 567.250, 155.000], ["M9", 567.250, 159.000], ["M9", 567.250, 163.000], ["M9", 567.250, 167.000], ["M9", 567.250, 201.000], ["M9", 567.250, 205.000], ["M9", 567.250, 209.000], ["M9", 567.250, 213.000], ["M9", 567.250, 217.000], ["M9", 567.250, 251.000], ["M9", 567.250, 255.000], ["M9", 567.250, 259.000], ["M9", 567.250, 263.000], ["M9", 567.250, 267.000], ["M9", 517.250, 5.000], ["M9", 517.250, 9.000], ["M9", 517.250, 13.000], ["M9", 517.250, 17.000], ["M9", 517.250, 51.000], ["M9", 517.250, 55.000], ["M9", 517.250, 59.000], ["M9", 517.250, 63.000], ["M9", 517.250, 67.000], ["M9", 517.250, 101.000], ["M9", 517.250, 105.000], ["M9", 517.250, 109.000], ["M9", 517.250, 113.000], ["M9", 517.250, 117.000], ["M9", 517.250, 151.000], ["M9", 517.250, 155.000], ["M9", 517.250, 159.000], ["M9", 517.250, 163.000], ["M9", 517.250, 167.000], ["M9", 517.250, 201.000], ["M9", 517.250, 205.000], ["M9", 517.250, 209.000], ["M9", 517.250, 213.000], ["M9", 517.250, 217.000], ["M9", 517.250, 251.000], ["M9", 517.250, 255.000], ["M9", 517.250, 259.000], ["M9", 517.250, 263.000], ["M9", 517.250, 267.000], ["M9", 467.250, 5.000], ["M9", 467.250, 9.000], ["M9", 467.250, 13.000], ["M9", 467.250, 17.000], ["M9", 467.250, 51.000], ["M9", 467.250, 55.000], ["M9", 467.250, 59.000], ["M9", 467.250, 63.000], ["M9", 467.250, 67.000], ["M9", 467.250, 101.000], ["M9", 467.250, 105.000], ["M9", 467.250, 109.000], ["M9", 467.250, 113.000], ["M9", 467.250, 117.000], ["M9", 467.250, 151.000], ["M9", 467.250, 155.000], ["M9", 467.250, 159.000], ["M9", 467.250, 163.000], ["M9", 467.250, 167.000], ["M9", 467.250, 201.000], ["M9", 467.250, 205.000], ["M9", 467.250, 209.000], ["M9", 467.250, 213.000], ["M9", 467.250, 217.000], ["M9", 467.250, 251.000], ["M9", 467.250, 255.000], ["M9", 467.250, 259.000], ["M9", 467.250, 263.000], ["M9", 467.250, 267.000], ["M9", 417.250, 5.000], ["M9", 417.250, 9.000], ["M9", 417.250, 13.000], ["M9", 417.250, 17.000], ["M9", 417.250, 51.000], ["M9", 417.250, 55.000], ["M9", 417.250, 59.000], ["M9", 417.250, 63.000], ["M9", 417.250, 67.000], ["M9", 417.250, 101.000], ["M9", 417.250, 105.000], ["M9", 417.250, 109.000], ["M9", 417.250, 113.000], ["M9", 417.250, 117.000], ["M9", 417.250, 151.000], ["M9", 417.250, 155.000], ["M9", 417.250, 159.000], ["M9", 417.250, 163.000], ["M9", 417.250, 167.000], ["M9", 417.250, 201.000], ["M9", 417.250, 205.000], ["M9", 417.250, 209.000], ["M9", 417.250, 213.000], ["M9", 417.250, 217.000], ["M9", 417.250, 251.000], ["M9", 417.250, 255.000], ["M9", 417.250, 259.000], ["M9", 417.250, 263.000], ["M9", 417.250, 267.000], ["M9", 367.250, 5.000], ["M9", 367.250, 9.000], ["M9", 367.250, 13.000], ["M9", 367.250, 17.000], ["M9", 367.250, 51.000], ["M9", 367.250, 55.000], ["M9", 367.250, 59.000], ["M9", 367.250, 63.000], ["M9", 367.250, 67.000], ["M9", 367.250, 101.000], ["M9", 367.250, 105.000], ["M9", 367.250, 109.000], ["M9", 367.250, 113.000], ["M9", 367.250, 117.000], ["M9", 367.250, 151.000], ["M9", 367.250, 155.000], ["M9", 367.250, 159.000], ["M9", 367.250, 163.000], ["M9", 367.250, 167.000], ["M9", 367.250, 201.000], ["M9", 367.250, 205.000], ["M9", 367.250, 209.000], ["M9", 367.250, 213.000], ["M9", 367.250, 217.000], ["M9", 367.250, 251.000], ["M9", 367.250, 255.000], ["M9", 367.250, 259.000], ["M9", 367.250, 263.000], ["M9", 367.250, 267.000], ["M9", 317.250, 5.000], ["M9", 317.250, 9.000], ["M9", 317.250, 13.000], ["M9", 317.250, 17.000], ["M9", 317.250, 51.000], ["M9", 317.250, 55.000], ["M9", 317.250, 59.000], ["M9", 317.250, 63.000], ["M9", 317.250, 67.000], ["M9", 317.250, 101.000], ["M9", 317.250, 105.000], ["M9", 317.250, 109.000], ["M9", 317.250, 113.000], ["M9", 317.250, 117.000], ["M9", 317.250, 151.000], ["M9", 317.250, 155.000], ["M9", 317.250, 159.000], ["M9", 317.250, 163.000], ["M9", 317.250, 167.000], ["M9", 317.250, 201.000], ["M9", 317.250, 205.000], ["M9", 317.250, 209.000], ["M9", 317.250, 213.000], ["M9", 317.250, 217.000], ["M9", 317.250, 251.000], ["M9", 317.250, 255.000], ["M9", 317.250, 259.000], ["M9", 317.250, 263.000], ["M9", 317.250, 267.000], ["M9", 267.250, 5.000], ["M9", 267.250, 9.000], ["M9", 267.250, 13.000], ["M9", 267.250, 17.000], ["M9", 267.250, 51.000], ["M9", 267.250, 55.000], ["M9", 267.250, 59.000], ["M9", 267.250, 63.000], ["M9", 267.250, 67.000], ["M9", 267.250, 101.000], ["M9", 267.250, 105.000], ["M9", 267.250, 109.000], ["M9", 267.250, 113.000], ["M9", 267.250, 117.000], ["M9", 267.250, 151.000], ["M9", 267.250, 155.000], ["M9", 267.250, 159.000], ["M9", 267.250, 163.000], ["M9", 267.250, 167.000], ["M9", 267.250, 201.000], ["M9", 267.250, 205.000], ["M9", 267.250, 209.000], ["M9", 267.250, 213.000], ["M9", 267.250, 217.000], ["M9", 267.250, 251.000], ["M9", 267.250, 255.000], ["M9", 267.250, 259.000], ["M9", 267.250, 263.000], ["M9", 267.250, 267.000], ["M9", 217.250, 5.000], ["M9", 217.250, 9.000], ["M9", 217.250, 13.000], ["M9", 217.250, 17.000], ["M9", 217.250, 51.000], ["M9", 217.250, 55.000], ["M9", 217.250, 59.000], ["M9", 217.250, 63.000], ["M9", 217.250, 67.000], ["M9", 217.250, 101.000], ["M9", 217.250, 105.000], ["M9", 217.250, 109.000], ["M9", 217.250, 113.000], ["M9", 217.250, 117.000], ["M9", 217.250, 151.000], ["M9", 217.250, 155.000], ["M9", 217.250, 159.000], ["M9", 217.250, 163.000], ["M9", 217.250, 167.000], ["M9", 217.250, 201.000], ["M9", 217.250, 205.000], ["M9", 217.250, 209.000], ["M9", 217.250, 213.000], ["M9", 217.250, 217.000], ["M9", 217.250, 251.000], ["M9", 217.250, 255.000], ["M9", 217.250, 259.000], ["M9", 217.250, 263.000], ["M9", 217.250, 267.000], ["M9", 167.250, 5.000], ["M9", 167.250, 9.000], ["M9", 167.250, 13.000], ["M9", 167.250, 17.000], ["M9", 167.250, 51.000], ["M9", 167.250, 55.000], ["M9", 167.250, 59.000], ["M9", 167.250, 63.000], ["M9", 167.250, 67.000], ["M9", 167.250, 101.000], ["M9", 167.250, 105.000], ["M9", 167.250, 109.000], ["M9", 167.250, 113.000], ["M9", 167.250, 117.000], ["M9", 167.250, 151.000], ["M9", 167.250, 155.000], ["M9", 167.250, 159.000], ["M9", 167.250, 163.000], ["M9", 167.250, 167.000], ["M9", 167.250, 201.000], ["M9", 167.250, 205.000], ["M9", 167.250, 209.000], ["M9", 167.250, 213.000], ["M9", 167.250, 217.000], ["M9", 167.250, 251.000], ["M9", 167.250, 255.000], ["M9", 167.250, 259.000], ["M9", 167.250, 263.000], ["M9", 167.250, 267.000], ["M9", 117.250, 5.000], ["M9", 117.250, 9.000], ["M9", 117.250, 13.000], ["M9", 117.250, 17.000], ["M9", 117.250, 51.000], ["M9", 117.250, 55.000], ["M9", 117.250, 59.000], ["M9", 117.250, 63.000], ["M9", 117.250, 67.000], ["M9", 117.250, 101.000], ["M9", 117.250, 105.000], ["M9", 117.250, 109.000], ["M9", 117.250, 113.000], ["M9", 117.250, 117.000], ["M9", 117.250, 151.000], ["M9", 117.250, 155.000], ["M9", 117.250, 159.000], ["M9", 117.250, 163.000], ["M9", 117.250, 167.000], ["M9", 117.250, 201.000], ["M9", 117.250, 205.000], ["M9", 117.250, 209.000], ["M9", 117.250, 213.000], ["M9", 117.250, 217.000], ["M9", 117.250, 251.000], ["M9", 117.250, 255.000], ["M9", 117.250, 259.000], ["M9", 117.250, 263.000], ["M9", 117.250, 267.000], ["M9", 67.250, 5.000], ["M9", 67.250, 9.000], ["M9", 67.250, 13.000], ["M9", 67.250, 17.000], ["M9", 67.250, 51.000], ["M9", 67.250, 55.000], ["M9", 67.250, 59.000], ["M9", 67.250, 63.000], ["M9", 67.250, 67.000], ["M9", 67.250, 101.000], ["M9", 67.250, 105.000], ["M9", 67.250, 109.000], ["M9", 67.250, 113.000], ["M9", 67.250, 117.000], ["M9", 67.250, 151.000], ["M9", 67.250, 155.000], ["M9", 67.250, 159.000], ["M9", 67.250, 163.000], ["M9", 67.250, 167.000], ["M9", 67.250, 201.000], ["M9", 67.250, 205.000], ["M9", 67.250, 209.000], ["M9", 67.250, 213.000], ["M9", 67.250, 217.000], ["M9", 67.250, 251.000], ["M9", 67.250, 255.000], ["M9", 67.250, 259.000], ["M9", 67.250, 263.000], ["M9", 67.250, 267.000], ["M9", 17.250, 5.000], ["M9", 17.250, 9.000], ["M9", 17.250, 13.000], ["M9", 17.250, 17.000], ["M9", 17.250, 51.000], ["M9", 17.250, 55.000], ["M9", 17.250, 59.000], ["M9", 17.250, 63.000], ["M9", 17.250, 67.000], ["M9", 17.250, 101.000], ["M9", 17.250, 105.000], ["M9", 17.250, 109.000], ["M9", 17.250, 113.000], ["M9", 17.250, 117.000], ["M9", 17.250, 151.000], ["M9", 17.250, 155.000], ["M9", 17.250, 159.000], ["M9", 17.250, 163.000], ["M9", 17.250, 167.000], ["M9", 17.250, 201.000], ["M9", 17.250, 205.000], ["M9", 17.250, 209.000], ["M9", 17.250, 213.000], ["M9", 17.250, 217.000], ["M9", 17.250, 251.000], ["M9", 17.250, 255.000], ["M9", 17.250, 259.000], ["M9", 17.250, 263.000], ["M9", 17.250, 267.000]]
sources.VSS = [["M9", 814.050, 26.000], ["M9", 814.050, 30.000], ["M9", 814.050, 34.000], ["M9", 814.050, 38.000], ["M9", 814.050, 42.000], ["M9", 814.050, 76.000], ["M9", 814.050, 80.000], ["M9", 814.050, 84.000], ["M9", 814.050, 88.000], ["M9", 814.050, 92.000], ["M9", 814.050, 126.000], ["M9", 814.050, 130.000], ["M9", 814.050, 134.000], ["M9", 814.050, 138.000], ["M9", 814.050, 142.000], ["M9", 814.050, 176.000], ["M9", 814.050, 180.000], ["M9", 814.050, 184.000], ["M9", 814.050, 188.000], ["M9", 814.050, 192.000], ["M9", 814.050, 226.000], ["M9", 814.050, 230.000], ["M9", 814.050, 234.000], ["M9", 814.050, 238.000], ["M9", 814.050, 242.000], ["M9", 814.050, 276.000], ["M9", 814.050, 280.000], ["M9", 814.050, 284.000], ["M9", 814.050, 288.000], ["M9", 764.050, 26.000], ["M9", 764.050, 30.000], ["M9", 764.050, 34.000], ["M9", 764.050, 38.000], ["M9", 764.050, 42.000], ["M9", 764.050, 76.000], ["M9", 764.050, 80.000], ["M9", 764.050, 84.000], ["M9", 764.050, 88.000], ["M9", 764.050, 92.000], ["M9", 764.050, 126.000], ["M9", 764.050, 130.000], ["M9", 764.050, 134.000], ["M9", 764.050, 138.000], ["M9", 764.050, 142.000], ["M9", 764.050, 176.000], ["M9", 764.050, 180.000], ["M9", 764.050, 184.000], ["M9", 764.050, 188.000], ["M9", 764.050, 192.000], ["M9", 764.050, 226.000], ["M9", 764.050, 230.000], ["M9", 764.050, 234.000], ["M9", 764.050, 238.000], ["M9", 764.050, 242.000], ["M9", 764.050, 276.000], ["M9", 764.050, 280.000], ["M9", 764.050, 284.000], ["M9", 764.050, 288.000], ["M9", 714.050, 26.000], ["M9", 714.050, 30.000], ["M9", 714.050, 34.000], ["M9", 714.050, 38.000], ["M9", 714.050, 42.000], ["M9", 714.050, 76.000], ["M9", 714.050, 80.000], ["M9", 714.050, 84.000], ["M9", 714.050, 88.000], ["M9", 714.050, 92.000], ["M9", 714.050, 126.000], ["M9", 714.050, 130.000], ["M9", 714.050, 134.000], ["M9", 714.050, 138.000], ["M9", 714.050, 142.000], ["M9", 714.050, 176.000], ["M9", 714.050, 180.000], ["M9", 714.050, 184.000], ["M9", 714.050, 188.000], ["M9", 714.050, 192.000], ["M9", 714.050, 226.000], ["M9", 714.050, 230.000], ["M9", 714.050, 234.000], ["M9", 714.050, 238.000], ["M9", 714.050, 242.000], ["M9", 714.050, 276.000], ["M9", 714.050, 280.000], ["M9", 714.050, 284.000], ["M9", 714.050, 288.000], ["M9", 664.050, 26.000], ["M9", 664.050, 30.000], ["M9", 664.050, 34.000], ["M9", 664.050, 38.000], ["M9", 664.050, 42.000], ["M9", 664.050, 76.000], ["M9", 664.050, 80.000], ["M9", 664.050, 84.000], ["M9", 664.050, 88.000], ["M9", 664.050, 92.000], ["M9", 664.050, 126.000], ["M9", 664.050, 130.000], ["M9", 664.050, 134.000], ["M9", 664.050, 138.000], ["M9", 664.050, 142.000], ["M9", 664.050, 176.000], ["M9", 664.050, 180.000], ["M9", 664.050, 184.000], ["M9", 664.050, 188.000], ["M9", 664.050, 192.000], ["M9", 664.050, 226.000], ["M9", 664.050, 230.000], ["M9", 664.050, 234.000], ["M9", 664.050, 238.000], ["M9", 664.050, 242.000], ["M9", 664.050, 276.000], ["M9", 664.050, 280.000], ["M9", 664.050, 284.000], ["M9", 664.050, 288.000], ["M9", 614.050, 26.000], ["M9", 614.050, 30.000], ["M9", 614.050, 34.000], ["M9", 614.050, 38.000], ["M9", 614.050, 42.000], ["M9", 614.050, 76.000], ["M9", 614.050, 80.000], ["M9", 614.050, 84.000], ["M9", 614.050, 88.000], ["M9", 614.050, 92.000], ["M9", 614.050, 126.000], ["M9", 614.050, 130.000], ["M9", 614.050, 134.000], ["M9", 614.050, 138.000], ["M9", 614.050, 142.000], ["M9", 614.050, 176.000], ["M9", 614.050, 180.000], ["M9", 614.050, 184.000], ["M9", 614.050, 188.000], ["M9", 614.050, 192.000], ["M9", 614.050, 226.000], ["M9", 614.050, 230.000], ["M9", 614.050, 234.000], ["M9", 614.050, 238.000], ["M9", 614.050, 242.000], ["M9", 614.050, 276.000], ["M9", 614.050, 280.000], ["M9", 614.050, 284.000], ["M9", 614.050, 288.000], ["M9", 564.050, 26.000], ["M9", 564.050, 30.000], ["M9", 564.050, 34.000], ["M9", 564.050, 38.000], ["M9", 564.050, 42.000], ["M9", 564.050, 76.000], ["M9", 564.050, 80.000], ["M9", 564.050, 84.000], ["M9", 564.050, 88.000], ["M9", 564.050, 92.000], ["M9", 564.050, 126.000], ["M9", 564.050, 130.000], ["M9", 564.050, 134.000], ["M9", 564.050, 138.000], ["M9", 564.050, 142.000], ["M9", 564.050, 176.000], ["M9", 564.050, 180.000], ["M9", 564.050, 184.000], ["M9", 564.050, 188.000], ["M9", 564.050, 192.000], ["M9", 564.050, 226.000], ["M9", 564.050, 230.000], ["M9", 564.050, 234.000], ["M9", 564.050, 238.000], ["M9", 564.050, 242.000], ["M9", 564.050, 276.000], ["M9", 564.050, 280.000], ["M9", 564.050, 284.000], ["M9", 564.050, 288.000], ["M9", 514.050, 26.000], ["M9", 514.050, 30.000], ["M9", 514.050, 34.000], ["M9", 514.050, 38.000], ["M9", 514.050, 42.000], ["M9", 514.050, 76.000], ["M9", 514.050, 80.000], ["M9", 514.050, 84.000], ["M9", 514.050, 88.000], ["M9", 514.050, 92.000], ["M9", 514.050, 126.000], ["M9", 514.050, 130.000], ["M9", 514.050, 134.000], ["M9", 514.050, 138.000], ["M9", 514.050, 142.000], ["M9", 514.050, 176.000], ["M9", 514.050, 180.000], ["M9", 514.050, 184.000], ["M9", 514.050, 188.000], ["M9", 514.050, 192.000], ["M9", 514.050, 226.000], ["M9", 514.050, 230.000], ["M9", 514.050, 234.000], ["M9", 514.050, 238.000], ["M9", 514.050, 242.000], ["M9", 514.050, 276.000], ["M9", 514.050, 280.000], ["M9", 514.050, 284.000], ["M9", 514.050, 288.000], ["M9", 464.050, 26.000], ["M9", 464.050, 30.000], ["M9", 464.050, 34.000], ["M9", 464.050, 38.000], ["M9", 464.050, 42.000], ["M9", 464.050, 76.000], ["M9", 464.050, 80.000], ["M9", 464.050, 84.000], ["M9", 464.050, 88.000], ["M9", 464.050, 92.000], ["M9", 464.050, 126.000], ["M9", 464.050, 130.000], ["M9", 464.050, 134.000], ["M9", 464.050, 138.000], ["M9", 464.050, 142.000], ["M9", 464.050, 176.000], ["M9", 464.050, 180.000], ["M9", 464.050, 184.000], ["M9", 464.050, 188.000], ["M9", 464.050, 192.000], ["M9", 464.050, 226.000], ["M9", 464.050, 230.000], ["M9", 464.050, 234.000], ["M9", 464.050, 238.000], ["M9", 464.050, 242.000], ["M9", 464.050, 276.000], ["M9", 464.050, 280.000], ["M9", 464.050, 284.000], ["M9", 464.050, 288.000], ["M9", 414.050, 26.000], ["M9", 414.050, 30.000], ["M9", 414.050, 34.000], ["M9", 414.050, 38.000], ["M9", 414.050, 42.000], ["M9", 414.050, 76.000], ["M9", 414.050, 80.000], ["M9", 414.050, 84.000], ["M9", 414.050, 88.000], ["M9", 414.050, 92.000], ["M9", 414.050, 126.000], ["M9", 414.050, 130.000], ["M9", 414.050, 134.000], ["M9", 414.050, 138.000], ["M9", 414.050, 142.000], ["M9", 414.050, 176.000], ["M9", 414.050, 180.000], ["M9", 414.050, 184.000], ["M9", 414.050, 188.000], ["M9", 414.050, 192.000], ["M9", 414.050, 226.000], ["M9", 414.050, 230.000], ["M9", 414.050, 234.000], ["M9", 414.050, 238.000], ["M9", 414.050, 242.000], ["M9", 414.050, 276.000], ["M9", 414.050, 280.000], ["M9", 414.050, 284.000], ["M9", 414.050, 288.000], ["M9", 364.050, 26.000], ["M9", 364.050, 30.000], ["M9", 364.050, 34.000], ["M9", 364.050, 38.000], ["M9", 364.050, 42.000], ["M9", 364.050, 76.000], ["M9", 364.050, 80.000], ["M9", 364.050, 84.000], ["M9", 364.050, 88.000], ["M9", 364.050, 92.000], ["M9", 364.050, 126.000], ["M9", 364.050, 130.000], ["M9", 364.050, 134.000], ["M9", 364.050, 138.000], ["M9", 364.050, 142.000], ["M9", 364.050, 176.000], ["M9", 364.050, 180.000], ["M9", 364.050, 184.000], ["M9", 364.050, 188.000], ["M9", 364.050, 192.000], ["M9", 364.050, 226.000], ["M9", 364.050, 230.000], ["M9", 364.050, 234.000], ["M9", 364.050, 238.000], ["M9", 364.050, 242.000], ["M9", 364.050, 276.000], ["M9", 364.050, 280.000], ["M9", 364.050, 284.000], ["M9", 364.050, 288.000], ["M9", 314.050, 26.000], ["M9", 314.050, 30.000], ["M9", 314.050, 34.000], ["M9", 314.050, 38.000], ["M9", 314.050, 42.000], ["M9", 314.050, 76.000], ["M9", 314.050, 80.000], ["M9", 314.050, 84.000], ["M9", 314.050, 88.000], ["M9", 314.050, 92.000], ["M9", 314.050, 126.000], ["M9", 314.050, 130.000], ["M9", 314.050, 134.000], ["M9", 314.050, 138.000], ["M9", 314.050, 142.000], ["M9", 314.050, 176.000], ["M9", 314.050, 180.000], ["M9", 314.050, 184.000], ["M9", 314.050, 188.000], ["M9", 314.050, 192.000], ["M9", 314.050, 226.000], ["M9", 314.050, 230.000], ["M9", 314.050, 234.000], ["M9", 314.050, 238.000], ["M9", 314.050, 242.000], ["M9", 314.050, 276.000], ["M9", 314.050, 280.000], ["M9", 314.050, 284.000], ["M9", 314.050, 288.000], ["M9", 264.050, 26.000], ["M9", 264.050, 30.000], ["M9", 264.050, 34.000], ["M9", 264.050, 38.000], ["M9", 264.050, 42.000], ["M9", 264.050, 76.000], ["M9", 264.050, 80.000], ["M9", 264.050, 84.000], ["M9", 264.050, 88.000], ["M9", 264.050, 92.000], ["M9", 264.050, 126.000], ["M9", 264.050, 130.000], ["M9", 264.050, 134.000], ["M9", 264.050, 138.000], ["M9", 264.050, 142.000], ["M9", 264.050, 176.000], ["M9", 264.050, 180.000], ["M9", 264.050, 184.000], ["M9", 264.050, 188.000], ["M9", 264.050, 192.000], ["M9", 264.050, 226.000], ["M9", 264.050, 230.000], ["M9", 264.050, 234.000], ["M9", 264.050, 238.000], ["M9", 264.050, 242.000], ["M9", 264.050, 276.000], ["M9", 264.050, 280.000], ["M9", 264.050, 284.000], ["M9", 264.050, 288.000], ["M9", 214.050, 26.000], ["M9", 214.050, 30.000], ["M9", 214.050, 34.000], ["M9", 214.050, 38.000], ["M9", 214.050, 42.000], ["M9", 214.050, 76.000], ["M9", 214.050, 80.000], ["M9", 214.050, 84.000], ["M9", 214.050, 88.000], ["M9", 214.050, 92.000], ["M9", 214.050, 126.000], ["M9", 214.050, 130.000], ["M9", 214.050, 134.000], ["M9", 214.050, 138.000], ["M9", 214.050, 142.000], ["M9", 214.050, 176.000], ["M9", 214.050, 180.000], ["M9", 214.050, 184.000], ["M9", 214.050, 188.000], ["M9", 214.050, 192.000], ["M9", 214.050, 226.000], ["M9", 214.050, 230.000], ["M9", 214.050, 234.000], ["M9", 214.050, 238.000], ["M9", 214.050, 242.000], ["M9", 214.050, 276.000], ["M9", 214.050, 280.000], ["M9", 214.050, 284.000], ["M9", 214.050, 288.000], ["M9", 164.050, 26.000], ["M9", 164.050, 30.000], ["M9", 164.050, 34.000], ["M9", 164.050, 38.000], ["M9", 164.050, 42.000], ["M9", 164.050, 76.000], ["M9", 164.050, 80.000], ["M9", 164.050, 84.000], ["M9", 164.050, 88.000], ["M9", 164.050, 92.000], ["M9", 164.050, 126.000], ["M9", 164.050, 130.000], ["M9", 164.050, 134.000], ["M9", 164.050, 138.000], ["M9", 164.050, 142.000], ["M9", 164.050, 176.000], ["M9", 164.050, 180.000], ["M9", 164.050, 184.000], ["M9", 164.050, 188.000], ["M9", 164.050, 192.000], ["M9", 164.050, 226.000], ["M9", 164.050, 230.000], ["M9", 164.050, 234.000], ["M9", 164.050, 238.000], ["M9", 164.050, 242.000], ["M9", 164.050, 276.000], ["M9", 164.050, 280.000], ["M9", 164.050, 284.000], ["M9", 164.050, 288.000], ["M9", 114.050, 26.000], ["M9", 114.050, 30.000], ["M9", 114.050, 34.000], ["M9", 114.050, 38.000], ["M9", 114.050, 42.000], ["M9", 114.050, 76.000], ["M9", 114.050, 80.000], ["M9", 114.050, 84.000], ["M9", 114.050, 88.000], ["M9", 114.050, 92.000], ["M9", 114.050, 126.000], ["M9", 114.050, 130.000], ["M9", 114.050, 134.000], ["M9", 114.050, 138.000], ["M9", 114.050, 142.000], ["M9", 114.050, 176.000], ["M9", 114.050, 180.000], ["M9", 114.050, 184.000], ["M9", 114.050, 188.000], ["M9", 114.050, 192.000], ["M9", 114.050, 226.000], ["M9", 114.050, 230.000], ["M9", 114.050, 234.000], ["M9", 114.050, 238.000], ["M9", 114.050, 242.000], ["M9", 114.050, 276.000], ["M9", 114.050, 280.000], ["M9", 114.050, 284.000], ["M9", 114.050, 288.000], ["M9", 64.050, 26.000], ["M9", 64.050, 30.000], ["M9", 64.050, 34.000], ["M9", 64.050, 38.000], ["M9", 64.050, 42.000], ["M9", 64.050, 76.000], ["M9", 64.050, 80.000], ["M9", 64.050, 84.000], ["M9", 64.050, 88.000], ["M9", 64.050, 92.000], ["M9", 64.050, 126.000], ["M9", 64.050, 130.000], ["M9", 64.050, 134.000], ["M9", 64.050, 138.000], ["M9", 64.050, 142.000], ["M9", 64.050, 176.000], ["M9", 64.050, 180.000], ["M9", 64.050, 184.000], ["M9", 64.050, 188.000], ["M9", 64.050, 192.000], ["M9", 64.050, 226.000], ["M9", 64.050, 230.000], ["M9", 64.050, 234.000], ["M9", 64.050, 238.000], ["M9", 64.050, 242.000], ["M9", 64.050, 276.000], ["M9", 64.050, 280.000], ["M9", 64.050, 284.000], ["M9", 64.050, 288.000], ["M9", 14.050, 26.000], ["M9", 14.050, 30.000], ["M9", 14.050, 34.000], ["M9", 14.050, 38.000], ["M9", 14.050, 42.000], ["M9", 14.050, 76.000], ["M9", 14.050, 80.000], ["M9", 14.050, 84.000], ["M9", 14.050, 88.000], ["M9", 14.050, 92.000], ["M9", 14.050, 126.000], ["M9", 14.050, 130.000], ["M9", 14.050, 134.000], ["M9", 14.050, 138.000], ["M9", 14.050, 142.000], ["M9", 14.050, 176.000], ["M9", 14.050, 180.000], ["M9", 14.050, 184.000], ["M9", 14.050, 188.000], ["M9", 14.050, 192.000], ["M9", 14.050, 226.000], ["M9", 14.050, 230.000], ["M9", 14.050, 234.000], ["M9", 14.050, 238.000], ["M9", 14.050, 242.000], ["M9", 14.050, 276.000], ["M9", 14.050, 280.000], ["M9", 14.050, 284.000], ["M9", 14.050, 288.000]]
# end of supply feed points
