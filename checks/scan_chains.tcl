#!/usr/bin/env tclsh
# usage: scan_chains.tcl TOP PLUSARG_FILE NETLIST...
# For each chain N it writes the scan flops on the chain's clock
# (+chainN_flops), those met along SI from scan_out[N] back to scan_in[N]
# (+chainN_traced, -1 when the walk breaks off) and the parity of the
# inverting stages on that walk (+chainN_invert). Flops on clk_s count for
# chain 1, on clk_f for chain 2 and all others for chain 0.

set output_pins {Y QN Q GCLK CON SN H L}

proc fail {message} {
    puts stderr "scan_chains: $message"
    exit 2
}

# bits of a connection, most significant first
proc expand {module expression} {
    global width
    set expression [string trim $expression]
    if {$expression eq ""} { return {} }
    if {[string index $expression 0] eq "\{"} {
        set bits {}
        foreach part [split [string range $expression 1 end-1] ,] {
            lappend bits {*}[expand $module $part]
        }
        return $bits
    }
    if {[regexp {^(\d+)'[bB]([01xXzZ_]+)$} $expression -> size digits]} {
        set digits [string map {_ ""} $digits]
        return [lmap digit [split [format "%${size}s" $digits] ""] { expr {$digit eq " " ? "const:0" : "const:$digit"} }]
    }
    if {[regexp {^(\d+)'[hHdD]} $expression -> size]} {
        fail "constant $expression in $module is not handled"
    }
    if {[string index $expression 0] eq "\\"} { return [list $expression] }
    if {[regexp {^([A-Za-z_][\w$]*)\[(\d+)\]$} $expression]} { return [list $expression] }
    if {[regexp {^([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$} $expression -> name msb lsb]} {
        return [range_bits $name $msb $lsb]
    }
    if {[regexp {^[A-Za-z_][\w$]*$} $expression]} {
        if {[info exists width($module,$expression)]} {
            return [range_bits $expression {*}$width($module,$expression)]
        }
        return [list $expression]
    }
    fail "connection '$expression' in $module is not handled"
}

proc range_bits {name msb lsb} {
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set index $msb} {1} {incr index $step} {
        lappend bits "$name\[$index\]"
        if {$index == $lsb} break
    }
    return $bits
}

proc read_netlist {path} {
    global modules width direction ports instances master connection pins
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {//[^\n]*} $text "" text
    regsub -all {/\*.*?\*/} $text "" text
    regsub -all {\mendmodule\M} $text "endmodule;" text
    # escaped names end at white space, which is folded to one blank here
    regsub -all {(\\\S+)\s+} $text "\\1 " text

    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {[regexp {^module\s+(\S+?)\s*(\(|$)} $statement -> module]} {
            lappend modules $module
            set ports($module) {}
            set instances($module) {}
            continue
        }
        if {$statement eq "endmodule"} { set module ""; continue }
        if {$module eq ""} { fail "$path: text outside a module: [string range $statement 0 60]" }
        if {[regexp {^(input|output|inout|wire|reg|supply0|supply1)\s+(.*)$} $statement -> kind rest]} {
            set bounds {}
            if {[regexp {^\[(\d+):(\d+)\]\s*(.*)$} $rest -> msb lsb rest]} { set bounds [list $msb $lsb] }
            foreach name [split $rest ,] {
                set name [string trim $name]
                if {[llength $bounds]} { set width($module,$name) $bounds }
                if {$kind in {input output inout}} {
                    set bits [expr {[llength $bounds] ? [range_bits $name {*}$bounds] : [list $name]}]
                    foreach bit $bits {
                        set direction($module,$bit) $kind
                        lappend ports($module) $bit
                    }
                }
            }
            continue
        }
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            foreach to [expand $module $left] from [expand $module $right] {
                if {$to eq "" || $from eq ""} { fail "$path: widths differ in assign $left = $right" }
                set driver($module,$to) [list assign $from]
            }
            continue
        }
        if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
            lappend instances($module) $name
            set master($module,$name) $cell
            set pins($module,$name) {}
            foreach {- pin expression} [regexp -all -inline {\.([\w$]+)\s*\(([^()]*)\)} $body] {
                set connection($module,$name,$pin) [expand $module $expression]
                lappend pins($module,$name) $pin
            }
            continue
        }
        fail "$path: statement not understood in $module: [string range $statement 0 80]"
    }
}

# drivers are found once all modules are known, since a submodule may be
# defined after its first use
proc index_drivers {} {
    global modules instances master connection pins driver direction output_pins
    foreach module $modules {
        foreach name $instances($module) {
            set cell $master($module,$name)
            foreach pin $pins($module,$name) {
                set bits $connection($module,$name,$pin)
                if {$cell in $modules} {
                    set port_bits [port_bits $cell $pin]
                    if {[llength $port_bits] != [llength $bits]} { fail "$module.$name.$pin: [llength $bits] bits on a port of [llength $port_bits]" }
                    foreach bit $bits port_bit $port_bits {
                        if {$direction($cell,$port_bit) eq "output"} {
                            set driver($module,$bit) [list sub $name $port_bit]
                        }
                    }
                } elseif {$pin in $output_pins} {
                    foreach bit $bits { set driver($module,$bit) [list cell $name $pin] }
                }
            }
        }
    }
}

proc port_bits {module pin} {
    global width ports
    if {[info exists width($module,$pin)]} { return [range_bits $pin {*}$width($module,$pin)] }
    if {$pin ni $ports($module)} { fail "$module has no port $pin" }
    return [list $pin]
}

proc is_scan_flop {module name} {
    global connection
    return [info exists connection($module,$name,SI)]
}

proc pin_bit {module name pin} {
    global connection
    if {![info exists connection($module,$name,$pin)]} { return "" }
    return [lindex $connection($module,$name,$pin) 0]
}

# walks back from an output port bit; returns {flops inversions start error}
proc trace {module port_bit} {
    global traced direction driver master modules connection
    if {[info exists traced($module,$port_bit)]} { return $traced($module,$port_bit) }
    set flops 0
    set inversions 0
    set net $port_bit
    set seen [dict create]
    while {1} {
        if {[dict exists $seen $net]} { set result [list $flops $inversions "" "loop at net $net"]; break }
        dict set seen $net 1
        if {[info exists direction($module,$net)] && $direction($module,$net) eq "input"} {
            set result [list $flops $inversions $net ""]
            break
        }
        if {![info exists driver($module,$net)]} {
            set result [list $flops $inversions "" "net $net in $module has no driver"]
            break
        }
        lassign $driver($module,$net) kind name pin
        if {$kind eq "assign"} { set net $name; continue }
        if {$kind eq "sub"} {
            set cell $master($module,$name)
            lassign [trace $cell $pin] sub_flops sub_inversions start error
            incr flops $sub_flops
            incr inversions $sub_inversions
            if {$error ne ""} { set result [list $flops $inversions "" "$name: $error"]; break }
            set bits $connection($module,$name,[regsub {\[\d+\]$} $start ""])
            set net [lindex $bits [lsearch -exact [port_bits $cell [regsub {\[\d+\]$} $start ""]] $start]]
            continue
        }
        set cell $master($module,$name)
        if {[is_scan_flop $module $name] && $pin in {Q QN}} {
            incr flops
            if {$pin eq "QN"} { incr inversions }
            set net [pin_bit $module $name SI]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            set net [pin_bit $module $name A]
        } elseif {[regexp {^(INV|CKINV)} $cell]} {
            incr inversions
            set net [pin_bit $module $name A]
        } else {
            set result [list $flops $inversions "" "chain passes through $cell $name in $module"]
            break
        }
        if {[string match const:* $net]} {
            set result [list $flops $inversions "" "scan input of $name in $module is tied to [string range $net 6 end]"]
            break
        }
    }
    set traced($module,$port_bit) $result
    return $result
}

proc clock_root {module net} {
    global rooted direction driver master
    set start $net
    if {[info exists rooted($module,$start)]} { return $rooted($module,$start) }
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists direction($module,$net)] && $direction($module,$net) eq "input"} { set root $net; break }
        if {![info exists driver($module,$net)]} { set root "undriven net $net"; break }
        lassign $driver($module,$net) kind name pin
        if {$kind eq "assign"} { set net $name; continue }
        if {$kind eq "sub"} { set root "output of $name"; break }
        set cell $master($module,$name)
        if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
            set net [pin_bit $module $name A]
        } elseif {[regexp {^ICG} $cell]} {
            set net [pin_bit $module $name CLK]
        } else {
            set root "$cell $name"
            break
        }
    }
    if {![info exists root]} { set root "clock tree deeper than 64" }
    set rooted($module,$start) $root
    return $root
}

