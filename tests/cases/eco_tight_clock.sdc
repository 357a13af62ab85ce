# Functional constraints with a larger core clock uncertainty, for the ECO test
# The core clock's uncertainties are raised until a routed design that meets
# timing has hold and setup misses, which the ECO stage must then repair.
source constraints/tlr_func.sdc
set_clock_uncertainty -setup 205 [get_clocks clk]
set_clock_uncertainty -hold 18 [get_clocks clk]
