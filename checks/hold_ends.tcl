source flow/common/stage.tcl

proc fail {text} {
    global design
    puts [format "%-5s %-24s %s" FAIL "hold drift $design" $text]
    exit 1
}

# inputs
set database [setting LEVEL_DB]
set corner [setting CORNER]
set wires [setting WIRES]
set mode_sdc [setting MODE_SDC]
set dump_file [setting DUMP]
file delete -force $dump_file
if {$wires ni {placement extracted}} { fail "WIRES is $wires, not placement or extracted" }
foreach file [list $database $mode_sdc] {
    if {![file isfile $file] || ![file readable $file]} { fail "cannot read $file" }
}

read_libraries $corner
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
source $rc_script
if {[info procs top_macro_libs] ne ""} {
    foreach file [top_macro_libs $corner] {
        if {![file isfile $file]} { fail "cannot read $file" }
        read_liberty $file
    }
}
set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]

# the timer sees extracted wires only with -for_timing
if {$wires eq "placement"} {
    estimate_parasitics -placement
} else {
    extract_parasitics -for_timing -ext_model_file $rcx_rules
}

# Every end under 100 ps (the libraries time in ps) is written once for its
# worst path from an input port and once for its worst path of all, with the
# path's start and the kind of its end (port, macro, memory or cell).
set channel [open $dump_file w]
set options {-path_delay min -slack_max 100 -group_path_count 1000000 -endpoint_path_count 1}
foreach {group from} [list ingress [list -from [all_inputs]] all {}] {
    set count 0
    foreach path [find_timing_paths {*}$options {*}$from] {
        set end [get_property $path endpoint]
        set kind port
        if {![get_property $end is_port]} {
            set inst [get_property $end instance]
            set kind [expr {[get_property $inst is_memory] ? "memory" : [get_property $inst is_macro] ? "macro" : "cell"}]
        }
        set slack [format %.3f [get_property $path slack]]
        puts $channel [join [list $group [get_full_name $end] $slack [get_full_name [get_property $path startpoint]] $kind]]
        incr count
    }
    puts "hold ends $group: $count"
}
close $channel
