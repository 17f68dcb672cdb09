# The top's own registers sit behind one always-enabled clock gate, which
# matches the cell delay of the partitions' gate sets. As one gate in the
# middle of the clock channel it drives some 880 synthesis clock gates and
# 300 registers spread over the whole die, and the tree builder hangs a tree
# of ten levels under it, which set the clk_x insertion delay of every
# register (the partitions are balanced to it). Here the gate is copied once
# for each region of its loads before the tree is built, so that each copy
# becomes a sink of the same tree as the partitions' gate sets, next to the
# loads it drives. Each copy has the gate's clock and test enable, and an
# enable tied high by a cell of its own, as the gate has: the copies are the
# same function of the same inputs.

# the region of a load: the partition column that it stands over, below the
# top logic strip, and the west or east half of the strip itself
proc gate_split_region {x y} {
    global gate_split_columns gate_split_strip_y
    if {$y >= $gate_split_strip_y} {
        set middle [expr {([lindex $gate_split_columns 0] + [lindex $gate_split_columns end]) / 2.0}]
        return [expr {$x < $middle ? "strip_w" : "strip_e"}]
    }
    set best 0
    set index 0
    foreach center $gate_split_columns {
        if {abs($x - $center) < abs($x - [lindex $gate_split_columns $best])} { set best $index }
        incr index
    }
    return "column$best"
}

# the middles of the partitions, west to east, in microns
proc gate_split_columns_from {pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set centers {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    lsort -real $centers
}

proc split_clock_gate {name tie_master} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gate [$block findInst $name]
    if {$gate eq "NULL"} { error "split_clock_gate: no instance $name" }
    set master [$gate getMaster]
    set tie [$db findMaster $tie_master]
    if {$tie eq "NULL"} { error "split_clock_gate: no cell $tie_master" }
    set clock_in [[$gate findITerm CLK] getNet]
    set test_in [[$gate findITerm SE] getNet]
    set gated [[$gate findITerm GCLK] getNet]

    # the loads by region, with the sums of their places
    set groups {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set region [gate_split_region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        dict lappend groups $region [list $iterm $x $y]
    }

    # the gate keeps the region that it stands in; every other gets a copy
    lassign [$gate getLocation] gx gy
    set home [gate_split_region [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]
    set made 0
    dict for {region loads} $groups {
        if {$region eq $home} continue
        set sx 0; set sy 0
        foreach load $loads { lassign $load iterm x y; incr sx $x; incr sy $y }
        set cx [expr {$sx / [llength $loads]}]
        set cy [expr {$sy / [llength $loads]}]

        set copy [odb::dbInst_create $block $master ${name}_$region]
        set net [odb::dbNet_create $block [$gated getName]_$region]
        set tie_cell [odb::dbInst_create $block $tie ${name}_${region}_tie]
        set tie_net [odb::dbNet_create $block [$gated getName]_${region}_enable]
        [$copy findITerm CLK] connect $clock_in
        [$copy findITerm SE] connect $test_in
        [$copy findITerm ENA] connect $tie_net
        [$tie_cell findITerm H] connect $tie_net
        [$copy findITerm GCLK] connect $net
        foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        $tie_cell setLocation $cx $cy
        $tie_cell setPlacementStatus PLACED
        puts "clock gate copy ${name}_$region: [llength $loads] loads about ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}]) um"
        incr made
    }
    global_connect
    puts "clock gate $name: $made copies, [llength [dict get $groups $home]] loads stay"
}
