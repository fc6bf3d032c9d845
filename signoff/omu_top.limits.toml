# Aquamarine-OMU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# query port: the planner bridge is farther away
[[timing.port]]
name = "qry_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ray stream, status, reset and the other ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# throughput: 2 + (min(contexts, 16) - 8) / 8 voxel updates per cycle
[[goal]]
figure = "throughput_margin_per_kcycle"
value = "bench_updates_per_kcycle - 1000 - 125 * min(bench_descent_contexts, 16)"
min = 0

[[goal]]
figure = "bench_descent_contexts"
min = 8
max = 24

# die at 52% slice utilization: 828 um wide, two slice rows of 136.69 um,
# a 12 um channel and the edge margins give 828 x 293.07 um (about 2.8:1),
# 242,662 um2; one more row in each slice row is allowed
[[goal]]
figure = "die_area_um2"
max = 243110
