source flow/common/stage.tcl
open_stage 6_detail_place
foreach file [top_macro_libs slow] { read_liberty $file }
read_flow_constraints
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# one tree from the clk_x pin through the clock mux: the gate sets at the
# partitions and the top's own gate are its sinks, balanced with the
# partitions' inner latency as their views give it
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $build_dir/7_cts.timing.rpt
save_stage 7_cts
