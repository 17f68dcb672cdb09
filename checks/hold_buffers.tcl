source flow/common/platform.tcl
source $env(DESIGN_CONFIG)

proc fail {text} {
    global design
    puts [format "%-5s %-24s %s" FAIL "hold $design" $text]
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

# inputs
set def_file [setting LEVEL_DEF]
set report_file [setting REPORT]
set lef_files [list $tech_lef {*}[cell_lefs]]
if {[info exists env(LEVEL_LEFS)]} { lappend lef_files {*}$env(LEVEL_LEFS) }
set lib_files [corner_libs typical]
foreach file [concat $lef_files $lib_files [list $def_file]] {
    if {![file isfile $file] || ![file readable $file]} { fail "cannot read $file" }
}
foreach file $lef_files { read_lef $file }
if {[catch {read_def $def_file} message]} { fail "cannot read $def_file: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $def_file" }
if {[$block getName] ne $design} { fail "$def_file holds [$block getName], not $design" }
set dbu [$block getDbUnitsPerMicron]

# buffers are told by their Liberty function, so that whatever buffer the
# repair picks is followed
foreach file $lib_files { read_liberty $file }
set buffer_masters {}
foreach cell [get_lib_cells */*] {
    if {[$cell is_buffer]} { dict set buffer_masters [get_name $cell] 1 }
}

proc is_hold {inst} { string match hold* [$inst getName] }
proc is_buffer {inst} { dict exists $::buffer_masters [[$inst getMaster] getName] }

proc signal_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    return {none {}}
}

proc bus {name} {
    regsub {\[\d+\]$} $name {} name
    return $name
}

proc sink_class {iterm} {
    global design
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$design eq "rxb_top"} {
        if {[regexp {^u_port\d+$} [$inst getName]]} { return "partition [bus $pin]" }
        if {[$master isBlock]} { return "SRAM [bus $pin]" }
        if {[$master isSequential]} { return "top register $pin" }
        return "top logic"
    }
    if {[string match ICG* [$master getName]]} {
        return [expr {$pin eq "ENA" ? "clock-gate enable" : "clock-gate $pin"}]
    }
    if {[$master isSequential]} { return "register $pin" }
    return "logic"
}

proc source_class {inst} {
    while 1 {
        set net [signal_net $inst Input]
        if {$net eq "NULL"} { return "unconnected" }
        lassign [driver $net] kind inst
        if {$kind eq "port"} { return "port [bus $inst]" }
        if {$kind eq "none"} { return "undriven" }
        if {[is_hold $inst] || [is_buffer $inst]} continue
        if {[[$inst getMaster] isSequential]} { return "register" }
        return "logic"
    }
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {wide([$master getWidth]) * [$master getHeight]}
}

# level totals
# taps, decaps and fillers carry no logic and are counted apart
set totals {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind blocks
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set kind taps
    } elseif {$type eq "CORE_SPACER"} {
        set kind [expr {[string match DECAP* [$master getName]] ? "decaps" : "fillers"}]
    } else {
        set kind cells
    }
    dict incr totals $kind,count
    dict incr totals $kind,area [cell_area $inst]
}

# hold cells by master
set holds {}
set masters {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    dict set holds [$inst getName] [cell_area $inst]
    dict incr masters [[$inst getMaster] getName],count
    dict incr masters [[$inst getMaster] getName],area [cell_area $inst]
}

# hold cells by chain
# A chain starts at a hold cell that no hold cell drives and takes in the
# hold cells that it drives. Its sinks are looked for through other buffers
# as well, so that a port's own buffer counts as the port, and a hold cell
# behind such a buffer starts a chain of its own.
set classes {}
set counted {}
foreach name [dict keys $holds] {
    set inst [$block findInst $name]
    set net [signal_net $inst Input]
    if {$net ne "NULL"} {
        lassign [driver $net] kind driver_inst
        if {$kind eq "inst" && [is_hold $driver_inst]} continue
    }

    set chain [list $name]
    set sinks {}
    set seen {}
    set queue [list [signal_net $inst Output] 1]
    while {[llength $queue]} {
        set queue [lassign $queue net in_chain]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { dict set sinks "output port" 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold $load] && $in_chain} {
                lappend chain [$load getName]
                lappend queue [signal_net $load Output] 1
            } elseif {[is_hold $load] || [is_buffer $load]} {
                lappend queue [signal_net $load Output] 0
            } else {
                dict set sinks [sink_class $iterm] 1
            }
        }
    }

    set feeds [join [lsort [dict keys $sinks]] " + "]
    if {$feeds eq ""} { set feeds "no sink" }
    if {$design eq "rxb_top"} {
        set class [list $feeds]
    } else {
        set class [list [source_class $inst] $feeds]
    }
    foreach member $chain {
        dict incr classes $class,count
        dict incr classes $class,area [dict get $holds $member]
        dict set counted $member 1
    }
}

# report
proc um2 {area} { format %.2f [expr {$area / double($::dbu) / $::dbu}] }
proc figure {figures key} { expr {[dict exists $figures $key] ? [dict get $figures $key] : 0} }

# rows of figures kept as NAME,count and NAME,area, largest area first
proc rows {figures} {
    set rows {}
    foreach key [dict keys $figures *,count] {
        set name [string range $key 0 end-6]
        lappend rows [list $name [dict get $figures $name,count] [dict get $figures $name,area]]
    }
    lmap row [lsort -real -decreasing -index 2 $rows] { lreplace $row 2 2 [um2 [lindex $row 2]] }
}

set hold_count [dict size $holds]
set hold_area [::tcl::mathop::+ 0 {*}[dict values $holds]]
set cell_count [figure $totals cells,count]
set cell_area [figure $totals cells,area]

# a partition's classes name the chain's source and sinks in two columns
set class_rows [rows $classes]
if {$design ne "rxb_top"} {
    set source_width [::tcl::mathfunc::max 6 {*}[lmap row $class_rows { string length [lindex $row 0 0] }]]
    set class_rows [lmap row $class_rows { lreplace $row 0 0 [format "%-*s  %s" $source_width {*}[lindex $row 0]] }]
    set class_header [format "%-*s  %s" $source_width source feeds]
} else {
    set class_rows [lmap row $class_rows { lreplace $row 0 0 [lindex $row 0 0] }]
    set class_header feeds
}
set total_row [list total $hold_count [um2 $hold_area]]
set class_total [list $total_row]
if {$design ne "rxb_top"} {
    set ingress {}
    foreach key [dict keys $classes "\{port *"] { dict incr ingress [lindex [split $key ,] end] [dict get $classes $key] }
    set class_total [list [list "ingress total" [figure $ingress count] [um2 [figure $ingress area]]] $total_row]
}
set level_rows [list [list "standard cells" $cell_count [um2 $cell_area]] [list "hold cells" $hold_count [um2 $hold_area]]]
if {$cell_count} {
    lappend level_rows [list "hold share" [format %.1f%% [expr {100.0 * $hold_count / $cell_count}]] \
        [format %.1f%% [expr {100.0 * $hold_area / $cell_area}]]]
}
foreach kind {taps decaps fillers blocks} {
    if {[dict exists $totals $kind,count]} {
        lappend level_rows [list $kind [dict get $totals $kind,count] [um2 [dict get $totals $kind,area]]]
    }
}
set tables [list \
    [concat [list [list $class_header cells "area um2"]] $class_rows $class_total] \
    [concat [list [list cell cells "area um2"]] [rows $masters] [list $total_row]] \
    [concat [list [list level instances "area um2"]] $level_rows]]

set width 0
foreach table $tables {
    foreach row $table { set width [expr {max($width, [string length [lindex $row 0]])}] }
}
set lines [list "hold cells of $design in [file normalize $def_file]"]
foreach table $tables {
    lappend lines ""
    foreach row $table { lappend lines [format "%-*s  %9s  %10s" $width {*}$row] }
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {!$hold_count} { fail "no hold cell in $def_file" }
if {[dict size $counted] != $hold_count} {
    fail "[expr {$hold_count - [dict size $counted]}] hold cells in no chain"
}
