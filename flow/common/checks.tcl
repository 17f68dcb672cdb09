# checks that stop the flow

# every warning while the constraints are read is fatal, so that a name that
# matches nothing or a command that fails can't pass unseen
proc read_constraints {sdc} {
    with_output_to_variable text { read_sdc $sdc }
    puts -nonewline $text
    set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $text]
    # with both corners loaded, the fast libraries lack a few XOR and XNOR
    # arcs of the slow ones (STA-1122); that is a library note, not a fault
    # of the constraints
    set faults [lsearch -all -inline -not $faults {*STA-1122*}]
    # in shift mode scan_clk reaches all three clock pins of each partition,
    # whose view times them as three clocks (STA-3792); that is known, and
    # the partition's own shift mode is judged at its level
    set faults [lsearch -all -inline -not $faults {*STA-3792*}]
    if {[llength $faults]} {
        error "[llength $faults] faults while reading $sdc:\n[join $faults \n]"
    }
}

# no port without a delay, no register without a clock, no endpoint untimed,
# no loop and no generated clock without its master
proc check_constraints {} {
    with_output_to_variable text { check_setup -verbose }
    puts -nonewline $text
    if {[regexp -line {^Warning: .*$} $text line]} {
        error "constraints leave gaps: $line"
    }
}

# each macro is placed inside the core, on the placement grid and clear of
# the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} { error "macro $name is not placed" }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
        foreach {other other_box} $macros {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend macros $name $box
    }
    puts "macros: [expr {[llength $macros] / 2}] legal"
}

# every supply pin of every instance is on a supply net
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { error "$open supply pins are not connected" }
}

proc check_supply_nets {args} {
    foreach net {VDD VSS} { check_power_grid -net $net {*}$args }
    check_supply_pins
}

# share of instances in each threshold flavour, by the suffix of the cell
# name, which fails if SLVT passes its limit
proc check_flavours {slvt_limit} {
    set counts [dict create R 0 L 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} continue
        dict incr counts $flavour
        incr total
    }
    set shares [lmap {flavour count} $counts { format "%s %.1f%%" $flavour [expr {100.0 * $count / $total}] }]
    puts "flavours of $total instances: [join $shares {, }]"
    if {[dict get $counts SL] > $slvt_limit * $total} {
        error "SLVT holds more than [expr {100 * $slvt_limit}]% of the instances"
    }
}
