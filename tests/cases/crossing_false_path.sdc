# read after the mode's own constraints: a false path that leaves every
# clk_s to clk_x crossing untimed, which the clock report must catch
set_false_path -from [get_clocks clk_s] -to [get_clocks clk_x]
