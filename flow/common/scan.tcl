# mux-scan insertion on the database: flops are swapped for their scan twins
# after the floorplan and stitched by place after a first global placement

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# removes a cell that only ties its net low, with nothing else on the net,
# and tells whether it did
proc remove_dead_tie {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return 0 }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne [lindex $::tie_low 0]} { return 0 }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    return 1
}

# the swap keeps the name, the pins and the place, and the scan enable goes
# to scan_en. The test enable of every clock gate that synthesis tied low goes
# to test_mode, so that shift reaches the flops behind it.
proc swap_scan_flops {} {
    global scan_twin clock_gate_cell tie_low
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [port_net scan_en]
    set test_enable [port_net test_mode]

    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![info exists scan_twin([$master getName])]} continue
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster $scan_twin([$master getName])] $name]
        foreach {pin net} $pins { [$twin findITerm $pin] connect $net }
        [$twin findITerm SE] connect $scan_enable
        if {$status ne "NONE"} {
            $twin setOrient $orient
            $twin setLocation {*}$location
            $twin setPlacementStatus $status
        }
        incr swapped
    }

    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
        set iterm [$inst findITerm SE]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $tie_low 0]} continue
            $iterm disconnect
            remove_dead_tie $net
        }
        $iterm connect $test_enable
        incr gates
    }
    global_connect
    puts "scan: $swapped flops swapped for their scan twins, $gates clock gates opened by test_mode"
}

# the clock port that reaches a pin through clock gates and buffers
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# a flop whose data comes from an asynchronous input through buffers or
# inverters at most: the first stage of a synchronizer
proc synchronizer_first_stage {inst async_ports} {
    set net [pin_net $inst D]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getName] in $async_ports} { return 1 }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} { return 0 }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# flops in a snake over horizontal bands from the south-west corner. The
# number of bands is even, so the chain ends on the west edge. A
# synchronizer's first stage never drives the chain's end.
proc snake_order {flops async_ports} {
    set die [[ord::get_db_block] getDieArea]
    set width [expr {[$die dx]}]
    set height [expr {[$die dy]}]
    set count [llength $flops]
    set bands [expr {max(2, 2 * round(sqrt($count * $height / (3.0 * $width)) / 2))}]
    set band_height [expr {$height / double($bands)}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {min($bands - 1, int(($y - [$die yMin]) / $band_height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

    set last [expr {$count - 1}]
    while {$last > 0 && [synchronizer_first_stage [lindex $order $last] $async_ports]} { incr last -1 }
    if {$last < $count - 1} {
        set moved [lindex $order $last]
        set order [lreplace $order $last $last]
        lappend order $moved
    }
    return $order
}

# threads the flops in order from a net and returns the net of the last
# flop's output
proc thread_chain {start order} {
    set block [ord::get_db_block]
    set previous $start
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [pin_net $inst QN]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    return $previous
}

# one chain per clock port, in the order of the ports given
proc stitch_scan_chains {clocks async_ports} {
    set block [ord::get_db_block]
    foreach clock $clocks { set members($clock) {} }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
        set clock [clock_root [$inst findITerm CLK]]
        if {![info exists members($clock)]} { error "scan flop [$inst getName] is clocked from '$clock'" }
        lappend members($clock) $inst
    }

    set chain 0
    foreach clock $clocks {
        set count [llength $members($clock)]
        if {!$count} { error "no scan flop on $clock" }
        set order [snake_order $members($clock) $async_ports]
        set previous [thread_chain [port_net scan_in\[$chain\]] $order]
        set output [$block findBTerm scan_out\[$chain\]]
        set old [$output getNet]
        $output disconnect
        if {$old ne "NULL" && ![remove_dead_tie $old] && ![llength [$old getITerms]]} { odb::dbNet_destroy $old }
        $output connect $previous
        puts "scan: chain $chain on $clock, $count flops"
        incr chain
    }
}

# every scan flop of the level goes into one chain that is put in front of
# a macro's scan input: the net that fed that input now feeds the first flop
proc stitch_chain_before {inst_name pin async_ports} {
    set block [ord::get_db_block]
    set target [[$block findInst $inst_name] findITerm $pin]
    if {$target eq "NULL"} { error "no pin $inst_name/$pin" }
    set start [$target getNet]
    if {$start eq "NULL"} { error "$inst_name/$pin is not connected" }
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} { lappend flops $inst }
    }
    if {![llength $flops]} { error "no scan flop to stitch" }
    set order [snake_order $flops $async_ports]
    $target disconnect
    set last [thread_chain $start $order]
    $target connect $last
    puts "scan: [llength $flops] flops stitched in front of $inst_name/$pin"
}

# every scan flop of the level goes into one chain that is put behind a
# macro's scan output: the flops take the macro's output, and what it fed
# now hangs on the last flop
proc stitch_chain_after {inst_name pin async_ports} {
    set block [ord::get_db_block]
    set source [[$block findInst $inst_name] findITerm $pin]
    if {$source eq "NULL"} { error "no pin $inst_name/$pin" }
    set old [$source getNet]
    if {$old eq "NULL"} { error "$inst_name/$pin is not connected" }
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} { lappend flops $inst }
    }
    if {![llength $flops]} { error "no scan flop to stitch" }
    set order [snake_order $flops $async_ports]

    set loads [lmap iterm [$old getITerms] { expr {$iterm eq $source ? [continue] : $iterm} }]
    set ports [$old getBTerms]
    $source disconnect
    set start [odb::dbNet_create $block "${inst_name}_scan_out"]
    $source connect $start
    set last [thread_chain $start $order]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $last
    }
    foreach port $ports {
        $port disconnect
        $port connect $last
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    puts "scan: [llength $flops] flops stitched behind $inst_name/$pin"
}

# the nets of the scan enable's buffer tree, from the port down
proc scan_enable_nets {} {
    set pending [list [port_net scan_en]]
    set nets {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $nets
}
