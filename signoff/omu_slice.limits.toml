# Aquamarine-OMU map slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# outline at 52% utilization, from the routed slice of release 1.1
# (the gather, RTL of df57c06): its cells, taps and SRAMs fill 52.04%
# of 180 x 136.69 um (506 rows), 24,604 um2; one more row is allowed
[[goal]]
figure = "die_area_um2"
max = 24660
