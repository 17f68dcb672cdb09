# The top's clock structure, built before the tree builder runs.
#
# clk_x enters on the south edge between partitions 3 and 4, takes a buffer
# at the pin and runs up the channel to the clock mux at its junction with
# the clock channel. From there a binary trunk of planned buffers runs along
# the clock channel to one tap per partition, every way through the same
# number of cells and the same length of wire. Each tap drives the
# partition's gate set, whose three gates share that one net so that the
# partition's three clock pins leave together, and the column's own copy of
# the top's always-enabled gate, under which the tree builder then hangs the
# top's registers and SRAMs over that column.

proc trunk_dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc trunk_microns {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc trunk_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "clock trunk: no instance $name" }
    return $inst
}

# a gate set in the order of the partition's clock pins, west to east
proc trunk_gate_order {a b} {
    set rank {x 0 s 1 f 2}
    regexp {u_gate_([xsf])} [$a getName] -> first
    regexp {u_gate_([xsf])} [$b getName] -> second
    expr {[dict get $rank $first] - [dict get $rank $second]}
}

# where a load of the top's gate stands, in x; a synthesis clock gate counts
# at the middle of its own loads, to which the tree builder moves it
proc trunk_load_x {iterm} { lindex [trunk_load_place $iterm] 0 }

# the registers that a load of the top's gate stands for
proc trunk_load_weight {iterm} {
    set output [[$iterm getInst] findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 1 }
    expr {max(1, [llength [[$output getNet] getITerms]] - 1)}
}

proc trunk_load_place {iterm} {
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    set xs {}
    set ys {}
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
            if {[$load getInst] eq $inst} continue
            lassign [[$load getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { lassign [$inst getLocation] xs ys }
    list [trunk_microns [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]] \
        [trunk_microns [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

# copies of a clock gate for the columns of its registers, when they spread
# wider than span; the gate keeps the largest group
proc trunk_split_gate {gate partitions span} {
    set block [ord::get_db_block]
    set gclk [[$gate findITerm GCLK] getNet]
    set groups {}
    set xs {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm getInst] eq $gate} continue
        set x [trunk_microns [lindex [[$iterm getInst] getLocation] 0]]
        lappend xs $x
        dict lappend groups [trunk_nearest $x $partitions] [list $iterm $x]
    }
    if {![llength $xs] || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $span} { return 0 }
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
        [concat {*}[dict map {column loads} $groups { llength $loads }]]] 0]
    set made 0
    dict for {column loads} $groups {
        if {$column == $largest} continue
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_column$column]
        set net [odb::dbNet_create $block [$gclk getName]_column$column]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        [$copy findITerm GCLK] connect $net
        set sum 0
        foreach load $loads {
            lassign $load iterm x
            $iterm disconnect
            $iterm connect $net
            set sum [expr {$sum + $x}]
        }
        lassign [$gate getLocation] gate_x gate_y
        trunk_place $copy [expr {$sum / [llength $loads]}] [trunk_microns $gate_y]
        incr made
    }
    return $made
}

# the partition whose clock pins are nearest in x
proc trunk_nearest {x partitions} {
    global partition_clock_x
    set best [lindex $partitions 0]
    foreach index $partitions {
        if {abs($x - [dict get $partition_clock_x $index]) < abs($x - [dict get $partition_clock_x $best])} { set best $index }
    }
    return $best
}

proc trunk_place {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation [trunk_dbu $x] [trunk_dbu $y]
    $inst setOrient R0
}

# a new cell with its input on one net and its output on a new one
proc trunk_cell {master name input x y} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "clock trunk: no cell $master" }
    set inst [odb::dbInst_create $block $cell $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    trunk_place $inst $x $y
    lappend ::trunk_cells $inst
    lappend ::trunk_nets $output
    return $output
}

# a wire from x0 to x1 along the channel, with repeaters no further apart
# than the longest span; returns the net that reaches x1
proc trunk_run {name net x0 x1 y} {
    global trunk_buffer trunk_span
    set steps [expr {int(ceil(abs($x1 - $x0) / $trunk_span))}]
    for {set step 1} {$step < $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set net [trunk_cell $trunk_buffer ${name}_repeater$step $net $x $y]
    }
    return $net
}

