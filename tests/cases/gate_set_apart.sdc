# read after the mode's own constraints: partition 3's clk_f gate made 50 ps
# slower than its clk_x and clk_s gates
set_assigned_delay -cell -from [get_pins -hierarchical *gen_port?3?.u_gate_f.u_icg/CLK] \
    -to [get_pins -hierarchical *gen_port?3?.u_gate_f.u_icg/GCLK] 100
