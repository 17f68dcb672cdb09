# a repair round on the routed top with extracted wires, in one corner and
# one mode; only the nets that the repair touches are routed again
source flow/common/stage.tcl
set eco_hold_margin [set $eco_margin]
read_libraries $eco_corner
read_db $build_dir/$eco_from.odb
source $rc_script
foreach file [top_macro_libs $eco_corner] { read_liberty $file }
set ::clock_tree_built 1
read_constraints $eco_sdc
if {[info exists eco_extra_sdc]} { read_constraints $eco_extra_sdc }
if {$eco_sdc eq $func_sdc} { unset_case_analysis [get_ports $free_test_ports] }
if {$eco_sdc eq $func_sdc} { bound_resets_at_partitions }
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

read_extracted ${eco_to}_before
hold_outputs_at_partitions [expr {$eco_sdc eq $func_sdc ? "clk_x" : "scan_clk"}]
if {$eco_sdc eq $func_sdc} { hold_inputs_at_partitions }
report_stage_timing $build_dir/${eco_to}_before.timing.rpt
report_to $build_dir/${eco_to}_hold_misses.rpt {
    report_checks -path_delay min -slack_max $eco_hold_margin -group_path_count 100000 -endpoint_path_count 1 -format end
}

global_route -start_incremental
if {$eco_setup} { repair_timing -setup -setup_margin $setup_margin }
repair_hold $eco_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/$eco_to.drc.rpt -verbose 1
save_stage $eco_to

read_extracted ${eco_to}_after
report_stage_timing $build_dir/$eco_to.timing.rpt
