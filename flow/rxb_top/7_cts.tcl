source flow/common/stage.tcl
open_stage 6_detail_place
foreach file [top_macro_libs slow] { read_liberty $file }
read_flow_constraints
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# A trial, off unless TOP_GATE_COPIES=1: the top's own gate copied out to
# the regions of its loads (runs/top-clock-tree.rst). The mux is then not
# copied either: a copy splits scan_clk ahead of the tree, and in the trial
# the two ways to one partition's clk_x and clk_f pins differed by some
# 200 ps in shift mode.
set cts_extra {}
if {$top_gate_copies} {
    source flow/rxb_top/clock_setup.tcl
    set gate_split_columns [gate_split_columns_from $partition_pattern]
    split_clock_gate $top_clock_gate $tie_high_cell
    lappend cts_extra -no_gate_clones
}

# one tree from the clk_x pin through the clock mux: the gate sets at the
# partitions and the top's own gate are its sinks, balanced with the
# partitions' inner latency as their views give it
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$cts_extra
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $build_dir/7_cts.timing.rpt
save_stage 7_cts
