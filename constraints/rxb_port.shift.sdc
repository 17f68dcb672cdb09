# rxb_port, scan shift (ps, fF)

# clocks
# in test the top passes scan_clk through the same matched gates to all three
# clock ports, so one clock reaches every register
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports {clk_x clk_s clk_f}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
# one clock reaches all three clock pins here, so the 10 ps that the top
# allows between them has no clock pair; the paths between the pins are the
# functional crossings, which carry it in functional mode
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# test_mode opens every clock gate and scan_en selects the chains, so both
# are held high while the chains shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
set_load 4 $south_outputs
set_load 20 $north_outputs
set_load 4 $scan_outputs

# port budgets
source /opt/signoff/sdc.tcl

# chains: the top joins each partition's scan_out to the next partition's
# scan_in, about 130 um away through its buffers, and each side of that join
# gets 40% of the shift period
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 $scan_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_outputs

# functional ports: the top's registers on the other side shift on scan_clk
# too, so these paths are ordinary register paths at the shift period
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 [concat $south_inputs $north_inputs]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [concat $south_inputs $north_inputs]
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 [concat $south_outputs $north_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [concat $south_outputs $north_outputs]

# asynchronous resets
# rst_s_n and rst_f_n enter the two-register synchronizers. The first stage
# may go metastable by design, so the path is bounded in length only and has
# no hold check.
set_input_delay 0 -clock scan_clk $async_inputs
set_max_delay 600 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
