source flow/common/stage.tcl
open_stage 4_global_place
read_flow_constraints

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply_nets
check_flavours $slvt_limit

estimate_parasitics -placement
report_to $build_dir/5_detail_place.timing.rpt {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1
}

save_stage 5_detail_place
write_verilog $build_dir/5_detail_place.v
write_abstract $build_dir/$design.lef
