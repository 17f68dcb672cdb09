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

# a list of words; an unset list is empty
proc words {name} {
    if {![info exists ::env($name)]} { return {} }
    return $::env($name)
}

set level [setting LEVEL]
if {![llength [pairs RESET_SYNCS]] && ![llength [pairs SCAN_ENDS]] && ![llength [words SCAN_FLOPS]]} {
    error "none of RESET_SYNCS, SCAN_ENDS and SCAN_FLOPS is set"
}
set netlist [setting NETLIST]
if {![file readable $netlist]} { error "$netlist cannot be read" }

# the timer's fanout needs the cells' timing arcs
set input_ports [expr {[llength [words DATA_PORTS]] + [llength [words CHAIN_PORTS]]}]
if {$input_ports} {
    foreach file [corner_libs slow] { read_liberty $file }
}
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
# pin, with the count of inverters passed and their names
proc source_of {net} {
    set inverters 0
    set repeaters 0
    set inverting {}
    while {$repeaters < 1000} {
        if {$net eq "NULL"} { return [list "none" $inverters $repeaters $inverting] }
        set drivers {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend drivers "port:[$bterm getName]" }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
        if {[llength $drivers] != 1} { return [list "[llength $drivers] drivers on [$net getName]" $inverters $repeaters $inverting] }
        set driver [lindex $drivers 0]
        if {[string match port:* $driver]} { return [list $driver $inverters $repeaters $inverting] }
        set inst [$driver getInst]
        if {![repeater $inst]} { return [list [pin_name $driver] $inverters $repeaters $inverting] }
        incr repeaters
        if {[string match INV* [[$inst getMaster] getName]] || [string match CKINV* [[$inst getMaster] getName]]} {
            incr inverters
            lappend inverting [$inst getName]
        }
        set inputs [signal_iterms $inst Input]
        if {[llength $inputs] != 1} { return [list "[$inst getName] has [llength $inputs] inputs" $inverters $repeaters $inverting] }
        set net [[lindex $inputs 0] getNet]
    }
    return [list "a loop of repeaters" $inverters $repeaters $inverting]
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

# scan selects
# Each mode cuts the scan flop input that scan_en deselects there, which is
# right only where SE carries scan_en itself. SE must be driven from the
# port through buffers alone: an inverter fails even where a second one
# restores the polarity, and so do a tie, any other cell and a net with
# more than one driver or none.
proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set select_sources [dict create]
proc select_source {iterm} {
    global block select_sources
    if {$iterm eq "NULL"} { return {0 "no such pin"} }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {0 "unconnected"} }
    if {![dict exists $select_sources [$net getName]]} {
        lassign [source_of $net] source inverters repeaters inverting
        set text "from $source"
        if {[regexp {^(.+)/[^/]+$} $source -> name] && [set inst [$block findInst $name]] ne "NULL"} {
            append text " ([[$inst getMaster] getName])"
        }
        append text " through $repeaters repeaters"
        if {$inverters} { append text ", $inverters of them inverting: [join $inverting { }]" }
        dict set select_sources [$net getName] [list [expr {$source eq "port:scan_en" && !$inverters}] $text]
    }
    dict get $select_sources [$net getName]
}

set scan_flop_masters [words SCAN_FLOPS]
if {[llength $scan_flop_masters]} {
    set total 0
    set proved 0
    foreach inst [$block getInsts] {
        if {![matches $scan_flop_masters [[$inst getMaster] getName]]} continue
        incr total
        lassign [select_source [$inst findITerm SE]] ok text
        if {$ok} {
            incr proved
        } else {
            verdict "scan flop [$inst getName]" 0 "SE $text"
        }
    }
    verdict "scan flops" [expr {$total && $proved == $total}] \
        "$proved of $total take SE from scan_en through buffers alone"
}

# partition selects
# The partition's own run proves its scan flops from its scan_en pin on.
# A block with a scan_en pin that is not listed fails.
set select_pins [words SELECT_PINS]
foreach pin $select_pins {
    set inst [$block findInst [file dirname $pin]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
    lassign [select_source $iterm] ok text
    verdict "select pin $pin" $ok $text
}
if {[llength $select_pins]} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm scan_en] eq "NULL"} continue
        if {"[$inst getName]/scan_en" ni $select_pins} {
            verdict "select pin [$inst getName]/scan_en" 0 "a partition's scan_en pin left out of SELECT_PINS"
        }
    }
}

# partition inputs
# The top cuts the partition's data pins in shift mode, where the partition
# cuts D of its scan flops except the synchronizers' first stages, and its
# scan_in pins in functional mode, where the partition cuts SI. This holds
# only if every path from such a port ends at such a pin. The timer's fanout
# is traced through any logic, not the repeater walk, because crd_in reaches
# its registers through the pick and the top's cut takes those paths too.
if {$input_ports} {
    if {![llength $scan_flop_masters]} { error "DATA_PORTS and CHAIN_PORTS need SCAN_FLOPS" }
    set first_stages [dict create]
    if {[llength [words DATA_PORTS]]} {
        foreach pin [get_fanout -from [get_ports [setting FIRST_STAGE_PORTS]] -flat -endpoints_only -trace_arcs all] {
            dict set first_stages [get_full_name $pin] 1
        }
    }
    set inputs_total 0
    set inputs_proved 0
    foreach {list wanted} {DATA_PORTS D CHAIN_PORTS SI} {
        foreach pattern [words $list] {
            set ports [get_ports -quiet $pattern]
            if {![llength $ports]} {
                verdict "input $pattern" 0 "no such port"
                continue
            }
            set reached 0
            set unread 0
            set wrong {}
            foreach port $ports {
                set endpoints [get_fanout -from $port -flat -endpoints_only -trace_arcs all]
                if {![llength $endpoints]} { incr unread }
                set other {}
                foreach endpoint $endpoints {
                    set name [get_full_name $endpoint]
                    if {[$endpoint is_top_level_port]} {
                        lappend other "port:$name"
                        continue
                    }
                    set master [get_property [get_cells -of_objects $endpoint] ref_name]
                    if {![matches $scan_flop_masters $master] || [get_property $endpoint lib_pin_name] ne $wanted} {
                        lappend other "$name ($master)"
                    } elseif {[dict exists $first_stages $name]} {
                        lappend other "$name (a first stage)"
                    } else {
                        incr reached
                    }
                }
                incr inputs_total
                if {[llength $other]} {
                    lappend wrong "[get_full_name $port] to [join $other {, }]"
                } else {
                    incr inputs_proved
                }
            }
            set text "[llength $ports] ports reach $reached $wanted pins of scan flops"
            if {$unread} { append text ", $unread reach nothing" }
            if {[llength $wrong]} { append text ", also [join $wrong {; }]" }
            verdict "input $pattern" [expr {![llength $wrong]}] $text
        }
    }
    verdict "partition inputs" [expr {$inputs_total && $inputs_proved == $inputs_total}] \
        "$inputs_proved of $inputs_total ports reach only the scan flop input that their mode cuts"
}

set owed [expr {[llength [pairs RESET_SYNCS]] + [dict size $expected] + [llength [pairs SCAN_ENDS]] / 2}]
incr owed [expr {([llength $scan_flop_masters] > 0) + [llength $select_pins]}]
incr owed [expr {[llength [words DATA_PORTS]] + [llength [words CHAIN_PORTS]] + ($input_ports > 0)}]
finish "exception paths $level" $owed
