source flow/common/stage.tcl
set corner [setting CORNER]
read_libraries $corner
read_db $build_dir/5_detail_place.odb
source $rc_script
read_constraints $func_sdc

# a driving cell on a clock port would be counted into every arc of the view
set_drive 0 [get_ports {clk_x clk_s clk_f}]

# until the tree is built, the views carry the 200 ps of insertion delay
# that the plan budgets inside the partition
set_clock_latency $view_clock_latency [get_clocks {clk_x clk_s clk_f}]

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
