source flow/common/platform.tcl
source checks/verdict.tcl

proc setting {name} {
    if {![info exists ::env($name)]} { error "$name is not set" }
    return $::env($name)
}

# NAME=VALUE words, in their order; an unset list is empty
proc pairs {name} {
    set result {}
    if {![info exists ::env($name)]} { return {} }
    foreach word $::env($name) {
        if {![regexp {^([^=]+)=(.+)$} $word -> key value]} { error "$name: '$word' is not NAME=VALUE" }
        lappend result $key $value
    }
    return $result
}

set level [setting LEVEL]
if {![llength [pairs RESET_SYNCS]] && ![llength [pairs SCAN_ENDS]]} { error "neither RESET_SYNCS nor SCAN_ENDS is set" }
set netlist [setting NETLIST]
if {![file readable $netlist]} { error "$netlist cannot be read" }

read_lef $tech_lef
foreach file [cell_lefs] { read_lef $file }
foreach file [setting LEVEL_LEFS] { read_lef $file }
read_verilog $netlist
link_design $level
set block [ord::get_db_block]

# walks
# Only buffers and inverters are passed through. Any other cell ends a walk
# and is judged as a sink.
proc repeater {inst} {
    regexp {^(BUF|HB|INV|CKINVDC)[0-9a-z]*_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_iterms {inst direction} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal]} { lappend result $iterm }
    }
    return $result
}

# sinks reached from a net: pins of other cells and ports, with the
# repeaters passed
proc sinks {net} {
    set found {}
    set visited {}
    set pending [list $net]
    set repeaters 0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} { lappend found "port:[$bterm getName]" }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[repeater $inst]} {
                incr repeaters
                foreach output [signal_iterms $inst Output] {
                    if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } else {
                lappend found [pin_name $iterm]
            }
        }
    }
    list [lsort -unique $found] $repeaters
}

# the source of a net back through repeaters: a port or a cell's output
# pin, with the count of inverters passed
proc source_of {net} {
    set inverters 0
    set repeaters 0
    while {$repeaters < 1000} {
        if {$net eq "NULL"} { return [list "none" $inverters $repeaters] }
        set drivers {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend drivers "port:[$bterm getName]" }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
        if {[llength $drivers] != 1} { return [list "[llength $drivers] drivers on [$net getName]" $inverters $repeaters] }
        set driver [lindex $drivers 0]
        if {[string match port:* $driver]} { return [list $driver $inverters $repeaters] }
        set inst [$driver getInst]
        if {![repeater $inst]} { return [list [pin_name $driver] $inverters $repeaters] }
        incr repeaters
        if {[string match INV* [[$inst getMaster] getName]] || [string match CKINV* [[$inst getMaster] getName]]} { incr inverters }
        set inputs [signal_iterms $inst Input]
        if {[llength $inputs] != 1} { return [list "[$inst getName] has [llength $inputs] inputs" $inverters $repeaters] }
        set net [[lindex $inputs 0] getNet]
    }
    return [list "a loop of repeaters" $inverters $repeaters]
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { return "NULL" }
    return [$bterm getNet]
}

