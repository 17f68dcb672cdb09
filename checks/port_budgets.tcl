package require json
source checks/verdict.tcl

# rounding, 1 fs
set tolerance_ns 1e-6

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Tcl has no TOML reader, so Python's turns each file into JSON
proc read_toml {path} {
    set script {import json, sys, tomllib; json.dump(tomllib.load(open(sys.argv[1], "rb")), sys.stdout)}
    if {[catch {exec $::env(PYTHON) -c $script $path} text]} {
        error "$path not read: [lindex [split [string trim $text] \n] end]"
    }
    json::json2dict $text
}

proc nested {data args} {
    if {[dict exists $data {*}$args]} { return [dict get $data {*}$args] }
    return {}
}

# [[timing.port]] entries of a configuration and of the files it includes,
# which hold the specification's part, the included ones first
proc port_figures {path {source implementation}} {
    set config [read_toml $path]
    set figures {}
    foreach include [nested $config include] {
        lappend figures {*}[port_figures $include specification]
    }
    foreach entry [nested $config timing port] {
        lappend figures [dict replace $entry source $source]
    }
    return $figures
}

# ports of the top
proc top_ports {design} {
    set top [dict get $design top]
    set declaration [format {\mmodule\s+%s\s*\(([^;]*)\);} $top]
    set header ""
    foreach pattern [dict get $design files] {
        foreach path [lsort [glob -nocomplain $pattern]] {
            if {[regexp $declaration [read_file $path] -> header]} break
        }
        if {$header ne ""} break
    }
    if {$header eq ""} { error "no source of [dict get $design files] declares module $top" }
    regsub -all {//[^\n]*} $header {} header

    set ports {}
    foreach declaration [split $header ,] {
        if {![regexp {^\s*(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$} $declaration \
                -> direction high low name]} {
            error "port declaration of $top not read: [string trim $declaration]"
        }
        if {$high eq ""} {
            dict set ports $name [list $direction $name]
            continue
        }
        for {set bit [expr {max($high, $low)}]} {$bit >= min($high, $low)} {incr bit -1} {
            dict set ports "$name\[$bit\]" [list $direction $name]
        }
    }
    return $ports
}

# SDC stubs
# Each takes the words of its command, keeps what concerns the top's ports,
# and stops at an option it does not know, so that nothing is misread.
proc parse_words {command words flags} {
    set found {}
    set rest {}
    while {[llength $words]} {
        set words [lassign $words word]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {![dict exists $flags $word]} { error "$command: option $word is not read by the port budget check" }
            if {[dict get $flags $word]} {
                set words [lassign $words value]
                dict set found $word $value
            } else {
                dict set found $word 1
            }
        } else {
            lappend rest $word
        }
    }
    list $found $rest
}

proc ignored {args} { return "" }

proc match_ports {pattern} {
    global ports
    if {[dict exists $ports $pattern]} { return [list $pattern] }
    if {![regexp {[*?]} $pattern]} { return {} }
    lsearch -all -inline -glob [dict keys $ports] [string map {[ \\[ ] \\]} $pattern]
}

proc only_ports {objects} {
    global ports
    lmap object $objects { expr {[dict exists $ports $object] ? $object : [continue]} }
}

proc get_ports {args} {
    lassign [parse_words get_ports $args {-quiet 0}] flags patterns
    set found {}
    foreach pattern [concat {*}$patterns] {
        set matched [match_ports $pattern]
        if {![llength $matched] && ![dict exists $flags -quiet]} { error "get_ports: $pattern matches no port of the top" }
        lappend found {*}$matched
    }
    return $found
}

proc all_inputs {} { port_direction input }
proc all_outputs {} { port_direction output }
proc port_direction {direction} {
    global ports
    dict keys [dict filter $ports script {name entry} { expr {[lindex $entry 0] eq $direction} }]
}

# No netlist is read: a cell search finds nothing and a pin stands for its name.
proc get_cells {args} {
    lassign [parse_words get_cells $args {-quiet 0 -hierarchical 0 -filter 1 -of_objects 1}] flags patterns
    if {![dict exists $flags -quiet]} { error "get_cells: the port budget check reads no netlist" }
    return {}
}

proc get_pins {args} {
    lassign [parse_words get_pins $args {-quiet 0 -hierarchical 0 -filter 1 -of_objects 1}] flags patterns
    if {[dict exists $flags -of_objects]} {
        if {[llength [dict get $flags -of_objects]]} { error "get_pins: the port budget check reads no netlist" }
        return {}
    }
    concat {*}$patterns
}

proc get_lib_cells {args} { concat {*}$args }
proc get_full_name {object} { return $object }

proc get_clocks {args} {
    global mode_state
    set found {}
    foreach pattern [concat {*}$args] {
        set matched [lsearch -all -inline -glob [dict keys [dict get $mode_state clocks]] $pattern]
        if {![llength $matched]} { error "get_clocks: no clock $pattern" }
        lappend found {*}$matched
    }
    return $found
}

proc create_clock {args} {
    global mode_state
    lassign [parse_words create_clock $args {-name 1 -period 1 -waveform 1 -add 0}] flags sources
    set sources [concat {*}$sources]
    set name [expr {[dict exists $flags -name] ? [dict get $flags -name] : [lindex $sources 0]}]
    dict set mode_state clocks $name 1
    foreach port [only_ports $sources] { dict set mode_state clock_ports $port $name }
}

proc create_generated_clock {args} {
    global mode_state
    lassign [parse_words create_generated_clock $args {-name 1 -source 1 -master_clock 1 -edges 1 -edge_shift 1
        -divide_by 1 -multiply_by 1 -invert 0 -add 0 -combinational 0}] flags sources
    if {![dict exists $flags -name]} { error "create_generated_clock: no -name" }
    dict set mode_state clocks [dict get $flags -name] 1
}

proc set_case_analysis {value objects} {
    global mode_state
    foreach port [only_ports $objects] { dict set mode_state constants $port $value }
}

proc set_input_delay {args} { port_delay input {*}$args }
proc set_output_delay {args} { port_delay output {*}$args }

# delays: {direction,port,side {clock {value reference}}}
proc port_delay {direction args} {
    global mode_state ports
    lassign [parse_words set_${direction}_delay $args {-clock 1 -reference_pin 1 -max 0 -min 0 -add_delay 0}] flags rest
    if {[llength $rest] != 2} { error "set_${direction}_delay: expected a delay and ports, got '$rest'" }
    lassign $rest value targets
    if {![string is double -strict $value]} { error "set_${direction}_delay: delay '$value' is not a number" }
    if {![dict exists $flags -clock]} { error "set_${direction}_delay $value: no -clock" }
    set clock [dict get $flags -clock]
    set reference [nested $flags -reference_pin]
    set sides [lmap side {max min} { expr {[dict exists $flags -$side] ? $side : [continue]} }]
    if {![llength $sides]} { set sides {max min} }
    foreach target $targets {
        if {![dict exists $ports $target]} { error "set_${direction}_delay: $target is not a port of the top" }
        foreach side $sides {
            set key $direction,$target,$side
            if {![dict exists $flags -add_delay] || ![dict exists $mode_state delays $key]} {
                dict set mode_state delays $key {}
            }
            dict set mode_state delays $key $clock [list $value $reference]
        }
    }
}

proc set_false_path {args} {
    global mode_state
    lassign [parse_words set_false_path $args {-setup 0 -hold 0 -from 1 -to 1 -through 1}] flags rest
    if {[llength $rest]} { error "set_false_path: unexpected '$rest'" }
    set whole [expr {![dict exists $flags -setup] && ![dict exists $flags -hold] && ![dict exists $flags -through]}]
    foreach port [only_ports [nested $flags -from]] {
        if {$whole} { dict set mode_state cut input,$port 1 }
        if {[dict exists $flags -hold]} { dict set mode_state hold_cut $port 1 }
    }
    if {$whole} {
        foreach port [only_ports [nested $flags -to]] { dict set mode_state cut output,$port 1 }
    }
}

proc set_max_delay {args} {
    global mode_state
    lassign [parse_words set_max_delay $args {-from 1 -to 1 -through 1 -ignore_clock_latency 0}] flags rest
    if {[llength $rest] != 1} { error "set_max_delay: expected one delay, got '$rest'" }
    foreach port [only_ports [nested $flags -from]] { dict set mode_state bound $port [lindex $rest 0] }
}

set stubs {
    get_ports get_pins get_cells get_clocks get_lib_cells get_full_name all_inputs all_outputs
    create_clock create_generated_clock set_case_analysis set_input_delay set_output_delay
    set_false_path set_max_delay
}
set ignored_commands {set_clock_uncertainty set_timing_derate set_driving_cell set_load}

# one mode's constraints in an interpreter of their own, with the mode's
# variables as Tcl and environment variables, as the sign-off gives them
proc read_mode {mode files variables} {
    global mode_state stubs ignored_commands
    set mode_state {clocks {} clock_ports {} constants {} delays {} cut {} hold_cut {} bound {}}
    set sdc [interp create]
    foreach command $stubs { interp alias $sdc $command {} $command }
    foreach command $ignored_commands { interp alias $sdc $command {} ignored }
    set variables [dict merge $variables [list SIGNOFF_MODE $mode SIGNOFF_ROLE slow]]
    dict for {name value} $variables {
        $sdc eval [list set ::$name $value]
        $sdc eval [list set ::env($name) $value]
    }
    set status [catch {
        foreach file $files { $sdc eval [list source $file] }
    } message]
    dict for {name value} $variables { $sdc eval [list unset -nocomplain ::env($name)] }
    interp delete $sdc
    if {$status} { error "$mode: $message" }
    return $mode_state
}

# figures
proc figure_for {mode direction port} {
    global figures ports
    set base [lindex [dict get $ports $port] 1]
    set index 0
    foreach entry $figures {
        incr index
        if {![dict exists $entry ${direction}_ns]} continue
        if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} continue
        foreach pattern [dict get $entry name] {
            if {[string match $pattern $base] || [string match [string map {[ \\[ ] \\]} $pattern] $port]} {
                return [list $index $entry]
            }
        }
    }
    return {}
}

