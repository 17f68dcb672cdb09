source flow/common/stage.tcl
read_libraries fast
read_db $build_dir/8_setup.odb
source $rc_script
foreach file [top_macro_libs fast] { read_liberty $file }
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# hold at the fast corner alone
estimate_parasitics -placement
hold_outputs_at_partitions clk_x
hold_inputs_at_partitions
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $build_dir/9_hold.timing.rpt
save_stage 9_hold
