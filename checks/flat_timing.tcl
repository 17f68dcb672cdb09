set report_name flat_timing
source checks/timing_session.tcl

if {[catch {
    # slack
    set setup_wns [number [worst_slack -max] "the worst setup slack"]
    set setup_tns [number [total_negative_slack -max] "the setup TNS"]
    set hold_wns [number [worst_slack -min] "the worst hold slack"]
    set hold_tns [number [total_negative_slack -min] "the hold TNS"]
    judge "setup_wns_ps" [format %.1f $setup_wns] ">= 0" [expr {$setup_wns >= 0}]
    figure "setup_tns_ps" [format %.1f $setup_tns]
    judge "hold_wns_ps" [format %.1f $hold_wns] ">= 0" [expr {$hold_wns >= 0}]
    figure "hold_tns_ps" [format %.1f $hold_tns]
    lap slack

    # failing endpoints
    foreach side {max min} name {setup hold} {
        set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.0001]
        figure "${name}_failing_endpoints" [llength $ends]
    }

    # worst paths
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out_dir/setup_paths.txt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out_dir/hold_paths.txt
    report_checks -path_delay max -group_path_count 40 -format end -digits 1 > $out_dir/setup_ends.txt
    report_checks -path_delay min -group_path_count 40 -format end -digits 1 > $out_dir/hold_ends.txt

    lap paths

    # gaps in the constraints
    # An input port that drives nothing shows as an unconstrained endpoint;
    # it is listed apart and does not count.
    check_setup -verbose > $out_dir/check_setup.txt
    set channel [open $out_dir/check_setup.txt]
    set gaps {}
    set unread {}
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
        set port [get_ports -quiet [string trim $line]]
        if {[string match "  *" $line] && [llength $port] == 1 && [get_property $port direction] eq "input"
            && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
            lappend unread [string trim $line]
        } else {
            lappend gaps $line
        }
    }
    close $channel
    judge "check_setup_lines" [llength $gaps] "0" [expr {[llength $gaps] == 0}]
    if {[llength $unread]} { figure "unread_inputs" [llength $unread] "([join $unread {, }])" }
} message]} { stop "$message (see the log)" }
finish
