# rxb_top, scan capture (ps, fF)

# The capture cycle of a scan test: test_mode passes scan_clk through the
# clock mux, the matched gates and every tree, as in shift, and scan_en is
# low, so every scan flop takes D. This mode is timed flat across both
# levels by the project's own timing check; the sign-off times func and shift.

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
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# clk_x idles low in test, since the mux never passes it then
set_case_analysis 0 [get_ports clk_x]
# the interface holds wr_header[63:48] of every partition at 0
set unused_header {}
for {set slice 0} {$slice < 8} {incr slice} {
    for {set bit 48} {$bit < 64} {incr bit} { lappend unused_header "u_port$slice/wr_header\[$bit\]" }
}
set_case_analysis 0 [get_pins $unused_header]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# tester
# The tester forces the inputs 5 ns before the capture edge at the scan_clk
# pin and holds them until 5 ns after it, and strobes the outputs 1 ns
# before that edge, so the delays count from the pin's edge.
set test_inputs [get_ports -filter "direction == input" *]
set test_inputs [lmap port $test_inputs {
    expr {[get_full_name $port] in {scan_clk clk_x test_mode scan_en rst_x_n rst_s_n rst_f_n} ? [continue] : $port}
}]
set_input_delay -clock scan_clk -max 5000 $test_inputs
set_input_delay -clock scan_clk -min 5000 $test_inputs
set_output_delay -clock scan_clk -max 1000 [all_outputs]
set_output_delay -clock scan_clk -min 1000 [all_outputs]

# asynchronous resets
# the resets are held inactive through the capture cycle; each reset pin
# enters two-register synchronizers, bounded in length as in the other modes
set reset_pins [get_ports {rst_x_n rst_s_n rst_f_n}]
set_input_delay 0 -clock scan_clk $reset_pins
set_max_delay 1176 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
