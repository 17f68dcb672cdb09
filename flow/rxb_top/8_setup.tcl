source flow/common/stage.tcl
open_stage 7_cts
foreach file [top_macro_libs slow] { read_liberty $file }
set ::clock_tree_built 1
read_flow_constraints
bound_resets_at_partitions
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# setup at the slow corner alone: with both corners in one session the
# divided clocks would take the slow latency into the fast corner. Hold is
# repaired at FF first (9_hold), and at SS only on the routed top where it
# still fails there.
# the electrical repair takes the test pins' nets too, on the placement
# that the tree left
free_test_pins_for_repair
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $build_dir/8_setup.timing.rpt
save_stage 8_setup
