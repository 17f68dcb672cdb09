source flow/common/stage.tcl
open_stage 9_hold
foreach file [top_macro_libs slow] { read_liberty $file }
set ::clock_tree_built 1
read_flow_constraints
bound_resets_at_partitions
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_iterations $route_iterations -congestion_report_file $build_dir/10_route.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $build_dir/10_groute.timing.rpt
save_stage 10_groute

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/10_route.drc.rpt -verbose 1
save_stage 10_route
