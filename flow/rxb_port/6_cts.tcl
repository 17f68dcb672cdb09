source flow/common/stage.tcl
open_stage_corners 5_detail_place
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# the three trees start at the clock pins in the middle of the north edge.
# Repair waits for the next stage, which reads the constraints afresh with
# the port budgets counted from the tree's mean arrival.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# delay at the shorter trees' roots
foreach {clock side cell} $clock_root_delay {
    set net [get_nets -of_objects [get_ports $clock]]
    if {$side eq "after"} {
        set root [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
        set net [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]
    }
    set_dont_touch [insert_buffer -buffer_cell $cell -net $net -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay]
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set ::clock_tree_built 1
foreach clock {clk_x clk_s clk_f} {
    puts [format "%s mean register arrival %.1f ps slow, %.1f ps fast" \
        $clock [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
report_stage_timing $build_dir/6_cts.timing.rpt
save_stage 6_cts