proc ns {value} {
    set text [string trimright [string trimright [format %.6f $value] 0] .]
    expr {$text eq "-0" ? "0" : $text}
}

proc same {value figure} {
    expr {abs($value - $figure) <= $::tolerance_ns}
}

proc delay_text {delays direction port} {
    set values {}
    foreach side {max min} {
        if {![dict exists $delays $direction,$port,$side]} {
            lappend values [list "-$side none" ""]
            continue
        }
        dict for {clock entry} [dict get $delays $direction,$port,$side] {
            lassign $entry value reference
            lappend values [list "-$side [ns [expr {$value * $::time_ns}]]" \
                [expr {$reference eq "" ? $clock : "$clock at $reference"}]]
        }
    }
    set places [lsort -unique [lmap value $values { expr {[lindex $value 1] eq "" ? [continue] : [lindex $value 1]} }]]
    if {![llength $places]} { return "" }
    if {[llength $places] == 1} { return "[join [lmap value $values { lindex $value 0 }] " "] ns, [lindex $places 0]" }
    join [lmap value $values { expr {[lindex $value 1] eq "" ? [lindex $value 0] : "[lindex $value 0] ([lindex $value 1])"} }] " "
}

# PASS or FAIL of one port with the reason, and the index of its figure
proc judge {mode state direction port} {
    global resets time_ns
    set delays [dict get $state delays]
    set other [expr {$direction eq "input" ? "output" : "input"}]
    if {[dict exists $delays $other,$port,max] || [dict exists $delays $other,$port,min]} {
        return [list 0 "$other delay on an $direction port" [lindex [figure_for $mode $direction $port] 0]]
    }
    set found [expr {[dict exists $delays $direction,$port,max] || [dict exists $delays $direction,$port,min]}]
    lassign [figure_for $mode $direction $port] index entry

    # reset pins
    if {$direction eq "input" && [lindex [dict get $::ports $port] 1] in $resets} {
        set values {}
        foreach side {max min} {
            lappend values {*}[lmap entry [dict values [nested $delays input,$port,$side]] { lindex $entry 0 }]
        }
        set bound [nested $state bound $port]
        set ok [expr {[llength $values] == 2 && [same [lindex $values 0] 0] && [same [lindex $values 1] 0]
            && $bound ne "" && [dict exists $state hold_cut $port]}]
        set text "asynchronous reset, no figure applies: delay 0 required,"
        append text [expr {$bound eq "" ? " no set_max_delay" : " set_max_delay [ns [expr {$bound * $time_ns}]] ns"}]
        append text [expr {[dict exists $state hold_cut $port] ? ", hold check cut" : ", hold check kept"}]
        return [list $ok $text ""]
    }

    # clocks and constants
    if {!$found} {
        if {[dict exists $state clock_ports $port]} {
            return [list 1 "clock source of [dict get $state clock_ports $port], no budget" ""]
        }
        if {[dict exists $state constants $port]} {
            return [list 1 "held at [dict get $state constants $port] by case analysis, no budget" ""]
        }
        if {$index ne ""} { return [list 0 "no delay, figure [figure_text $entry $direction]" $index] }
        return [list 0 "neither a delay nor a figure" ""]
    }

    if {$index eq ""} {
        if {[dict exists $state cut $direction,$port]} {
            return [list 1 "no figure, every path cut by set_false_path, so no budget" ""]
        }
        return [list 0 "no figure covers it" ""]
    }

    # budgets against the figure
    lassign [dict get $entry ${direction}_ns] low high
    set ok 1
    foreach side {max min} figure [list $high $low] {
        if {![dict exists $delays $direction,$port,$side]} {
            set ok 0
            continue
        }
        dict for {clock value} [dict get $delays $direction,$port,$side] {
            if {![dict exists $state clocks $clock] || ![same [expr {[lindex $value 0] * $time_ns}] $figure]} { set ok 0 }
        }
    }
    list $ok "figure [figure_text $entry $direction]" $index
}

