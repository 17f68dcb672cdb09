# read after the mode's own constraints: a setup uncertainty of a third of
# the clk_x period, which no path of the estimate meets
set_clock_uncertainty -setup 400 [get_clocks clk_x]
