source flow/common/platform.tcl
source $env(DESIGN_CONFIG)

proc fail {text} {
    global design
    puts [format "%-5s %-24s %s" FAIL "hold kinds $design" $text]
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

# inputs
set round [setting ROUND]
set before_file [setting BEFORE_DB]
set after_file [setting AFTER_DB]
set table_file [setting TABLE]
set summary_file [setting SUMMARY]
set ends_file [setting ENDS]
set may_add_none [expr {[info exists env(MAY_ADD_NONE)] && $env(MAY_ADD_NONE) eq "1"}]
file delete -force $table_file $summary_file $ends_file

proc read_level {file} {
    if {![file isfile $file] || ![file readable $file]} { fail "cannot read $file" }
    if {[catch {read_db $file} message]} { fail "cannot read $file: $message" }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { fail "no design in $file" }
    if {[$block getName] ne $::design} { fail "$file holds [$block getName], not $::design" }
    return $block
}

# the starting database, of which only the instances and their cells are kept
set block [read_level $before_file]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
ord::clear

set block [read_level $after_file]
foreach file [corner_libs fast] { read_liberty $file }
set buffer_masters {}
set inverter_masters {}
foreach cell [get_lib_cells */*] {
    if {[$cell is_buffer]} { dict set buffer_masters [get_name $cell] 1 }
    if {[$cell is_inverter]} { dict set inverter_masters [get_name $cell] 1 }
}

proc is_buffer {inst} { dict exists $::buffer_masters [[$inst getMaster] getName] }
proc is_inverter {inst} { dict exists $::inverter_masters [[$inst getMaster] getName] }
proc is_repeater {inst} { expr {[is_buffer $inst] || [is_inverter $inst]} }
proc bus {name} { regsub {\[\d+\]$} $name {} }
proc prefix {name} { regsub {\d.*$} $name {} }

# what the round changed
# Hold repair names its new cells hold*. It also swaps cells that were there
# before (port buffers among them) to delay cells, which adds no cell and is
# counted apart.
set added {}
set other_added {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name]} {
        if {[string match HB* $master] && ![string match HB* [dict get $before $name]]} { incr swapped }
    } elseif {[string match hold* $name]} {
        if {![is_buffer $inst]} { fail "$name, added by $round, is a $master, not a buffer" }
        dict set added $name 1
    } else {
        dict incr other_added [prefix $name]
    }
}
set removed [expr {[dict size $before] + [dict size $added] + [::tcl::mathop::+ 0 {*}[dict values $other_added]] \
    - [llength [$block getInsts]]}]
if {![dict size $added] && !$may_add_none} { fail "$round adds no hold cell ($before_file to $after_file)" }

proc is_added {inst} { dict exists $::added [$inst getName] }

proc signal_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    return {none {}}
}

# where a scan flop's SE comes from, through buffers and inverters
# The partition's scan_en tree is built from both, so a D end says whether
# its flop's SE path holds inverter pairs, or an odd count that inverts it.
set enable_sources {}
proc enable_source {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "SE unconnected" }
    set start [$net getId]
    if {[dict exists $::enable_sources $start]} { return [dict get $::enable_sources $start] }
    set inverters 0
    while 1 {
        lassign [driver $net] kind driver
        if {$kind eq "port"} {
            set source "SE from port [bus $driver]"
            break
        }
        if {$kind eq "none"} {
            set source "SE undriven"
            break
        }
        if {[is_inverter $driver]} {
            incr inverters
        } elseif {![is_buffer $driver]} {
            set source "SE from [[$driver getMaster] getName]"
            break
        }
        set net [signal_net $driver Input]
        if {$net eq "NULL"} {
            set source "SE undriven"
            break
        }
    }
    if {$source eq "SE from port scan_en"} {
        set source [expr {!$inverters ? "SE from scan_en by buffers only" : $inverters % 2 ?
            "SE from scan_en inverted" : "SE from scan_en by buffers and inverter pairs"}]
    } elseif {$inverters} {
        append source " through $inverters inverters"
    }
    dict set ::enable_sources $start $source
    return $source
}

# the kind of a load that is no repeater, or "" where it has none
proc end_kind {iterm} {
    global design sram_masters partition_pattern
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        if {$design eq "rxb_top" && [regexp $partition_pattern [$inst getName]]} { return "partition [bus $pin]" }
        if {[info exists sram_masters] && $cell in $sram_masters} { return "SRAM $cell [bus $pin]" }
        return ""
    }
    if {[string match SDFH* $cell]} {
        switch $pin {
            D { return "scan flop D, [enable_source [$inst findITerm SE]]" }
            SI { return "scan flop SI" }
            SE { return "scan flop SE" }
        }
        return ""
    }
    if {[string match ICG* $cell]} {
        switch $pin {
            SE { return "clock gate SE" }
            ENA { return "clock gate ENA" }
        }
        return ""
    }
    if {[get_lib_cells -quiet */$cell] eq ""} { return "" }
    regsub {_ASAP7_75t_\w+$} $cell {} family
    if {[$master isSequential]} { return "other: $family $pin" }
    return "other: logic $family"
}

