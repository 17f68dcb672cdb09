source flow/common/stage.tcl
open_stage 10_eco_shift
foreach file [top_macro_libs slow] { read_liberty $file }
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supply_nets
check_flavours $slvt_limit

# saved ahead of extraction, which drops the router's patches
save_stage 11_finish
write_verilog $build_dir/11_finish.v

read_extracted 11_finish
report_stage_timing $build_dir/11_finish.timing.rpt