# registers of a synchronizer, found by the names that synthesis gives them
proc sync_register {path stage} {
    global block
    set pattern "^[string map {. \\.} $path]\\.${stage}(\\$\\S*|_reg)?$"
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# reset pins
# Every sink of a reset pin must be the D pin of a synchronizer's first
# stage, or a partition pin named in PARTITION_PINS, behind which the
# partition's own run of this check looks.
set expected [dict create]
foreach {pin path} [pairs RESET_SYNCS] {
    set registers [sync_register $path stage1]
    if {[llength $registers] == 1} {
        dict lappend expected $pin "[[lindex $registers 0] getName]/D"
    } else {
        dict lappend expected $pin "$path.stage1/D ([llength $registers] registers of that name)"
    }
}
foreach {pin sink} [pairs PARTITION_PINS] { dict lappend expected $pin $sink }

foreach pin [dict keys $expected] {
    set net [port_net $pin]
    if {$net eq "NULL"} {
        verdict "reset pin $pin" 0 "no port or no net"
        continue
    }
    lassign [sinks $net] found repeaters
    set wanted [lsort -unique [dict get $expected $pin]]
    set extra [lmap sink $found { expr {$sink in $wanted ? [continue] : $sink} }]
    set missing [lmap sink $wanted { expr {$sink in $found ? [continue] : $sink} }]
    set ok [expr {![llength $extra] && ![llength $missing]}]
    set text "[llength $found] sinks through $repeaters repeaters"
    if {[llength $extra]} { append text ", not a first stage: [join $extra { }]" }
    if {[llength $missing]} { append text ", not reached: [join $missing { }]" }
    if {$ok} { append text ": [join $found { }]" }
    verdict "reset pin $pin" $ok $text
}

# first stages
# In shift mode scan_en selects SI, so the reset pin's path to D is judged
# by nothing; scan_en must therefore reach SE without inversion. The first
# stage may feed its own second stage and, through SI, the next register of
# its chain, and nothing else, since a second reader could resolve a
# metastable value differently.
foreach {pin path} [pairs RESET_SYNCS] {
    set first [sync_register $path stage1]
    if {[llength $first] != 1} {
        verdict "scan select $path" 0 "[llength $first] registers named $path.stage1"
        verdict "first stage $path" 0 "[llength $first] registers named $path.stage1"
        continue
    }
    set first [lindex $first 0]

    set select [$first findITerm SE]
    if {$select eq "NULL"} {
        verdict "scan select $path" 0 "[[$first getMaster] getName] has no SE pin"
    } else {
        lassign [source_of [$select getNet]] source inverters repeaters
        verdict "scan select $path" [expr {$source eq "port:scan_en" && $inverters % 2 == 0}] \
            "SE from $source through $repeaters repeaters, $inverters of them inverting"
    }

    set second [sync_register $path rst_sync]
    set stage_two [expr {[llength $second] == 1 ? "[[lindex $second 0] getName]/D" : "$path.rst_sync/D"}]
    set found {}
    set repeaters 0
    foreach output [signal_iterms $first Output] {
        if {[$output getNet] eq "NULL"} continue
        lassign [sinks [$output getNet]] reached count
        lappend found {*}$reached
        incr repeaters $count
    }
    set other [lmap sink $found {
        expr {$sink eq $stage_two || [string match */SI $sink] ? [continue] : $sink}
    }]
    set ok [expr {$stage_two in $found && ![llength $other]}]
    set text "reaches [llength $found] pins through $repeaters repeaters"
    if {$stage_two ni $found} { append text ", not its second stage $stage_two" }
    if {[llength $other]} { append text ", also [join $other { }]" }
    if {$ok} { append text ": [join $found { }]" }
    verdict "first stage $path" $ok $text
}

# scan outputs
# The functional mode cuts the paths to these ports. Each must carry only
# the end of its chain, through repeaters, and nothing in the level may read
# it. For "register" the end is the output of a flop of the level. The
# repeaters may be shared with the flop's functional loads, whose paths stay
# timed.
foreach {port end} [pairs SCAN_ENDS] {
    set net [port_net $port]
    if {$net eq "NULL"} {
        verdict "scan end $port" 0 "no port or no net"
        continue
    }
    lassign [source_of $net] source inverters repeaters
    if {$end eq "register"} {
        set flop [$block findInst [file dirname $source]]
        set good [expr {$flop ne "NULL" && [regexp {^(Q|QN)$} [file tail $source]]
            && [string match *DF* [[$flop getMaster] getName]]}]
    } else {
        set good [expr {$source eq $end}]
    }
    set readers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]} }]
    set text "driven by $source through $repeaters repeaters"
    if {[llength $readers]} { append text ", also read by [join $readers { }]" }
    verdict "scan end $port" [expr {$good && ![llength $readers]}] $text
}

finish "exception paths $level" [expr {[llength [pairs RESET_SYNCS]] + [dict size $expected] + [llength [pairs SCAN_ENDS]] / 2}]
