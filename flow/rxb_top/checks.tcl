# constraint check of the top
# Until the partition has written its timing view it is a black box, and the
# endpoints that only its outputs reach are untimed. Those are counted and
# named in the log; any other gap stops the flow.

proc partition_pin {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    expr {[llength $cell] && [get_property $cell ref_name] eq "rxb_port"}
}

proc driven_by_partitions {name} {
    set target [get_pins -quiet $name]
    if {![llength $target]} { set target [get_ports -quiet $name] }
    if {![llength $target]} { return 0 }
    set starts [get_fanin -to $target -startpoints_only -flat]
    if {![llength $starts]} { return 0 }
    foreach start $starts {
        if {![partition_pin $start]} { return 0 }
    }
    return 1
}

proc check_top_constraints {} {
    global port_lib
    if {$port_lib ne ""} {
        check_constraints
        return
    }
    with_output_to_variable text { check_setup -verbose }
    set section ""
    set faults {}
    set untimed {}
    foreach line [split $text \n] {
        if {[regexp {^Warning: (.*)$} $line -> section]} continue
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
            if {[string trim $line] ne ""} { lappend faults $line }
            continue
        }
        if {[string match "*unconstrained endpoint*" $section] && [driven_by_partitions $name]} {
            lappend untimed $name
        } else {
            lappend faults "$section $name"
        }
    }
    puts "[llength $untimed] endpoints are driven only by the partitions, which have no timing view yet"
    set ports [lsearch -all -inline -regexp $untimed {^[^/]+$}]
    puts "  among them the ports: [join $ports { }]"
    if {[llength $faults]} {
        error "constraints leave gaps:\n[join [lrange $faults 0 19] \n]"
    }
}
