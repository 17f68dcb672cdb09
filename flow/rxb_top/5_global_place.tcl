source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage 4_power
foreach file $macro_libs { read_liberty $file }
read_constraints $func_sdc
bound_resets_at_partitions
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The grid leaves its straps out of the north pins' span, so the rails of
# the top rows have no via to them there for some 40 um at a time, and the
# cells that land there (the cluster outputs' buffers) drop 55 mV. Those rows
# are taken out, with their taps and end cells.
set block [ord::get_db_block]
set cut [expr {[[$block getCoreArea] yMax] - round($north_blocked_rows * $row_height * [$block getDbUnitsPerMicron])}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $cut} { odb::dbRow_destroy $row }
}
foreach inst [$block getInsts] {
    if {[[$inst getBBox] yMin] >= $cut} { odb::dbInst_destroy $inst }
}

# scan twins for the top's own flops, whose chain is stitched by place once
# they have one
swap_scan_flops

# port buffers
# the south ports' buffers land in the strip between the die edge and the
# partitions, the north ports' in the logic strip under the pins
buffer_ports -buffer_cell $port_buffer

# buffer_ports passes over inputs whose only loads are pins without a timing
# view, as the partitions' are until they write theirs; each of those gets
# its buffer in the strip, straight under its pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_y [expr {$south_strip / 2}]
set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set bare 1
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] getName] ne "rxb_port"} { set bare 0 }
    }
    if {!$bare} continue
    set x [expr {[lindex [$bterm getFirstPinLocation] 1] / double($dbu)}]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $strip_y] \
        -buffer_name port_buffer -net_name port_net
    incr added
}
puts "port buffers added under $added inputs"

global_placement -timing_driven -density $place_density -random_seed $place_seed
stitch_chain_after $scan_chain_source $scan_chain_source_pin $raw_reset_ports
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# slew and load first, then setup against ideal clocks; hold waits for the
# clock tree
estimate_parasitics -placement
free_test_pins_for_repair
repair_timing -setup

save_stage 5_global_place
