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

# A slice's ports and the scan ports that enter or leave a partition count
# from that partition's registers, as in functional mode: they are set at the
# partition's clock pin that scan_clk reaches them through, and moved by the
# mean latency of the partition's tree behind that pin, which the partition
# writes beside its views. Synthesis reads no views, so there the move is nil.
set inner_corner ""
if {[info exists ::timing_corner]} {
    set inner_corner $::timing_corner
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set inner_corner $::env(SIGNOFF_ROLE)
}
if {[info exists ::env(PORT_VIEWS)]} {
    source [file join $::env(PORT_VIEWS) rxb_port_latency_$inner_corner.tcl]
}

proc inner_latency {pin} {
    global inner_latency inner_corner
    if {![info exists ::env(PORT_VIEWS)]} { return 0 }
    return $inner_latency($inner_corner,$pin)
}

proc slice_input {pin slice budget ports} {
    set latency [inner_latency $pin]
    set reference [list -clock scan_clk -reference_pin [get_pins u_port$slice/$pin]]
    set_input_delay {*}$reference -max [expr {$budget + $latency}] $ports
    set_input_delay {*}$reference -min $latency $ports
}

proc slice_output {pin slice budget ports} {
    set latency [inner_latency $pin]
    set reference [list -clock scan_clk -reference_pin [get_pins u_port$slice/$pin]]
    set_output_delay {*}$reference -max [expr {$budget - $latency}] $ports
    set_output_delay {*}$reference -min [expr {-$latency}] $ports
}

proc slice_bits {bus width slice} {
    set names {}
    for {set bit [expr {$width * $slice}]} {$bit < $width * ($slice + 1)} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

for {set slice 0} {$slice < 8} {incr slice} {
    slice_input clk_s $slice 3900 [get_ports [concat hit_valid\[$slice\] [slice_bits hit_data 256 $slice] \
        [slice_bits hit_mask 32 $slice] [slice_bits hit_header 16 $slice]]]
    slice_output clk_s $slice 3900 [get_ports hit_ready\[$slice\]]
    slice_input clk_f $slice 3900 [get_ports [concat fill_valid\[$slice\] [slice_bits fill_header 16 $slice] \
        [slice_bits fill_data 512 $slice]]]
    slice_output clk_f $slice 3900 [get_ports fill_credit\[$slice\]]
}
slice_input clk_x 0 3900 [get_ports {scan_in[0]}]
slice_input clk_s 0 3900 [get_ports {scan_in[1]}]
slice_input clk_f 0 3900 [get_ports {scan_in[2]}]
slice_output clk_s 7 3900 [get_ports {scan_out[1]}]
slice_output clk_f 7 3900 [get_ports {scan_out[2]}]

# the rest meet the top's own registers
set top_inputs [get_ports {crd_valid[*] crd_port[*] div_sync}]
set top_outputs [get_ports {cl_data[*] cl_side[*] scan_out[0]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3900 $top_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $top_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 3900 $top_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $top_outputs

# asynchronous resets
# each reset pin enters two-register synchronizers of its own domain, in the
# top and in every partition; the first stage may go metastable by design,
# so the path is bounded in length only, to one clk_x cycle as in
# functional mode, and has no hold check
set reset_pins [get_ports {rst_x_n rst_s_n rst_f_n}]
set_input_delay 0 -clock scan_clk $reset_pins
set_max_delay 1176 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
