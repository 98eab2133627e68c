# Functional constraints with a setup uncertainty far above any slack in the layout

source constraints/fantail_olc_func.sdc
set_clock_uncertainty -setup 4.0 [get_clocks smp_clk]
