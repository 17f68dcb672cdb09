# rxb_port, functional mode (ps, fF)

# clocks
# clk_s and clk_f leave matched clock gates in the top that pass every second
# and every fourth clk_x pulse, so each is high for the first half of a clk_x
# period and rises together with clk_x
create_clock -name clk_x -period 1176 -waveform {0 588} [get_ports clk_x]
create_clock -name clk_s -period 2352 -waveform {0 588} [get_ports clk_s]
create_clock -name clk_f -period 4704 -waveform {0 588} [get_ports clk_f]

set_clock_uncertainty -setup 35.3 [get_clocks clk_x]
set_clock_uncertainty -setup 70.6 [get_clocks clk_s]
set_clock_uncertainty -setup 141.2 [get_clocks clk_f]
set_clock_uncertainty -hold 8 [get_clocks {clk_x clk_s clk_f}]

# the top brings the three clock pins within 10 ps of each other, which a
# path between two of these clocks takes on top of its capture clock's own
set_clock_uncertainty -setup 45.3 -from [get_clocks {clk_s clk_f}] -to [get_clocks clk_x]
set_clock_uncertainty -setup 80.6 -from [get_clocks {clk_x clk_f}] -to [get_clocks clk_s]
set_clock_uncertainty -setup 151.2 -from [get_clocks {clk_x clk_s}] -to [get_clocks clk_f]
set_clock_uncertainty -hold 18 -from [get_clocks {clk_s clk_f}] -to [get_clocks clk_x]
set_clock_uncertainty -hold 18 -from [get_clocks {clk_x clk_f}] -to [get_clocks clk_s]
set_clock_uncertainty -hold 18 -from [get_clocks {clk_x clk_s}] -to [get_clocks clk_f]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# test_mode opens the inner clock gates and scan_en selects the chains, so
# both are held low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set south_inputs [get_ports {hit_valid hit_data[*] hit_mask[*] hit_header[*] fill_valid fill_header[*] fill_data[*]}]
set south_outputs [get_ports {hit_ready fill_credit}]
set north_inputs [get_ports {xb_valid xb_grant xb_entry[*] crd_in[*] rst_x_req}]
set north_outputs [get_ports {wr_valid wr_entry[*] wr_data_en wr_data[*] wr_header[*] rd_valid rd_entry[*] rd_data_en}]
set async_inputs [get_ports {rst_s_n rst_f_n}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $south_inputs $north_inputs $async_inputs $scan_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_x clk_s clk_f}]
# the top's port buffer sits about 10 um below a south pin
set_load 4 $south_outputs
# a north output drives about 100 um of wire to the bank wrapper
set_load 20 $north_outputs
set_load 4 $scan_outputs

# port budgets
# every budget counts from the mean clock arrival at the partition's
# registers. The minimum delays take no credit for the top's buffers and
# wires, which are much faster at the fast corner.
source /opt/signoff/sdc.tcl

# hit ingress: the top's 850 ps at the slice pins, plus its port buffer and
# about 10 um of wire to the partition pin, some 40 ps at the slow corner
set hit_inputs [get_ports {hit_valid hit_data[*] hit_mask[*] hit_header[*]}]
set_input_delay {*}[at_mean_arrival clk_s] -max 890 $hit_inputs
set_input_delay {*}[at_mean_arrival clk_s] -min 0 $hit_inputs
set_output_delay {*}[at_mean_arrival clk_s] -max 890 [get_ports hit_ready]
set_output_delay {*}[at_mean_arrival clk_s] -min 0 [get_ports hit_ready]

# fill ingress: the top's 1,900 ps plus the same 40 ps. fill_credit returns
# to the memory controller on the same 1:4 data path and takes the same share.
set fill_inputs [get_ports {fill_valid fill_header[*] fill_data[*]}]
set_input_delay {*}[at_mean_arrival clk_f] -max 1940 $fill_inputs
set_input_delay {*}[at_mean_arrival clk_f] -min 0 $fill_inputs
set_output_delay {*}[at_mean_arrival clk_f] -max 1940 [get_ports fill_credit]
set_output_delay {*}[at_mean_arrival clk_f] -min 0 [get_ports fill_credit]

# bank requests: about 100 um of wire with one repeater (40 ps), the bank
# wrapper's address steering (40 ps), the SRAM's 50 ps setup and its clock,
# which arrives 60 ps ahead of the partition's registers
set_output_delay {*}[at_mean_arrival clk_x] -max 200 $north_outputs
set_output_delay {*}[at_mean_arrival clk_x] -min 0 $north_outputs

# allocator answers, credits and the clk_x reset request: launched by top
# registers up to 600 um away, about 50 ps of clock to output and 300 ps of
# repeated M6 wire at 0.5 ps per um, with the 5% derate
set_input_delay {*}[at_mean_arrival clk_x] -max 400 $north_inputs
set_input_delay {*}[at_mean_arrival clk_x] -min 0 $north_inputs

# test pins: static in functional operation, from the top's west pins
set_input_delay {*}[at_mean_arrival clk_x] -max 400 [get_ports {test_mode scan_en}]
set_input_delay {*}[at_mean_arrival clk_x] -min 0 [get_ports {test_mode scan_en}]

# scan ports in functional mode: each chain ends on a register of its own
# clock domain and starts at one, so they are timed like the north ports
set_input_delay {*}[at_mean_arrival clk_x] -max 400 [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival clk_s] -max 400 [get_ports {scan_in[1]}]
set_input_delay {*}[at_mean_arrival clk_f] -max 400 [get_ports {scan_in[2]}]
set_input_delay {*}[at_mean_arrival clk_x] -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival clk_s] -min 0 [get_ports {scan_in[1]}]
set_input_delay {*}[at_mean_arrival clk_f] -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}[at_mean_arrival clk_x] -max 400 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival clk_s] -max 400 [get_ports {scan_out[1]}]
set_output_delay {*}[at_mean_arrival clk_f] -max 400 [get_ports {scan_out[2]}]
set_output_delay {*}[at_mean_arrival clk_x] -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival clk_s] -min 0 [get_ports {scan_out[1]}]
set_output_delay {*}[at_mean_arrival clk_f] -min 0 [get_ports {scan_out[2]}]

# asynchronous resets
# rst_s_n and rst_f_n come straight from the top's reset pins and enter the
# two-register synchronizers. The first stage may go metastable by design, so
# the path is bounded in length only and has no hold check.
set_input_delay 0 -clock clk_s [get_ports rst_s_n]
set_input_delay 0 -clock clk_f [get_ports rst_f_n]
set_max_delay 600 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
