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
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $build_dir/6_cts.timing.rpt
save_stage 6_cts
