lassign $argv input output kept
if {![string is integer -strict $kept]} {
    puts stderr "usage: tclsh cut_spef.tcl IN OUT NETS"
    exit 2
}

set source [open $input]
set target [open $output w]
set nets 0
while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line] && [incr nets] > $kept} break
    puts $target $line
}
close $source
close $target
puts "$output: the first $kept nets of $input"