# one node of the binary trunk: a buffer at x over the middle of its
# partitions, and a run to each half's node; the run that reaches a single
# partition is its tap
proc trunk_node {name net x partitions} {
    global trunk_buffer trunk_y trunk_taps partition_clock_x
    if {[llength $partitions] == 1} {
        dict set trunk_taps [lindex $partitions 0] $net
        return
    }
    set out [trunk_cell $trunk_buffer $name $net $x $trunk_y]
    set half [expr {[llength $partitions] / 2}]
    set index 0
    foreach part [list [lrange $partitions 0 $half-1] [lrange $partitions $half end]] {
        set centers [lmap p $part { dict get $partition_clock_x $p }]
        set child [expr {[tcl::mathop::+ {*}$centers] / double([llength $centers])}]
        set run [trunk_run ${name}_$index $out $x $child $trunk_y]
        trunk_node ${name}_$index $run $child $part
        incr index
    }
}

proc build_clock_trunk {} {
    global trunk_cells trunk_nets trunk_taps partition_clock_x trunk_y
    global trunk_buffer trunk_pin_buffer partition_pattern top_clock_gate tie_high_cell copy_cells
    set block [ord::get_db_block]
    set trunk_cells {}
    set trunk_nets {}
    set trunk_taps {}

    # partitions and their clock pins
    set partition_clock_x {}
    set partition_top 0
    foreach inst [$block getInsts] {
        if {![regexp $partition_pattern [$inst getName]]} continue
        regexp {(\d+)$} [$inst getName] -> index
        lassign [[$inst findITerm clk_x] getAvgXY] found x y
        dict set partition_clock_x $index [trunk_microns $x]
        set partition_top [trunk_microns [[$inst getBBox] yMax]]
    }
    set partitions [lsort -integer [dict keys $partition_clock_x]]

    # the mux and the gates, found by their function on the clock net
    set mux [trunk_instance u_clkgen.u_mux.u_mux]
    set root_net [[$mux findITerm Y] getNet]
    set port_net [[$mux findITerm A1] getNet]
    set gate_sets {}
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $mux} continue
        if {[regexp {gen_port\\?\[(\d+)\\?\]\.u_gate_[xsf]} [$inst getName] -> index]} {
            dict lappend gate_sets $index $inst
        } elseif {[$inst getName] ne $top_clock_gate} {
            error "clock trunk: unexpected load [$inst getName] on the mux output"
        }
    }
    set top_gate [trunk_instance $top_clock_gate]

    # the channel's middle, where the trunk runs
    set sram_bottom 1e9
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [regexp $partition_pattern [$inst getName]]} continue
        set sram_bottom [expr {min($sram_bottom, [trunk_microns [[$inst getBBox] yMin]])}]
    }
    set trunk_y [expr {($partition_top + $sram_bottom) / 2}]

    # pin buffer and mux
    set bterm [$block findBTerm clk_x]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [trunk_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    [$mux findITerm A1] disconnect
    set pin_out [trunk_cell $trunk_pin_buffer clock_trunk_pin $port_net $pin_x 2.0]
    lappend trunk_nets $port_net
    [$mux findITerm A1] connect $pin_out
    trunk_place $mux $pin_x $trunk_y
    lappend trunk_cells $mux

    # every load leaves the mux output for the trunk's root
    foreach iterm [$root_net getITerms] {
        if {[$iterm getInst] ne $mux} { $iterm disconnect }
    }
    trunk_node clock_trunk $root_net [expr {$pin_x + 1.0}] $partitions

    # at each tap, the gate set and the column's copy of the top's gate
    set tie [[ord::get_db] findMaster $tie_high_cell]
    set gate_net [[$top_gate findITerm GCLK] getNet]
    set test_net [[$top_gate findITerm SE] getNet]
    set gate_master [$top_gate getMaster]
    # the gate itself serves the column nearest to it
    lassign [$top_gate getLocation] gate_x gate_y
    set home [trunk_nearest [trunk_microns $gate_x] $partitions]
    set copies {}
    set copy_cells {}
    foreach index $partitions {
        set tap [dict get $trunk_taps $index]
        foreach gate [dict get $gate_sets $index] { [$gate findITerm CLK] connect $tap }
        set x [dict get $partition_clock_x $index]
        if {$index == $home} {
            set copy $top_gate
            set copy_net $gate_net
        } else {
            set copy [odb::dbInst_create $block $gate_master ${top_clock_gate}_column$index]
            set copy_net [odb::dbNet_create $block clock_column$index]
            set tie_cell [odb::dbInst_create $block $tie ${top_clock_gate}_column${index}_tie]
            set tie_net [odb::dbNet_create $block clock_column${index}_enable]
            [$copy findITerm SE] connect $test_net
            [$copy findITerm ENA] connect $tie_net
            [$tie_cell findITerm H] connect $tie_net
            [$copy findITerm GCLK] connect $copy_net
            trunk_place $tie_cell [expr {$x + 5.0}] [expr {$trunk_y - 2.0}]
        }
        [$copy findITerm CLK] connect $tap
        trunk_place $copy [expr {$x + 3.0}] [expr {$trunk_y - 2.0}]
        lappend trunk_cells $copy
        dict set copies $index $copy_net
        dict set copy_cells $index $copy
    }

    # gate sets side by side over the partition's clock pins; the SRAM
    # clocks leave each clk_x gate through the smallest buffer, right at the
    # gate, so that the gate carries about the load of its neighbours, and
    # the header bank's clock pins take some 25 fF each, so its two gates
    # take the trunk's size
    global trunk_gate trunk_sram_buffer trunk_delay_buffer trunk_pin_driver row_height sram_nets sram_gate_nets
    set sram_nets {}
    set sram_gate_nets {}
    set gate_cell [[ord::get_db] findMaster $trunk_gate]
    set gate_width [trunk_microns [$gate_cell getWidth]]
    foreach index $partitions {
        set x [dict get $partition_clock_x $index]
        foreach gate [lsort -command trunk_gate_order [dict get $gate_sets $index]] offset {-1.5 -0.5 0.5} {
            $gate swapMaster $gate_cell
            set y [trunk_microns [lindex [$gate getLocation] 1]]
            trunk_place $gate [expr {$x + $offset * $gate_width}] [expr {$y + 2 * $row_height}]

            # the partition's three clock pins take 6, 11 and 2 fF, so each
            # gate reaches its pin through an equal strong driver
            set gclk [[$gate findITerm GCLK] getNet]
            regexp {u_gate_([xsf])} [$gate getName] -> clock
            foreach iterm [$gclk getITerms] {
                if {[regexp $partition_pattern [[$iterm getInst] getName]]} { set pin $iterm }
            }
            $pin disconnect
            set driven [trunk_cell $trunk_pin_driver clock_pin${index}_$clock $gclk [expr {$x + $offset * $gate_width}] $y]
            $pin connect $driven
            if {$clock ne "x"} continue
            set loads {}
            foreach iterm [$gclk getITerms] {
                set inst [$iterm getInst]
                if {$inst ne $gate && [$inst getName] ne "clock_pin${index}_x"} { lappend loads $iterm }
            }
            lassign [$gate getLocation] gate_x gate_y
            set sram_tap [trunk_cell $trunk_delay_buffer clock_sram${index}_tap $gclk [trunk_microns $gate_x] [trunk_microns $gate_y]]
            set sram_net [trunk_cell $trunk_sram_buffer clock_sram$index $sram_tap [expr {$x - 3.0}] [expr {$trunk_y + 2.0}]]
            set trunk_nets [lrange $trunk_nets 0 end-1]
            foreach iterm $loads { $iterm disconnect; $iterm connect $sram_net }
            lappend sram_nets $sram_net
            foreach iterm $loads {
                set output [[$iterm getInst] findITerm GCLK]
                if {$output eq "NULL"} continue
                [$iterm getInst] swapMaster $gate_cell
                lappend sram_gate_nets [$output getNet]
            }
        }
    }
    foreach copy [dict values $copy_cells] { $copy swapMaster [[ord::get_db] findMaster $trunk_gate] }

    # a synthesis clock gate whose registers stand over several columns gets
    # a copy in each, so that no column's tree reaches across the die
    global trunk_gate_span
    set split 0
    foreach iterm [$gate_net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $top_gate || [$inst findITerm GCLK] eq "NULL"} continue
        incr split [trunk_split_gate $inst $partitions $trunk_gate_span]
    }
    puts "clock trunk: $split copies of synthesis clock gates that spread over several columns"

    # the top's loads go to the copy of the column over which they stand
    foreach iterm [$gate_net getITerms] {
        if {[$iterm getInst] eq $top_gate} continue
        set column [trunk_nearest [trunk_load_x $iterm] $partitions]
        if {$column == $home} continue
        $iterm disconnect
        $iterm connect [dict get $copies $column]
    }

    # a column with many loads gets more copies, each for a band of them
    # from south to north
    global trunk_column_loads
    foreach index $partitions {
        set copy [dict get $copy_cells $index]
        set net [dict get $copies $index]
        set loads {}
        set total 0
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $copy} continue
            set weight [trunk_load_weight $iterm]
            lappend loads [list $iterm [lindex [trunk_load_place $iterm] 1] $weight]
            incr total $weight
        }
        set bands [expr {int(ceil($total / double($trunk_column_loads)))}]
        if {$bands < 2} continue
        set loads [lsort -real -index 1 $loads]
        set x [dict get $partition_clock_x $index]
        # the band of each load, by the registers counted south of it
        set counted 0
        set banded {}
        foreach load $loads {
            dict lappend banded [expr {min($bands - 1, int($counted * $bands / $total))}] [lindex $load 0]
            incr counted [lindex $load 2]
        }
        for {set band 1} {$band < $bands} {incr band} {
            set name ${top_clock_gate}_column${index}_band$band
            set extra [odb::dbInst_create $block $gate_cell $name]
            set extra_net [odb::dbNet_create $block clock_column${index}_band$band]
            set tie_cell [odb::dbInst_create $block $tie ${name}_tie]
            set tie_net [odb::dbNet_create $block clock_column${index}_band${band}_enable]
            [$extra findITerm CLK] connect [dict get $trunk_taps $index]
            [$extra findITerm SE] connect $test_net
            [$extra findITerm ENA] connect $tie_net
            [$tie_cell findITerm H] connect $tie_net
            [$extra findITerm GCLK] connect $extra_net
            trunk_place $extra [expr {$x + 3.0 + 3.0 * $band}] [expr {$trunk_y - 2.0}]
            trunk_place $tie_cell [expr {$x + 4.5 + 3.0 * $band}] [expr {$trunk_y - 2.0}]
            lappend trunk_cells $extra
            foreach iterm [dict get $banded $band] {
                $iterm disconnect
                $iterm connect $extra_net
            }
            dict set copies ${index}_$band $extra_net
            dict set copy_cells ${index}_$band $extra
        }
    }
    global_connect

    # the trunk's wires keep the default width at a wider spacing: the
    # router draws no wider wire on M5 to M7 and, given one, drops the
    # rule's spacing with it
    global trunk_mux trunk_rule
    $mux swapMaster [[ord::get_db] findMaster $trunk_mux]
    create_ndr -name clock_trunk_rule -spacing $trunk_rule
    foreach net $trunk_nets { assign_ndr -ndr clock_trunk_rule -net [$net getName] }

    global trunk_gate_sets
    set trunk_gate_sets $gate_sets

    # legal places, then held there
    detailed_placement
    foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
    foreach gates [dict values $gate_sets] { foreach gate $gates { $gate setPlacementStatus FIRM } }

    puts [format "clock trunk: %d cells, %d taps, channel at y %.2f um, pin at x %.2f um" \
        [llength $trunk_cells] [dict size $trunk_taps] $trunk_y $pin_x]
    return [dict values $copies]
}

