# read by the routed functional repair only, never by sign-off
# The top's own clk_x inputs refer to the register nearest the mean clock
# arrival, which the sign-off's extraction finds up to 16 ps from the one
# that the flow's extraction finds, so the repair pads these ends 16 ps more.
set_input_delay {*}[at_mean_arrival clk_x] -min -16 [get_ports {crd_valid[*] crd_port[*] div_sync}]
