source flow/common/stage.tcl
open_stage_corners 6_cts
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# setup and hold against the built tree
# Hold is repaired at both corners in one session. At SS the input ports'
# ends need more delay than at FF (fill_data -45.1 against -31.5 ps after
# the tree), so a repair at FF alone would leave them all to an SS round.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# global route, judged by its overflow before any detailed routing
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_iterations $route_iterations -congestion_report_file $build_dir/7_route.congestion.rpt

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/7_route.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $build_dir/7_groute.timing.rpt
save_stage 7_groute

detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc $build_dir/7_route.drc.rpt -verbose 1
save_stage 7_route
