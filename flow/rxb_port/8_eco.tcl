source flow/common/stage.tcl
open_stage_corners 7_route
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# the misses left on extracted wires are repaired on the routed database,
# and only the nets that the repair touched are routed again
read_extracted 8_eco_before
report_stage_timing $build_dir/8_eco_before.timing.rpt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin_routed
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc $build_dir/8_eco.drc.rpt -verbose 1

read_extracted 8_eco_after
report_stage_timing $build_dir/8_eco.timing.rpt
save_stage 8_eco
