# CONSTRAINTS OF THE TOP'S ECO REPAIR
# The top's constraints, and 35 ps more setup uncertainty at the front
# end's clock pin than the clocks carry (28 ps), for the repair only. The
# reason, from flat timing against the front end's view, is in eco.tcl.
source $::env(SDC_FILE)
set_clock_uncertainty -setup 63 [get_pins u_frontend/core_clk]
set_clock_uncertainty -hold 8 [get_pins u_frontend/core_clk]
