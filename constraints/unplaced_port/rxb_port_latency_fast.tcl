# The partition before it is laid out, as the top's early run and synthesis
# see it: a black box with no clock tree inside, so the top's slice budgets
# at its clock pins are not moved. The laid-out partition writes its own
# file of this name beside its timing views.
set inner_latency(fast,clk_x) 0
set inner_latency(fast,clk_s) 0
set inner_latency(fast,clk_f) 0
