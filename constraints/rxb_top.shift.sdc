# rxb_top, scan shift mode (ps, fF)

# clocks
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# mode
# test_mode selects scan_clk at the clock mux and opens every clock gate,
# and scan_en selects the chains; both are high while the chains shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# clk_x idles low while the chains shift, since the mux never passes it then
set_case_analysis 0 [get_ports clk_x]
# the interface holds wr_header[63:48] of every partition at 0, which the
# partition's timing view, having no arc for a constant output, cannot say
set unused_header {}
for {set slice 0} {$slice < 8} {incr slice} {
    for {set bit 48} {$bit < 64} {incr bit} { lappend unused_header "u_port$slice/wr_header\[$bit\]" }
}
set_case_analysis 0 [get_pins $unused_header]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# every port is timed on scan_clk; the partitions take 4 ns at their pins,
# and 100 ps of that goes to the top's port buffers and wires
source /opt/signoff/sdc.tcl
set clocked_inputs [get_ports {hit_valid[*] hit_data[*] hit_mask[*] hit_header[*] fill_valid[*]
    fill_header[*] fill_data[*] crd_valid[*] crd_port[*] div_sync scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3900 $clocked_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $clocked_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 3900 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]

# asynchronous resets
# each reset pin enters two-register synchronizers of its own domain, in the
# top and in every partition; the first stage may go metastable by design,
# so the path is bounded in length only, to one clk_x cycle as in
# functional mode, and has no hold check
set reset_pins [get_ports {rst_x_n rst_s_n rst_f_n}]
set_input_delay 0 -clock scan_clk $reset_pins
set_max_delay 1176 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
