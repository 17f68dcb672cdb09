source flow/common/stage.tcl
open_stage 6_detail_place
foreach file [top_macro_libs slow] { read_liberty $file }
read_flow_constraints
bound_resets_at_partitions
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
# the platform prices clock wires at 51 ohm/um, some three times what the
# clock layers have, which would build and balance the leaves for wires
# slower than they route
set_wire_rc -clock -layer [lindex [split $clock_layers -] 0]

# trunk, taps and gate sets by hand, held from here on
source flow/rxb_top/clock_trunk.tcl
set copies [build_clock_trunk]
foreach net $trunk_nets { set_dont_touch [get_nets [$net getName]] }
foreach inst $trunk_cells { set_dont_touch [get_cells [$inst getName]] }
foreach gate [get_cells u_clkgen.gen_port*.u_gate_*.u_icg] {
    set_dont_touch $gate
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
}

# The tree builder builds the leaves under each copy of the top's gate with
# the copy's output as a clock of its own, so that it balances the branches
# behind the synthesis clock gates against the rest of that copy's tree.
set period [get_property [get_clocks clk_x] period]
delete_clock -all
set leaf 0
foreach net $copies {
    set driver [$net getFirstOutput]
    create_clock -name leaf$leaf -period $period [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    incr leaf
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -no_gate_clones

delete_clock -all
read_flow_constraints
bound_resets_at_partitions
set_propagated_clock [all_clocks]
balance_clock_branches 3
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $build_dir/7_cts.timing.rpt
save_stage 7_cts
