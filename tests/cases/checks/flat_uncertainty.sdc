# Functional mode with uncertainty no layout can meet

# Setup and hold both fail, so the flat timing check must report both sides.
source constraints/omu_top.func.sdc
set_clock_uncertainty -setup 400 [get_clocks clk]
set_clock_uncertainty -hold 150 [get_clocks clk]