# chains
# A chain starts at an added hold cell that no added hold cell drives, and
# takes in the added hold cells that it drives. Its ends are found through
# any other buffer or inverter too, so an end behind a port buffer, an older
# hold cell or the scan_en tree is still the round's. An end reached by two
# chains is counted once.
set ends {}
set direct {}
set unclassified {}
set in_chain {}
set chains 0
set empty_chains {}
foreach name [dict keys $added] {
    set inst [$block findInst $name]
    set net [signal_net $inst Input]
    if {$net ne "NULL"} {
        lassign [driver $net] kind driver
        if {$kind eq "inst" && [is_added $driver]} continue
    }
    incr chains
    dict set in_chain $name 1
    set reached 0
    set seen {}
    set queue [list [signal_net $inst Output] 1]
    while {[llength $queue]} {
        set queue [lassign $queue net chained]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} continue
            set end "port [$bterm getName]"
            dict set ends $end "output port [bus [$bterm getName]]"
            if {$chained} { dict set direct $end 1 }
            incr reached
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_added $load] && $chained} {
                dict set in_chain [$load getName] 1
                lappend queue [signal_net $load Output] 1
            } elseif {[is_repeater $load]} {
                lappend queue [signal_net $load Output] 0
            } else {
                set end "[$load getName]/[[$iterm getMTerm] getName]"
                set kind [end_kind $iterm]
                if {$kind eq ""} {
                    dict set unclassified $end [[$load getMaster] getName]
                } else {
                    dict set ends $end $kind
                    if {$chained} { dict set direct $end 1 }
                }
                incr reached
            }
        }
    }
    if {!$reached} { lappend empty_chains $name }
}

# table and summary
set counts {}
foreach kind [dict values $ends] { dict incr counts $kind }
set order [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap kind [dict keys $counts] { list $kind [dict get $counts $kind] }]]]
foreach entry $order { puts [format "%8d  %s" [lindex $entry 1] [lindex $entry 0]] }
foreach end [lsort [dict keys $ends]] {
    if {[string match other:* [dict get $ends $end]]} { puts "other end $end: [dict get $ends $end]" }
}

set others [join [lmap {name count} $other_added { string cat "$count $name" }] ", "]
if {$others eq ""} { set others none }
set summary "$round: [dict size $added] hold cells added in $chains chains, [dict size $ends] ends\
    ([expr {[dict size $ends] - [dict size $direct]}] behind other repeaters)"
foreach {label pattern} {"scan flop D" "scan flop D,*" "scan flop SI" "scan flop SI" "scan flop SE" "scan flop SE" \
        "clock gate" "clock gate *" partition "partition *" SRAM "SRAM *" "output port" "output port *" other "other: *"} {
    set total 0
    foreach {kind count} $counts {
        if {[string match $pattern $kind]} { incr total $count }
    }
    if {$total} { append summary ", $total $label" }
}
append summary "; $swapped cells swapped to delay cells, other cells added: $others, cells removed: $removed"
puts $summary

if {[llength $empty_chains]} {
    fail "[llength $empty_chains] chains of $round end on no pin ([lindex [lsort $empty_chains] 0] first)"
}
if {[dict size $unclassified]} {
    set first [lindex [lsort [dict keys $unclassified]] 0]
    fail "[dict size $unclassified] ends of $round not classified ($first of [dict get $unclassified $first] first)"
}
if {[dict size $in_chain] != [dict size $added]} {
    fail "[expr {[dict size $added] - [dict size $in_chain]}] hold cells of $round in no chain"
}

set channel [open $table_file w]
puts $channel [join {round kind count} \t]
foreach entry $order { puts $channel [join [list $round {*}$entry] \t] }
close $channel
set channel [open $ends_file w]
foreach end [lsort [dict keys $ends]] {
    puts $channel [join [list $end [dict get $ends $end] [expr {[dict exists $direct $end] ? "direct" : "behind"}]] \t]
}
close $channel
set channel [open $summary_file w]
puts $channel $summary
close $channel
