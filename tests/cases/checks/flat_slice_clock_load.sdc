# Functional mode with a heavy load on one slice's clock pin

# The clock of a slice in the far column arrives late, so the flat clock
# check must miss the skew.
source constraints/omu_top.func.sdc
set_load 300 [get_nets -of_objects [get_pins u_slice_4/clk]]
