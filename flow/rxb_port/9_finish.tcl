source flow/common/stage.tcl
open_stage_corners 8_eco_shift
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_nets
check_flavours $slvt_limit

# saved ahead of extraction, which drops the router's patches
save_stage 9_finish
write_verilog $build_dir/9_finish.v
write_abstract $build_dir/$design.lef

read_extracted 9_finish
report_stage_timing $build_dir/9_finish.timing.rpt
