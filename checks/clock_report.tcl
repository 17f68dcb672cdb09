set report_name clock_report
source checks/timing_session.tcl

if {[catch {
    if {$mode ne "func"} { stop "the clock report is made in functional mode only" }
    foreach name {clk_x clk_s clk_f} {
        if {![llength [get_clocks -quiet $name]]} { stop "the constraints define no clock $name" }
    }

    # limits at the slow corner; other corners give figures only, and ideal
    # clocks give no clock figure at all
    set judged [expr {$corner eq "SS" && $clocks eq "propagated"}]
    set measured [expr {$clocks eq "propagated"}]
    if {!$measured} { note "clocks are ideal, so only the crossings' structure and timing are checked, and no arrival is reported" }
    array set insertion_limit {clk_x 595 clk_s 714 clk_f 714}
    set skew_limit 100

    # clock arrival at a pin: midway between its early and late arrival, so
    # that the OCV derates do not show as skew
    proc arrival {pin} {
        global arrival_cache
        if {![info exists arrival_cache($pin)]} {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
                set arrival_cache($pin) ""
            } else {
                set arrival_cache($pin) [list [expr {($early + $late) / 2.0}] $early $late]
            }
        }
        return $arrival_cache($pin)
    }

    # the clock pin of a clocked instance and the clocks that reach it
    proc clock_pin {cell} {
        global clock_pin_cache
        if {![info exists clock_pin_cache($cell)]} {
            set found {}
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {![get_property $pin is_clock]} continue
                set names [lmap clock [get_property $pin clocks] { get_name $clock }]
                if {[llength $names]} { set found [list $pin $names]; break }
            }
            set clock_pin_cache($cell) $found
        }
        return $clock_pin_cache($cell)
    }

    proc block_of {name} {
        if {[regexp {^(u_port\d+)/} $name -> block]} { return $block }
        return $::level
    }

    # registers by domain
    # Macros and clock gates are no sinks of a domain's tree and are left out.
    set unclocked {}
    foreach clock {clk_x clk_s clk_f} {
        set pins($clock) {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
            set time [arrival $pin]
            if {$time eq ""} { lappend unclocked [get_full_name $pin]; continue }
            lappend pins($clock) $pin
            set domain([get_full_name $cell]) $clock
        }
    }

    # insertion delay and skew in each domain
    set details {}
    foreach clock {clk_x clk_s clk_f} {
        if {![llength $pins($clock)]} { stop "no register is clocked by $clock" }
        figure "${clock}_registers" [llength $pins($clock)]
    }
    if {$measured} {
        set table [list [format "%-8s %-10s %10s %10s %10s %10s" clock block registers earliest latest skew]]
        foreach clock {clk_x clk_s clk_f} {
            set ranked [lsort -real -index 0 [lmap pin $pins($clock) { list [lindex [arrival $pin] 0] [get_full_name $pin] [lindex [arrival $pin] 2] }]]
            set earliest [lindex $ranked 0]
            set latest [lindex $ranked end]
            set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
            set late_max [tcl::mathfunc::max {*}[lmap entry $ranked { lindex $entry 2 }]]
            if {$judged && $level eq "rxb_top"} {
                judge "${clock}_insertion_delay_ps" [format %.1f [lindex $latest 0]] "<= $insertion_limit($clock)" [expr {[lindex $latest 0] <= $insertion_limit($clock)}]
            } else {
                figure "${clock}_insertion_delay_ps" [format %.1f [lindex $latest 0]] [expr {$level eq "rxb_port" ? "(from the partition's pin)" : ""}]
            }
            figure "${clock}_late_insertion_delay_ps" [format %.1f $late_max] "(late arrival, derate included)"
            if {$judged} {
                judge "${clock}_skew_ps" [format %.1f $skew] "<= $skew_limit" [expr {$skew <= $skew_limit}]
            } else {
                figure "${clock}_skew_ps" [format %.1f $skew]
            }
            lappend details "$clock earliest [format %.1f [lindex $earliest 0]] [lindex $earliest 1]" "$clock latest [format %.1f [lindex $latest 0]] [lindex $latest 1]"

            foreach entry $ranked { dict lappend by_block [block_of [lindex $entry 1]] [lindex $entry 0] }
            foreach block [lsort -dictionary [dict keys $by_block]] {
                set spread [dict get $by_block $block]
                set low [tcl::mathfunc::min {*}$spread]
                set high [tcl::mathfunc::max {*}$spread]
                lappend table [format "%-8s %-10s %10d %10.1f %10.1f %10.1f" $clock $block [llength $spread] $low $high [expr {$high - $low}]]
            }
            unset by_block
        }
        write_lines domains.txt [concat $table [list ""] $details]
    }

    # gate set alignment
    # The partition's constraints allow 10 ps between any two of its three
    # clock pins on the paths that cross between them. For each ordered pair
    # the launching pin is taken late and the capturing pin early, from the
    # gates' common input net on, as the partition's own timing sees them.
    if {$measured && $level eq "rxb_top"} {
        set alignment_limit 10.0
        set rows [list [format "%-8s %9s %9s %9s %9s" partition clk_x clk_s clk_f worst_pair]]
        set worst_alignment 0.0
        foreach block [lsort -dictionary [lsort -unique [lmap pin [get_pins -hierarchical u_port*/clk_x] { lindex [split [get_full_name $pin] /] 0 }]]] {
            regexp {(\d+)$} $block -> index
            set late {}
            set early {}
            set middle {}
            foreach clock {clk_x clk_s clk_f} {
                set pin [get_pins $block/$clock]
                set gate [get_cells -hierarchical -filter "full_name =~ *gen_port?$index?.u_gate_[string index $clock end].u_icg"]
                if {[llength $gate] != 1} { stop "no single clock gate drives $block/$clock" }
                set gate_input [get_pins -of_objects $gate -filter "name == CLK"]
                set at_pin [arrival $pin]
                set at_input [arrival $gate_input]
                if {$at_pin eq "" || $at_input eq ""} { stop "$block/$clock has no clock arrival" }
                dict set late $clock [expr {[lindex $at_pin 2] - [lindex $at_input 2] + [lindex $at_input 0]}]
                dict set early $clock [expr {[lindex $at_pin 1] - [lindex $at_input 1] + [lindex $at_input 0]}]
                dict set middle $clock [lindex $at_pin 0]
            }
            set pair 0.0
            foreach launch {clk_x clk_s clk_f} {
                foreach capture {clk_x clk_s clk_f} {
                    if {$launch eq $capture} continue
                    set pair [expr {max($pair, abs([dict get $late $launch] - [dict get $early $capture]))}]
                }
            }
            set worst_alignment [expr {max($worst_alignment, $pair)}]
            lappend rows [format "%-8s %9.1f %9.1f %9.1f %9.1f" $block {*}[dict values $middle] $pair]
        }
        if {[llength $rows] != 9} { stop "found [expr {[llength $rows] - 1}] partitions' clock pins, not 8" }
        judge "gate_set_alignment_ps" [format %.1f $worst_alignment] "<= $alignment_limit" [expr {$worst_alignment <= $alignment_limit}]
        write_lines gate_sets.txt $rows
    }

    # crossing registers
    # A crossing register is a clk_s or clk_f register with a path to or from a
    # clk_x register or clock gate. Its partners are found from the netlist, so
    # that a path that the constraints leave untimed is still seen.
    set pairs {}
    foreach clock {clk_s clk_f} {
        foreach pin $pins($clock) {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
            foreach end [get_fanout -from $outputs -endpoints_only] {
                if {[get_property $end is_port]} continue
                set partner [get_cells -of_objects $end]
                lassign [clock_pin $partner] partner_pin partner_clocks
                if {"clk_x" ni $partner_clocks} continue
                dict lappend pairs [list $name [get_full_name $partner] launch] $end
                set partner_clock([get_full_name $partner]) $partner_pin
            }
            foreach start [get_fanin -to $inputs -startpoints_only] {
                if {[get_property $start is_port] || ![get_property $start is_clock]} continue
                set partner [get_cells -of_objects $start]
                if {[get_full_name $partner] eq $name} continue
                lassign [clock_pin $partner] partner_pin partner_clocks
                if {"clk_x" ni $partner_clocks} continue
                dict lappend pairs [list [get_full_name $partner] $name capture] {*}$inputs
                set partner_clock([get_full_name $partner]) $partner_pin
            }
            set own_clock($name) $pin
            set data_pins($name) $inputs
        }
    }
    if {![dict size $pairs]} { stop "no path joins clk_s or clk_f with clk_x, which the design must have" }

    # The netlist walk stays inside one module of a flat netlist, so timed
    # crossing paths between the top and a partition are added from the timer.
    set across 0
    foreach {from to role} {clk_s clk_x launch clk_f clk_x launch clk_x clk_s capture clk_x clk_f capture} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            set start_pin [get_property $path startpoint]
            set end_pin [get_property $path endpoint]
            if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} continue
            set start_cell [get_cells -of_objects $start_pin]
            set end_cell [get_cells -of_objects $end_pin]
            set key [list [get_full_name $start_cell] [get_full_name $end_cell] $role]
            if {[dict exists $pairs $key]} continue
            set register [expr {$role eq "launch" ? $start_cell : $end_cell}]
            set partner [expr {$role eq "launch" ? $end_cell : $start_cell}]
            set register_name [get_full_name $register]
            if {![info exists domain($register_name)]} continue
            dict lappend pairs $key $end_pin
            set partner_clock([get_full_name $partner]) [lindex [clock_pin $partner] 0]
            set own_clock($register_name) [lindex [clock_pin $register] 0]
            set data_pins($register_name) [get_pins -of_objects $register -filter "direction == input && is_clock == 0"]
            incr across
        }
    }
    figure "crossing_pairs_from_timer_only" $across

    figure "crossing_registers" [llength [lsort -unique [lmap {key ends} $pairs { lindex $key [expr {[lindex $key 2] eq "launch" ? 0 : 1}] }]]]
    figure "crossing_pairs" [dict size $pairs]

    # skew at each crossing register against the clk_x register at the other end
    if {$measured} {
        set crossing {}
        dict for {key ends} $pairs {
            lassign $key first second role
            set register [expr {$role eq "launch" ? $first : $second}]
            set partner [expr {$role eq "launch" ? $second : $first}]
            set own [lindex [arrival $own_clock($register)] 0]
            set other [arrival $partner_clock($partner)]
            if {$other eq ""} { lappend unclocked $partner; continue }
            set difference [expr {$own - [lindex $other 0]}]
            if {![dict exists $crossing $register] || abs($difference) > abs([lindex [dict get $crossing $register] 0])} {
                dict set crossing $register [list $difference $partner $own [lindex $other 0] $role]
            }
        }
        set over 0
        set worst {0 "" 0 0 ""}
        set rows [list [format "%-9s %9s %9s %9s  %-7s %s" clock arrival partner skew role "register / clk_x partner"]]
        foreach register [lsort -dictionary [dict keys $crossing]] {
            lassign [dict get $crossing $register] difference partner own other role
            if {abs($difference) > $skew_limit} { incr over }
            if {abs($difference) > abs([lindex $worst 0])} { set worst [list $difference $register $own $other $partner] }
            lappend rows [format "%-9s %9.1f %9.1f %9.1f  %-7s %s / %s" $domain($register) $own $other $difference $role $register $partner]
        }
        write_lines crossings.txt $rows
        set worst_text [format %.1f [lindex $worst 0]]
        if {$judged} {
            judge "crossing_registers_over_${skew_limit}ps" $over "0" [expr {$over == 0}]
            judge "crossing_worst_skew_ps" $worst_text "<= $skew_limit" [expr {abs([lindex $worst 0]) <= $skew_limit}]
        } else {
            figure "crossing_registers_over_${skew_limit}ps" $over
            figure "crossing_worst_skew_ps" $worst_text
        }
        lappend details "worst crossing [lindex $worst 1] at [format %.1f [lindex $worst 2]] against [lindex $worst 4] at [format %.1f [lindex $worst 3]]"
    }

    # untimed crossing paths
    # Every pair found in the netlist must have a constrained path between its
    # two registers, for setup and for hold. One search for each crossing
    # register settles most of its pairs, and a pair left open is looked up alone.
    set launches {}
    set captures {}
    dict for {key ends} $pairs {
        lassign $key first second role
        if {$role eq "launch"} {
            dict lappend launches $first {*}$ends
        } else {
            dict lappend captures $second $partner_clock($first)
        }
    }
    set untimed {}
    set lookups 0
    foreach side {max min} {
        set timed {}
        set searches {}
        dict for {register ends} $launches {
            lappend searches [list -from $own_clock($register) -group_path_count [expr {[llength $ends] + 16}] -endpoint_path_count 1]
        }
        dict for {register starts} $captures {
            lappend searches [list -from $starts -to $data_pins($register) -group_path_count 100000 \
                                  -endpoint_path_count [expr {4 * [llength $starts] + 4}] -unique_paths_to_endpoint]
        }
        foreach search $searches {
            foreach path [find_timing_paths {*}$search -path_delay $side] {
                set start_pin [get_property $path startpoint]
                set end_pin [get_property $path endpoint]
                if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} continue
                dict set timed [list [get_full_name [get_cells -of_objects $start_pin]] [get_full_name [get_cells -of_objects $end_pin]]] 1
            }
        }
        dict for {key ends} $pairs {
            lassign $key first second role
            if {[dict exists $timed [list $first $second]]} continue
            set from_pin [expr {$role eq "launch" ? $own_clock($first) : $partner_clock($first)}]
            set found 0
            if {[incr lookups] <= 20000} {
                set found [llength [find_timing_paths -from $from_pin -to $ends -path_delay $side]]
            }
            if {!$found} { lappend untimed "[expr {$side eq "max" ? "setup" : "hold"}] $first -> $second" }
        }
    }
    figure "crossing_pairs_looked_up_alone" $lookups
    judge "untimed_crossing_pairs" [llength $untimed] "0" [expr {[llength $untimed] == 0}]
    write_lines untimed_crossings.txt $untimed

    # SRAM clock pins against the partition registers that write them
    set sram_rows {}
    if {$measured} {
        foreach cell [get_cells -hierarchical * -filter "is_memory == 1"] {
            set data [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
            set writers {}
            foreach path [find_timing_paths -to $data -path_delay max -group_path_count [llength $data] -endpoint_path_count 1] {
                set start [get_property $path startpoint]
                if {[get_property $start is_port]} continue
                lassign [clock_pin [get_cells -of_objects $start]] writer
                if {$writer eq ""} continue
                set time [arrival $writer]
                if {$time ne ""} { dict set writers $writer [lindex $time 0] }
            }
            set writers [dict values $writers]
            foreach clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] {
                set time [arrival $clock_pin]
                if {$time eq "" || ![llength $writers]} {
                    lappend sram_rows [format "%-44s no arrival or no writing register" [get_full_name $clock_pin]]
                    continue
                }
                set mean [expr {[tcl::mathop::+ {*}$writers] / [llength $writers]}]
                lappend sram_rows [format "%-44s %9.1f %9.1f %10.1f %9d" [get_full_name $clock_pin] [lindex $time 0] $mean [expr {[lindex $time 0] - $mean}] [llength $writers]]
                lappend sram_lead [expr {[lindex $time 0] - $mean}]
            }
        }
        if {[info exists sram_lead]} {
            figure "sram_clock_minus_writers_ps" [format "%.1f..%.1f" [tcl::mathfunc::min {*}$sram_lead] [tcl::mathfunc::max {*}$sram_lead]] "(about -60 planned)"
            write_lines sram_clocks.txt [concat [list [format "%-44s %9s %9s %10s %9s" "SRAM clock pin" arrival writers difference registers]] $sram_rows]
        } elseif {$level eq "rxb_top"} {
            stop "no SRAM clock pin has an arrival"
        }
    }

    judge "registers_without_clock_arrival" [llength $unclocked] "0" [expr {[llength $unclocked] == 0}]
    write_lines clock_details.txt [concat $details [list "" "registers without a clock arrival:"] $unclocked]
} message]} { stop "$message (see the log)" }
finish