proc figure_text {entry direction} {
    lassign [dict get $entry ${direction}_ns] low high
    format "-max %s -min %s ns (%s, %s)" [ns $high] [ns $low] [join [dict get $entry name] " "] [dict get $entry source]
}

# bits of one bus as ranges, in the order given
proc port_names {bits} {
    set buses {}
    foreach bit $bits {
        if {[regexp {^(.*)\[(\d+)\]$} $bit -> bus index]} {
            dict lappend buses $bus $index
        } else {
            dict set buses $bit {}
        }
    }
    set names {}
    dict for {bus indices} $buses {
        if {![llength $indices]} {
            lappend names $bus
            continue
        }
        set indices [lsort -integer -decreasing -unique $indices]
        set high [set low [lindex $indices 0]]
        foreach index [lrange $indices 1 end] {
            if {$index == $low - 1} {
                set low $index
                continue
            }
            lappend names [expr {$high == $low ? "$bus\[$high\]" : "$bus\[$high:$low\]"}]
            set high [set low $index]
        }
        lappend names [expr {$high == $low ? "$bus\[$high\]" : "$bus\[$high:$low\]"}]
    }
    join $names " "
}

# $NAME of the configuration's [vars]
proc expand {value variables} {
    foreach word [regexp -all -inline {\$\w+} $value] {
        set name [string range $word 1 end]
        if {![dict exists $variables $name]} { error "no variable $name for '$value'" }
        set value [string map [list $word [dict get $variables $name]] $value]
    }
    return $value
}

