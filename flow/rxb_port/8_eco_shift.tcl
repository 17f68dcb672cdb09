source flow/common/stage.tcl
open_stage_corners 8_eco
set ::clock_tree_built 1
read_constraints $shift_sdc
read_constraints $shift_deselected_sdc
set_propagated_clock [all_clocks]

# hold of the shift paths, which the functional round does not see. In
# shift mode the scan inputs refer to the mean arrival of all three trees,
# so a chain's first flop on the later clk_f tree has less room than in
# functional mode.
read_extracted 8_eco_shift_before
report_stage_timing $build_dir/8_eco_shift_before.timing.rpt

global_route -start_incremental
repair_hold $hold_margin_routed
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc $build_dir/8_eco_shift.drc.rpt -verbose 1

read_extracted 8_eco_shift_after
report_stage_timing $build_dir/8_eco_shift.timing.rpt
save_stage 8_eco_shift
