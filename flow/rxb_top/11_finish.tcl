source flow/common/stage.tcl
open_stage 10_eco_shift
foreach file [top_macro_libs slow] { read_liberty $file }
set ::clock_tree_built 1
read_flow_constraints
bound_resets_at_partitions
set_propagated_clock [all_clocks]

# SLVT back to RVT where no path needs it
# The flavours share every shape but the implant, so no wire moves, and the
# fill placed next takes the new flavours. The buffers behind scan_clk are
# left alone, since functional mode holds that clock and times nothing
# through them. A swap stands only if the cell's own paths and those of the
# cells that drive it keep the margin at SS.
read_extracted 11_finish_flavours
proc worst_setup {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

set scan_clock_cells {}
set nets [list [[[ord::get_db_block] findBTerm scan_clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        if {[dict exists $scan_clock_cells [$inst getName]]} continue
        dict set scan_clock_cells [$inst getName] 1
        lappend nets [[$inst findITerm Y] getNet]
    }
}

set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} continue
    if {[$inst isDoNotTouch] || [dict exists $scan_clock_cells [$inst getName]]} continue
    set cell [get_cells [$inst getName]]
    set clocked 0
    foreach pin [get_pins -of_objects $cell] {
        if {[llength [get_property $pin clocks]]} { set clocked 1 }
    }
    if {$clocked} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $inputs] -filter "direction == output"]
    lappend candidates [list [$inst getName] $base [worst_setup $outputs] $outputs $drivers]
}

set returned 0
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    lassign $candidate name base slack outputs drivers
    if {$slack < $slvt_return_margin} continue
    set before [worst_setup $drivers]
    replace_cell $name [get_lib_cells */${base}_ASAP7_75t_R]
    set after [worst_setup $drivers]
    if {[worst_setup $outputs] < $slvt_return_margin || ($after < $slvt_return_margin && $after < $before)} {
        replace_cell $name [get_lib_cells */${base}_ASAP7_75t_SL]
    } else {
        incr returned
    }
}
puts "SLVT cells returned to RVT: $returned of [llength $candidates]"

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
