# rxb_top, functional mode (ps, fF)

# clocks
create_clock -name clk_x -period 1176 -waveform {0 588} [get_ports clk_x]

# clk_s and clk_f leave the matched gates of each partition's set, which pass
# every second and every fourth clk_x pulse; their enables come from
# registers, so the only arc to the gate output is from its clock pin
create_generated_clock -name clk_s -source [get_ports clk_x] -master_clock clk_x -edges {1 2 5} \
    [get_pins u_clkgen.gen_port*.u_gate_s.u_icg/GCLK]
create_generated_clock -name clk_f -source [get_ports clk_x] -master_clock clk_x -edges {1 2 9} \
    [get_pins u_clkgen.gen_port*.u_gate_f.u_icg/GCLK]

set_clock_uncertainty -setup 35.3 [get_clocks clk_x]
set_clock_uncertainty -setup 70.6 [get_clocks clk_s]
set_clock_uncertainty -setup 141.2 [get_clocks clk_f]
set_clock_uncertainty -hold 8 [get_clocks {clk_x clk_s clk_f}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# mode
# test_mode selects clk_x at the clock mux and closes the gates' test
# enables, and scan_en deselects the chains; both are low in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk idles low while clk_x runs, since the mux never passes it then
set_case_analysis 0 [get_ports scan_clk]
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
source /opt/signoff/sdc.tcl

proc slice_bits {bus width slice} {
    set names {}
    for {set bit [expr {$width * $slice}]} {$bit < $width * ($slice + 1)} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# The top has no clk_s or clk_f register of its own. A slice's budgets count
# from its partition's registers, which lie behind the partition's own clock
# tree, and the partition's views count that tree into every arc. The
# budgets are therefore set at the partition's clock pin and moved by the
# tree's mean latency at the corner in hand, which the partition writes
# beside its views. Synthesis sees the partitions as black boxes and reads
# no views, so there the move is nil.
set inner_corner ""
if {[info exists ::timing_corner]} {
    set inner_corner $::timing_corner
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set inner_corner $::env(SIGNOFF_ROLE)
}
if {[info exists ::env(PORT_VIEWS)]} {
    source [file join $::env(PORT_VIEWS) rxb_port_latency_$inner_corner.tcl]
}

proc inner_latency {clock} {
    global inner_latency inner_corner
    if {![info exists ::env(PORT_VIEWS)]} { return 0 }
    return $inner_latency($inner_corner,$clock)
}

proc slice_clock {clock slice} {
    list -clock $clock -reference_pin [get_pins u_port$slice/$clock]
}

# input budgets move later by the latency, output budgets earlier
proc slice_input {clock slice budget ports} {
    set latency [inner_latency $clock]
    set_input_delay {*}[slice_clock $clock $slice] -max [expr {$budget + $latency}] $ports
    set_input_delay {*}[slice_clock $clock $slice] -min $latency $ports
}

proc slice_output {clock slice budget ports} {
    set latency [inner_latency $clock]
    set_output_delay {*}[slice_clock $clock $slice] -max [expr {$budget - $latency}] $ports
    set_output_delay {*}[slice_clock $clock $slice] -min [expr {-$latency}] $ports
}

# hit and fill ingress, one partition per slice
for {set slice 0} {$slice < 8} {incr slice} {
    set hit_inputs [get_ports [concat hit_valid\[$slice\] [slice_bits hit_data 256 $slice] \
        [slice_bits hit_mask 32 $slice] [slice_bits hit_header 16 $slice]]]
    slice_input clk_s $slice 850 $hit_inputs
    slice_output clk_s $slice 850 [get_ports hit_ready\[$slice\]]

    # fill_credit goes back to the memory controller's 1:4 data path, so it
    # takes the fill channel's 1,900 ps
    set fill_inputs [get_ports [concat fill_valid\[$slice\] [slice_bits fill_header 16 $slice] \
        [slice_bits fill_data 512 $slice]]]
    slice_input clk_f $slice 1900 $fill_inputs
    slice_output clk_f $slice 1900 [get_ports fill_credit\[$slice\]]
}

# cluster egress and credit return
set_output_delay {*}[at_mean_arrival clk_x] -max 520 [get_ports {cl_data[*] cl_side[*]}]
set_output_delay {*}[at_mean_arrival clk_x] -min 0 [get_ports {cl_data[*] cl_side[*]}]
set_input_delay {*}[at_mean_arrival clk_x] -max 470 [get_ports {crd_valid[*] crd_port[*]}]
set_input_delay {*}[at_mean_arrival clk_x] -min 0 [get_ports {crd_valid[*] crd_port[*]}]

# div_sync leaves a clk_x register of the neighbours, as a credit does
set_input_delay {*}[at_mean_arrival clk_x] -max 470 [get_ports div_sync]
set_input_delay {*}[at_mean_arrival clk_x] -min 0 [get_ports div_sync]

# scan ports, held to their chain's clock as the partitions hold theirs:
# chain 0 is clk_x and ends in the top's own registers, chain 1 clk_s and
# chain 2 clk_f
slice_input clk_x 0 350 [get_ports {scan_in[0]}]
slice_input clk_s 0 350 [get_ports {scan_in[1]}]
slice_input clk_f 0 350 [get_ports {scan_in[2]}]
set_output_delay {*}[at_mean_arrival clk_x] -max 350 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival clk_x] -min 0 [get_ports {scan_out[0]}]
slice_output clk_s 7 350 [get_ports {scan_out[1]}]
slice_output clk_f 7 350 [get_ports {scan_out[2]}]
# The chains end in port 7 at the east end and scan_out leaves at the west
# edge, some 1,100 um away, which no clk_x cycle covers. Only the tester
# reads scan_out, and only while the chains shift, so functional mode cuts it.
set_false_path -to [get_ports {scan_out[*]}]

# asynchronous resets
# each reset pin enters two-register synchronizers of its own domain, in the
# top and in every partition; the first stage may go metastable by design,
# so the path is bounded in length only, to one clk_x cycle, and has no
# hold check
set reset_pins [get_ports {rst_x_n rst_s_n rst_f_n}]
set_input_delay 0 -clock clk_x $reset_pins
set_max_delay 1176 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
