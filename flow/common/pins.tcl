# pin plans by edge and track

proc bit_index {name} {
    if {![regexp {\[(\d+)\]$} $name -> index]} { error "$name is not a bus bit" }
    return $index
}

# the bits of a bus, lowest first
proc bits {bus} {
    set names [lmap port [get_ports $bus\[*\]] { get_full_name $port }]
    if {![llength $names]} { error "no port $bus\[*\]" }
    lsort -command {apply {{a b} { expr {[bit_index $a] - [bit_index $b]} }}} $names
}

# the bits of byte lane n, bit by bit across the buses given, where name@k
# starts the lane k bits higher
proc lane_bits {lane buses} {
    set names {}
    for {set bit 0} {$bit < 8} {incr bit} {
        foreach bus $buses {
            lassign [split $bus @] name offset
            if {$offset eq ""} { set offset 0 }
            lappend names "$name\[[expr {$offset + 8 * $lane + $bit}]\]"
        }
    }
    return $names
}

# each port of the design exactly once
proc check_pin_plan {names} {
    set seen {}
    foreach name $names {
        if {[dict exists $seen $name]} { error "$name is planned twice" }
        if {![llength [get_ports -quiet $name]]} { error "$name is planned but is no port" }
        dict set seen $name 1
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {![dict exists $seen $name]} { error "port $name has no place in the pin plan" }
    }
}

# spreads the ports evenly over the tracks of the layer between two points of
# one edge, in the order given, from west to east or from south to north
proc place_edge {edge layer_name from to names} {
    global pin_length
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set die [$block getDieArea]
    if {$edge in {north south}} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set low [expr {round($from * $dbu)}]
    set high [expr {round($to * $dbu)}]
    set free [lsort -integer [lmap track $tracks { expr {$track >= $low && $track <= $high ? $track : [continue]} }]]
    set count [llength $names]
    if {$count > [llength $free]} {
        error "$count pins need more than the [llength $free] $layer_name tracks of the $edge edge from $from to $to um"
    }

    set width [expr {[$layer getWidth] / double($dbu)}]
    set step [expr {[llength $free] / double($count)}]
    set last -1
    for {set i 0} {$i < $count} {incr i} {
        set at [expr {max($last + 1, int(($i + 0.5) * $step))}]
        set last $at
        set place [expr {[lindex $free $at] / double($dbu)}]
        switch $edge {
            south { set location [list $place [expr {[$die yMin] / double($dbu) + $pin_length / 2}]] }
            north { set location [list $place [expr {[$die yMax] / double($dbu) - $pin_length / 2}]] }
            west  { set location [list [expr {[$die xMin] / double($dbu) + $pin_length / 2}] $place] }
            east  { set location [list [expr {[$die xMax] / double($dbu) - $pin_length / 2}] $place] }
        }
        if {$edge in {north south}} {
            set size [list $width $pin_length]
        } else {
            set size [list $pin_length $width]
        }
        place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location \
            -pin_size $size -force_to_die_boundary
    }
}
