# ----------------------------------------------------------------------------
# route_gate_setup.sdc   Setup uncertainty 60 ps above the functional one
# ----------------------------------------------------------------------------

source constraints/lic_refine_func.sdc
set_clock_uncertainty -setup 87 [get_clocks clk]
