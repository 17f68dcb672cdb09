# read by the routed functional repair only, never by sign-off
# The top's own clk_x inputs refer to the register nearest the mean clock
# arrival, which the sign-off's extraction finds up to 16 ps from the one
# that the flow's extraction finds, so the repair pads these ends 16 ps more.
set_input_delay {*}[at_mean_arrival clk_x] -min -16 [get_ports {crd_valid[*] crd_port[*] div_sync}]

# The sign-off's extraction reads the hold of the crossbar's beat registers,
# which the banks feed across the trunk's branches, up to 16 ps under the
# flow's (u_bank2.read_cluster[3] to u_xbar.first_beat[26] missed by 1.3 ps
# at FF on the layout of f6e0dfd), so the repair pads them 12 ps more.
set_clock_uncertainty -hold [expr {8 + 12}] [get_pins {u_xbar.first_beat*/CLK u_xbar.second_beat*/CLK}]
