source flow/common/stage.tcl
open_stage 5_global_place
foreach file $macro_libs { read_liberty $file }
read_constraints $func_sdc
bound_resets_at_partitions
set_dont_use $dont_use

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply_nets

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_to $reports/6_detail_place_timing.txt {
    report_design_area
    report_wns
    report_tns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
}

save_stage 6_detail_place
write_def $build_dir/rxb_top_placed.def
