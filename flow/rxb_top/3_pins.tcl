source flow/common/stage.tcl
open_stage 2_macros
source flow/rxb_top/plan.tcl
source flow/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc nearest_track {layer_name x} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set best ""
    foreach track [$grid getGridX] {
        if {$best eq "" || abs($track - $x) < abs($best - $x)} { set best $track }
    }
    return $best
}

# the partition pin that a top port reaches without logic between them, as
# {x of its centre, port name}
proc partition_pin_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "rxb_port"} continue
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$inst getName]]
    }
    return ""
}

# south edge
# every hit and fill pin lies straight below the partition pin that it
# feeds, alternately on M5 and M7 so that both layers share the strip
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(hit|fill)_} $name]} continue
    set found [partition_pin_of $bterm]
    if {$found eq ""} { error "$name reaches no partition pin" }
    lappend south [list [lindex $found 0] $name]
}
set south [lsort -integer -index 0 $south]
set die_bottom [[$block getDieArea] yMin]
set count 0
foreach item $south {
    lassign $item x name
    set layer [lindex $south_layers [expr {$count % [llength $south_layers]}]]
    set x [nearest_track $layer $x]
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {$x / double($dbu)}] [expr {$die_bottom / double($dbu) + $pin_length / 2}]] \
        -pin_size [list [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}] $pin_length]
    incr count
}
puts "south: $count hit and fill pins under their partition pins"

# clock, reset and sync pins in the channel between ports 3 and 4, where the
# clock trunk starts
set gap_west [expr {[port_x 3] + $port_width + $macro_halo_x}]
set gap_east [expr {[port_x 4] - $macro_halo_x}]
place_edge south M5 $gap_west $gap_east $clock_pins

# north edge
# the cluster ports take the middle third in cluster order, each cluster's
# beat, sideband and credit pins together
set third [expr {$die_width / 3}]
set span [expr {$third / 8}]
set north {}
for {set cluster 0} {$cluster < 8} {incr cluster} {
    set names {}
    foreach {bus width} $north_groups {
        if {$width == 1} {
            lappend names "$bus\[$cluster\]"
            continue
        }
        for {set bit [expr {$width * $cluster}]} {$bit < $width * ($cluster + 1)} {incr bit} {
            lappend names "$bus\[$bit\]"
        }
    }
    lappend north {*}$names
    set from [expr {$third + $cluster * $span}]
    set layer_count [llength $north_layers]
    for {set i 0} {$i < $layer_count} {incr i} {
        set share {}
        for {set k $i} {$k < [llength $names]} {incr k $layer_count} { lappend share [lindex $names $k] }
        place_edge north [lindex $north_layers $i] $from [expr {$from + $span}] $share
    }
}

# test pins on the west edge, level with the partition row
set test {}
foreach name $test_pins {
    set ports [get_ports -quiet $name]
    if {![llength $ports]} { set ports [get_ports $name\[*\]] }
    lappend test {*}[lsort -dictionary [lmap port $ports { get_full_name $port }]]
}
place_edge west $west_layer $port_y $port_top $test

check_pin_plan [concat [lmap item $south { lindex $item 1 }] $clock_pins $north $test]

save_stage 3_pins
