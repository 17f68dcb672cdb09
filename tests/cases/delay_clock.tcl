lassign $argv input output module target count cell
if {$cell eq ""} {
    puts stderr "usage: tclsh delay_clock.tcl IN OUT MODULE PORT|INSTANCE.PIN COUNT CELL"
    exit 2
}

set channel [open $input]
set text "\n[read $channel]"
close $channel

if {![regexp -indices "\nmodule $module \\(" $text header]} {
    puts stderr "no module $module in $input"
    exit 1
}
set start [lindex $header 0]
set finish [string first "\nendmodule" $text $start]
set body [string range $text $start $finish]

proc late_name {net} { return "[regsub -all {[^A-Za-z0-9_]} [string trim $net] _]_late" }

# the net to delay and the connections that move onto the late net
if {[regexp {^(.+)\.([^.]+)$} $target -> instance pin]} {
    set anchor [string first " $instance (" $body]
    if {$anchor < 0} { puts stderr "no instance $instance in $module"; exit 1 }
    set close [string first ");\n" $body $anchor]
    set connections [string range $body $anchor $close]
    if {![regexp "\\.$pin\\((\[^()\]+)\\)" $connections -> net]} { puts stderr "no pin $pin on $instance"; exit 1 }
    set net [string trim $net]
    set late [late_name $net]
    regsub "\\.$pin\\(\[^()\]+\\)" $connections ".$pin\($late\)" connections
    set body [string replace $body $anchor $close $connections]
} else {
    set net $target
    set late [late_name $net]
    set moved [regsub -all "\\((\\s*)[string map {[ \\[ ] \\]} $net](\\s*)\\)" $body "(\\1$late\\2)" body]
    if {!$moved} { puts stderr "no load on $net in $module"; exit 1 }
}

# the delay chain, declared after the port list and placed at the end
set wires {}
set cells {}
set previous $net
for {set index 0} {$index < $count} {incr index} {
    set next [expr {$index == $count - 1 ? $late : "${late}_$index"}]
    lappend wires " wire $next;"
    lappend cells " $cell ${late}_cell_$index (.A($previous), .Y($next));"
    set previous $next
}
set ports_end [string first ");\n" $body]
set body [string replace $body $ports_end $ports_end+2 ");\n[join $wires \n]\n"]
set body "[string trimright $body]\n[join $cells \n]\n"

set channel [open $output w]
puts -nonewline $channel [string range [string replace $text $start $finish $body] 1 end]
close $channel
puts "$output: $count $cell in front of [expr {[info exists instance] ? "$instance.$pin" : "the loads of $net"}] in $module"