if {[catch {
    set time_ns $env(SDC_TIME_NS)
    set config_path $env(CONFIG)
    set swaps {}
    foreach pair $env(SDC_SWAP) {
        lassign [split $pair =] original copy
        dict set swaps $original $copy
    }
    set defines {}
    foreach pair $env(DEFINES) {
        lassign [split $pair =] name value
        dict set defines $name $value
    }

    set config [read_toml $config_path]
    set figures [port_figures $config_path]
    set design [json::json2dict [read_file [dict get $config design]]]
    set ports [top_ports $design]
    set resets [lmap reset [concat [list [nested $design reset]] [nested $design more_resets]] {
        expr {[dict exists $reset port] ? [dict get $reset port] : [continue]}
    }]
    set variables [dict merge [nested $config vars] $defines]
    set modes [nested $config mode]
    if {![llength $modes]} { error "$config_path has no \[\[mode\]\]" }

    set states {}
    foreach mode $modes {
        set name [dict get $mode name]
        set files [lmap file [dict get $mode sdc] {
            if {[dict exists $swaps $file]} {
                set copy [dict get $swaps $file]
                dict unset swaps $file
                set copy
            } else {
                set file
            }
        }]
        set mode_variables [dict map {key value} [nested $mode vars] { expand $value $variables }]
        dict set states $name [read_mode $name $files $mode_variables]
    }
    if {[dict size $swaps]} { error "no mode reads [join [dict keys $swaps] {, }]" }
} message]} {
    puts "port budgets not read: $message"
    puts "port budgets: FAIL"
    exit 1
}

# port groups
dict for {mode state} $states {
    foreach direction {input output} {
        set groups {}
        set exact {}
        set bound_figures {}
        dict for {port entry} $ports {
            lassign $entry port_direction
            if {$port_direction ne $direction} continue
            lassign [judge $mode $state $direction $port] ok reason index
            if {$index ne ""} { dict set bound_figures $index 1 }
            set found [delay_text [dict get $state delays] $direction $port]

            # the slices of one budget differ only in their partition
            set key [list $ok [regsub -all {\d+/} $found {*/}] $reason]
            dict lappend groups $key $port
            dict set exact $key $found 1
        }
        dict for {key members} $groups {
            lassign $key ok found reason
            if {[dict size [dict get $exact $key]] == 1} { set found [lindex [dict keys [dict get $exact $key]] 0] }
            set found [expr {$found eq "" ? "" : "$found; "}]
            verdict "$mode $direction" $ok "[port_names $members]: $found$reason"
        }

        # a figure that binds no port
        set index 0
        foreach entry $figures {
            incr index
            if {![dict exists $entry ${direction}_ns]} continue
            if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} continue
            if {![dict exists $bound_figures $index]} {
                verdict "$mode $direction" 0 "figure [figure_text $entry $direction] reaches no port"
            }
        }
    }
}

if {$misses} {
    puts "port budgets: FAIL"
    exit 1
}
puts "port budgets: PASS"
