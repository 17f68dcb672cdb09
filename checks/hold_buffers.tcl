# the top's hold buffers by the class of path that they pad: each buffer is
# followed through the buffers after it to the pins that it feeds
source flow/common/platform.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "FAIL $name is not set"; exit 1 }
    return $::env($name)
}

read_lef $tech_lef
foreach file [cell_lefs] { read_lef $file }
foreach file [setting LEVEL_LEFS] { read_lef $file }
read_def [setting ROUTED_DEF]
set block [ord::get_db_block]

proc is_hold {inst} { string match hold* [$inst getName] }

proc sink_class {iterm} {
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    regsub {\[\d+\]$} $pin {} bus
    if {[regexp {^u_port\d+$} $name]} { return "partition $bus" }
    if {[[$inst getMaster] isBlock]} { return "SRAM $bus" }
    if {[[$inst getMaster] isSequential]} { return "top register $pin" }
    return "top logic"
}

set classes {}
set buffers 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr buffers
    # the first buffer of a chain is counted for the chain's sinks
    set found {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] { dict set found "output port" 1 }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_hold [$iterm getInst]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } else {
                dict set found [sink_class $iterm] 1
            }
        }
    }
    set class [join [lsort [dict keys $found]] " + "]
    if {$class eq ""} { set class "no sink" }
    dict incr classes $class
}

set lines [list [format "%-48s %8s" class buffers]]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    lappend lines [format "%-48s %8d" $class $count]
}
lappend lines [format "%-48s %8d" total $buffers]
set channel [open [setting REPORT] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {!$buffers} { puts "FAIL no hold buffer found"; exit 1 }