# scan flops per chain, by the clock port that reaches them
proc count_flops {module} {
    global counted instances master modules
    if {[info exists counted($module)]} { return $counted($module) }
    set counts {0 0 0}
    set roots [dict create]
    set unscanned 0
    foreach name $instances($module) {
        set cell $master($module,$name)
        if {$cell in $modules} {
            set counts [lmap mine $counts theirs [count_flops $cell] { expr {$mine + $theirs} }]
            continue
        }
        if {![is_scan_flop $module $name]} {
            if {[regexp {^(DFF|DHL|DLL|SDF)} $cell]} { incr unscanned }
            continue
        }
        set root [clock_root $module [pin_bit $module $name CLK]]
        dict incr roots $root
        set chain [expr {$root eq "clk_s" ? 1 : $root eq "clk_f" ? 2 : 0}]
        lset counts $chain [expr {[lindex $counts $chain] + 1}]
    }
    dict for {root count} $roots {
        puts "$module: $count scan flops clocked from $root"
    }
    if {$unscanned} { puts "$module: $unscanned registers or latches without a scan input, on no chain" }
    set counted($module) $counts
    return $counts
}

lassign $argv top plusarg_file
set netlists [lrange $argv 2 end]
if {![llength $netlists]} { fail "usage: scan_chains.tcl TOP PLUSARG_FILE NETLIST..." }

set modules {}
foreach path $netlists {
    if {![file readable $path]} { fail "can't read $path" }
    read_netlist $path
}
if {$top ni $modules} { fail "no module $top in $netlists" }
index_drivers

set counts [count_flops $top]
set plusargs {}
for {set chain 0} {$chain < 3} {incr chain} {
    lassign [trace $top "scan_out\[$chain\]"] flops inversions start error
    if {$error eq "" && $start ne "scan_in\[$chain\]"} { set error "chain starts at $start" }
    set expected [lindex $counts $chain]
    if {$error eq ""} {
        puts "chain $chain: $expected flops on its clock, $flops along SI, $inversions inverting stages"
        lappend plusargs "+chain${chain}_traced=$flops"
    } else {
        puts "chain $chain: $expected flops on its clock, walk broken after $flops flops: $error"
        lappend plusargs "+chain${chain}_traced=-1"
    }
    lappend plusargs "+chain${chain}_flops=$expected" "+chain${chain}_invert=[expr {$inversions % 2}]"
}

set handle [open $plusarg_file w]
puts $handle [join $plusargs \n]
close $handle
