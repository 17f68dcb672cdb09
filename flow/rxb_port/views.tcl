source flow/common/stage.tcl
set corner [setting CORNER]
read_libraries $corner
read_db $build_dir/9_finish.odb
source $rc_script

# one corner a session, so that no view takes another corner's delays, and
# constraints without the clock ports' driving cell, which would otherwise be
# counted into every arc
set ::clock_tree_built 1
read_constraints [setting VIEW_SDC]
set_propagated_clock [all_clocks]

read_extracted views_$corner
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib

# the mean latency of the partition's own trees at this corner, by which the
# top moves the budgets that it sets at the partition's clock pins
set channel [open $build_dir/${design}_latency_$corner.tcl w]
foreach clock {clk_x clk_s clk_f} {
    puts $channel [list set inner_latency($corner,$clock) [format %.1f [mean_clock_arrival $clock]]]
}
close $channel