# the nets under the column copies: each copy's own, and those behind the
# synthesis clock gates below it, which the tree builder needs named
proc clock_nets_below {nets} {
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm GCLK]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
    return $found
}

# the register clock pins below a clock net, through the tree's buffers and
# the clock gates
proc trunk_sinks {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm GCLK]
            if {$output eq "NULL" && [string match BUF* [[$inst getMaster] getName]]} { set output [$inst findITerm Y] }
            if {$output ne "NULL"} {
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                continue
            }
            lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

proc trunk_mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} { return "" }
    expr {$sum / $count}
}

# a delay buffer ahead of the given clock inputs, which move to its output
proc trunk_delay {name inputs} {
    global trunk_delay_buffer
    set first [lindex $inputs 0]
    set net [$first getNet]
    lassign [$first getAvgXY] found x y
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set out [trunk_cell $trunk_delay_buffer $name $net [trunk_microns $x] [trunk_microns $y]]
    foreach iterm $inputs {
        set inst [$iterm getInst]
        set inst_held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $out
        $inst setDoNotTouch $inst_held
    }
    $net setDoNotTouch $held
    $out setDoNotTouch 1
    [[ord::get_db_block] findInst $name] setDoNotTouch 1
}

# Each branch under a tap, a column's copy of the top's gate or a
# partition's gate set, is brought to the latest partition's mean register
# arrival at the slow corner by delay buffers at its input. A gate set's
# registers are the partition's, at its clk_x pin plus the inner latency of
# its view. The SRAM clocks are brought to a set lead ahead of them.
proc balance_clock_branches {rounds} {
    global trunk_delay_step copy_cells trunk_gate_sets sram_nets trunk_sram_lead
    set inner $::inner_latency(slow,clk_x)
    set branches {}
    dict for {name copy} $copy_cells {
        dict set branches copy$name [list [trunk_sinks [[$copy findITerm GCLK] getNet]] 0.0 [list [$copy findITerm CLK]] 0.0]
    }
    dict for {index gates} $trunk_gate_sets {
        dict set branches set$index [list [list [get_pins u_port$index/clk_x]] $inner [lmap gate $gates { $gate findITerm CLK }] 0.0]
    }
    foreach net $sram_nets {
        set buffer [[$net getFirstOutput] getInst]
        dict set branches [$buffer getName] [list [trunk_sinks $net] 0.0 [list [$buffer findITerm A]] $trunk_sram_lead]
    }
    set step $trunk_delay_step
    set added 0
    set last {}
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals {}
        dict for {name branch} $branches {
            lassign $branch pins offset
            dict set arrivals $name [expr {[trunk_mean_arrival $pins] + $offset}]
        }
        # the partitions set the target; a delay buffer's worth is read off
        # the last round's gains
        if {$round == 1} {
            set target [tcl::mathfunc::max {*}[lmap {name arrival} $arrivals { if {![string match set* $name]} continue; set arrival }]]
        } else {
            set gains {}
            dict for {name count} $last { lappend gains [expr {([dict get $arrivals $name] - [dict get $previous $name]) / $count}] }
            if {[llength $gains]} { set step [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}] }
        }
        puts [format "clock branches, round %d: target %.1f ps, step %.1f ps, %s" $round $target $step \
            [join [lmap {name arrival} $arrivals { format "%s %.1f" $name $arrival }] ", "]]
        if {$round == $rounds} break
        set previous $arrivals
        set last {}
        dict for {name branch} $branches {
            set lead [lindex $branch 3]
            set steps [expr {int(floor(($target - $lead - [dict get $arrivals $name]) / $step + 0.4))}]
            for {set count 0} {$count < $steps} {incr count} {
                trunk_delay clock_delay_${name}_${round}_$count [lindex $branch 2]
                incr added
            }
            if {$steps > 0} { dict set last $name $steps }
        }
        if {![dict size $last]} break
    }
    puts "clock branches: $added delay buffers"
}
