source flow/common/platform.tcl

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set level [setting LEVEL]
set mode [setting MODE]
set corner [setting CORNER]
set parasitics [setting PARASITICS extracted]
set clocks [setting CLOCKS propagated]
set out_dir [setting OUT_DIR]
if {$out_dir eq ""} {
    puts "FAIL OUT_DIR is not set"
    exit 1
}
file mkdir $out_dir

# result lines
# A run on estimated parasitics or ideal clocks never passes: its met items
# say so, and its last line calls it an estimate.
set results {}
set missed 0
set estimate [expr {$parasitics ne "extracted" || $clocks ne "propagated"}]

proc judge {item value limit met} {
    global results missed estimate
    if {!$met} { incr missed }
    if {$estimate} {
        set status [expr {$met ? "met (estimate)" : "FAIL (estimate)"}]
    } else {
        set status [expr {$met ? "PASS" : "FAIL"}]
    }
    lappend results [format "%-34s %14s  %-14s %s" $item $value $limit $status]
}

set started [clock milliseconds]
set step_times {}
proc lap {step} {
    global started step_times
    lappend step_times "$step [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]"
}

proc figure {item value {note ""}} {
    global results
    lappend results [format "%-34s %14s  %-14s %s" $item $value "" [string trim "figure $note"]]
}

set notes {}
proc note {text} {
    global notes
    lappend notes "note: $text"
}

proc finish {} {
    global results notes step_times missed estimate out_dir report_name level mode corner parasitics clocks
    set lines [list "$report_name: $level, mode $mode, corner $corner, parasitics $parasitics, clocks $clocks"]
    lap end
    lappend lines {*}$notes "elapsed seconds at each step: [join $step_times {, }]" "" {*}$results ""
    if {$missed} {
        lappend lines "result: FAIL, $missed item(s) missed[expr {$estimate ? ", on an estimate" : ""}]"
    } elseif {$estimate} {
        lappend lines "result: estimate only, every item met, not a sign-off result"
    } else {
        lappend lines "result: PASS"
    }
    set channel [open [file join $out_dir $report_name.txt] w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    exit [expr {$missed ? 1 : 0}]
}

# a run that cannot finish ends as a failure with its reason
proc stop {reason} {
    note "the check could not finish: $reason"
    judge "run_completed" "no" "yes" 0
    finish
}

proc number {text what} {
    if {![string is double -strict $text] || abs($text) > 1e20} { stop "no usable figure for $what ($text)" }
    return $text
}

proc write_lines {name lines} {
    global out_dir
    set channel [open [file join $out_dir $name] w]
    puts $channel [join $lines \n]
    close $channel
}

# inputs
if {$level ni {rxb_top rxb_port}} { stop "LEVEL must be rxb_top or rxb_port, not '$level'" }
if {$mode ni {func shift capture}} { stop "MODE must be func, shift or capture, not '$mode'" }
if {$mode eq "capture" && $level ne "rxb_top"} { stop "capture mode is timed at rxb_top only" }
array set corner_libraries {SS slow TT typical FF fast}
if {![info exists corner_libraries($corner)]} { stop "CORNER must be SS, TT or FF, not '$corner'" }
if {$parasitics ni {extracted estimated}} { stop "PARASITICS must be extracted or estimated, not '$parasitics'" }
if {$clocks ni {propagated ideal}} { stop "CLOCKS must be propagated or ideal, not '$clocks'" }

set inputs {PORT_NETLIST PORT_SPEF}
if {$level eq "rxb_top"} { lappend inputs TOP_NETLIST TOP_SPEF }
foreach name $inputs {
    set path [setting $name]
    if {$path eq ""} { stop "$name is not set" }
    if {![file readable $path]} { stop "$name $path cannot be read" }
    set input($name) $path
}
# each SPEF must describe its own level
foreach {name design} {PORT_SPEF rxb_port TOP_SPEF rxb_top} {
    if {![info exists input($name)]} continue
    set channel [open $input($name)]
    set head [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> found] || $found ne $design} {
        stop "$name $input($name) is not a SPEF file of $design"
    }
}

# each mode's constraints, with the scan flop inputs that it deselects
set sdc_files [setting SDC [list constraints/$level.$mode.sdc constraints/$level.$mode.deselected.sdc]]
foreach file [concat $sdc_files [setting SDC_EXTRA]] {
    if {![file readable $file]} { stop "constraint file $file cannot be read" }
}

if {[catch {
    # libraries
    # The partition is linked from its netlist, so its own Liberty view is never
    # read: an instance that links to a view would hide the partition's paths.
    foreach file [corner_libs $corner_libraries($corner)] { read_liberty $file }
    if {$level eq "rxb_top"} {
        foreach name {fakeram7_64x256 fakeregfile_128x64} { read_liberty [file join $lib_dir $name.lib] }
    }

    # netlists
    read_verilog $input(PORT_NETLIST)
    if {$level eq "rxb_top"} { read_verilog $input(TOP_NETLIST) }
    link_design $level

    # instances without a timing view may only be physical cells
    set boxes {}
    foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
        if {[get_property $cell liberty_cell] ne "NULL"} continue
        set master [get_property $cell ref_name]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend boxes "[get_full_name $cell] ($master)" }
    }
    judge "cells_without_timing_view" [llength $boxes] "0" [expr {[llength $boxes] == 0}]
    if {[llength $boxes]} { write_lines cells_without_timing_view.txt $boxes }

    lap linked

    # parasitics
    if {$level eq "rxb_top"} {
        set partitions [get_cells -filter "ref_name == rxb_port"]
        judge "partition_copies" [llength $partitions] "8" [expr {[llength $partitions] == 8}]
    }
    proc read_parasitics {} {
        global level input partitions
        if {$level eq "rxb_top"} {
            read_spef $input(TOP_SPEF)
            foreach partition $partitions { read_spef -path [get_full_name $partition] $input(PORT_SPEF) }
        } else {
            read_spef $input(PORT_SPEF)
        }
    }
    read_parasitics

    lap parasitics

    # Tie cells and outputs that drive nothing carry no parasitics in an
    # extraction, so they are listed apart and do not count.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated {}
    set exempt {}
    set found 0
    foreach line [split $annotation \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} { incr found; continue }
        set master ""
        set pin [get_pins -quiet $line]
        if {[llength $pin] == 1} {
            set master [get_property [get_cells -of_objects $pin] ref_name]
        } else {
            set pin [get_ports -quiet $line]
        }
        if {[llength $pin] != 1} { stop "unreadable line in the parasitics annotation report: $line" }
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
        if {[regexp {^TIE(HI|LO)} $master] || [llength $loads] == 0} {
            lappend exempt $line
        } else {
            lappend unannotated $line
        }
    }
    if {$found != 2} { stop "the parasitics annotation report has no counts" }
    judge "unannotated_drivers" [llength $unannotated] "<= 5" [expr {[llength $unannotated] <= 5}]
    figure "unannotated_ties_and_unloaded" [llength $exempt]
    write_lines unannotated_drivers.txt [concat $unannotated [list "" "ties and unloaded outputs:"] $exempt]

    # constraints
    # The top's slice ports take a partition's clock pin as their reference,
    # and their budgets count from that partition's registers. In a flat
    # netlist the pin is a module pin, on which the timer takes no reference,
    # and the registers lie behind it, so the delay is referred to the
    # partition's register of that clock whose arrival is nearest their mean.
    set references_moved 0
    if {$level eq "rxb_top"} {
        proc slice_reference {pin} {
            global slice_reference clocks
            set name [get_full_name $pin]
            if {[info exists slice_reference($name)]} { return $slice_reference($name) }
            if {![regexp {^(u_port\d+)/(clk_[a-z]+)$} $name -> partition clock]} {
                stop "no partition register stands in for the reference pin $name"
            }
            if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
            # the registers behind this pin are found through its fanout, not
            # by clock: in shift mode scan_clk reaches all three pins, and in
            # functional mode clk_x passes the clk_s and clk_f gates too, so
            # that a register behind clk_f also counts as clk_x's, and one
            # such was once taken as clk_x's reference, with no latency
            set behind {}
            foreach fanout [get_fanout -from $pin -flat] { dict set behind [get_full_name $fanout] 1 }
            set candidates {}
            foreach register [all_registers -edge_triggered -clock_pins] {
                if {[dict exists $behind [get_full_name $register]]} { lappend candidates $register }
            }
            set times {}
            foreach register $candidates {
                if {![string match $partition/* [get_full_name $register]]} continue
                dict set times $register [expr {([get_property $register arrival_min_rise] + [get_property $register arrival_max_rise]) / 2.0}]
            }
            if {![dict size $times]} { stop "$partition has no $clock register to stand in for $name" }
            set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
            set ranked [lsort -real -index 0 [lmap {register time} $times { list [expr {abs($time - $mean)}] $register }]]
            set slice_reference($name) [lindex $ranked 0 1]
            return $slice_reference($name)
        }
        foreach command {set_input_delay set_output_delay} {
            rename $command hierarchical_$command
            proc $command {args} [string map [list COMMAND $command] {
                set at [lsearch -exact $args -reference_pin]
                if {$at >= 0 && [get_property [lindex $args $at+1] is_hierarchical]} {
                    lset args $at+1 [slice_reference [lindex $args $at+1]]
                    incr ::references_moved
                }
                hierarchical_COMMAND {*}$args
            }]
        }
    }

    # The partition's views count its own clock tree into every arc, and the
    # top's constraints move the slice budgets by that tree's latency when they
    # are given the views. Referred to the registers, the budgets need no move.
    unset -nocomplain ::env(PORT_VIEWS)
    if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
    lap annotation
    foreach file [concat $sdc_files [setting SDC_EXTRA]] { read_sdc $file }

    # The output loads that the constraints set after the parasitics are
    # timed wrongly until the parasitics are read again.
    read_parasitics
    lap constraints
    if {$references_moved} {
        note "$references_moved port delays of the top refer to a register of their partition, not to its clock pin"
    }
    if {$clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    } else {
        unset_propagated_clock [all_clocks]
        note "clocks are ideal: there is no clock tree in these netlists, so clock paths and skew are left out"
    }
    if {$parasitics eq "estimated"} { note "parasitics are estimated from placement, not extracted" }
} message]} { stop "$message (see the log)" }
