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
set power_file [setting POWER_TABLE]
file delete -force $report_file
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

# power at TT, read from the level's sign-off table when it is there
# The table drops the escapes of bus names, so the layout's names are
# matched without them.
proc plain {inst} { string map {\\ {}} [$inst getName] }

set power {}
set power_read [file exists $power_file]
if {$power_read} {
    if {![file isfile $power_file] || ![file readable $power_file]} { fail "cannot read $power_file" }
    set channel [open $power_file]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    if {[lindex $lines 0] ne [join {instance cell internal_w switching_w leakage_w total_w} \t]} {
        fail "bad header in $power_file"
    }
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        lassign $fields name cell
        set parsed [expr {[llength $fields] == 6 && $name ne "" && $cell ne ""}]
        foreach field [lrange $fields 2 end] {
            if {![string is double -strict $field]} { set parsed 0 }
        }
        if {!$parsed} { fail "line $number of $power_file not parsed" }
        if {[dict exists $power $name]} { fail "$name twice in $power_file" }
        dict set power $name [list $cell [lindex $fields 5]]
    }

    # the table must be of this layout, or its total is not the level's
    set layout {}
    foreach inst [$block getInsts] { dict set layout [plain $inst] [[$inst getMaster] getName] }
    set checks [list \
        "hold cells in $power_file not in $def_file" [dict keys $power hold*] $layout \
        "hold cells of $def_file not in $power_file" [dict keys $layout hold*] $power \
        "instances in $power_file not in $def_file" [dict keys $power] $layout \
        "instances of $def_file not in $power_file" [dict keys $layout] $power]
    foreach {text names other} $checks {
        set missing [lmap name $names { if {[dict exists $other $name]} continue; set name }]
        if {[llength $missing]} { fail "$text: [llength $missing] ([lindex [lsort $missing] 0] first)" }
    }
    set changed [lmap name [dict keys $layout] {
        if {[lindex [dict get $power $name] 0] eq [dict get $layout $name]} continue
        set name
    }]
    if {[llength $changed]} {
        fail "instances with another cell in $power_file: [llength $changed] ([lindex [lsort $changed] 0] first)"
    }
}
set level_power [::tcl::mathop::+ 0.0 {*}[lmap entry [dict values $power] { lindex $entry 1 }]]
if {$power_read && $level_power <= 0} { fail "no power in $power_file" }

proc watts {inst} {
    if {!$::power_read} { return 0.0 }
    lindex [dict get $::power [plain $inst]] 1
}
proc figure {figures key} { expr {[dict exists $figures $key] ? [dict get $figures $key] : 0} }
proc add {name key value} {
    upvar $name figures
    dict set figures $key [expr {[figure $figures $key] + $value}]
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
    add totals $kind,power [watts $inst]
}

# hold cells by master
set holds {}
set masters {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set master [[$inst getMaster] getName]
    dict set holds [$inst getName] [list [cell_area $inst] [watts $inst]]
    dict incr masters $master,count
    dict incr masters $master,area [cell_area $inst]
    add masters $master,power [watts $inst]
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
        lassign [dict get $holds $member] area watts
        dict incr classes $class,count
        dict incr classes $class,area $area
        add classes $class,power $watts
        dict set counted $member 1
    }
}

# report
proc um2 {area} { format %.2f [expr {$area / double($::dbu) / $::dbu}] }
proc mw {watts} { format %.4f [expr {1000.0 * $watts}] }
proc share {part whole} { format %.1f%% [expr {100.0 * $part / $whole}] }

# a row of NAME's figures, kept as NAME,count, NAME,area and NAME,power
proc row {name figures} {
    set row [list $name [figure $figures $name,count] [um2 [figure $figures $name,area]]]
    if {$::power_read} { lappend row [mw [figure $figures $name,power]] }
    return $row
}
proc rows {figures} {
    set names [lmap key [dict keys $figures *,count] { string range $key 0 end-6 }]
    set order [lsort -real -decreasing -index 1 [lmap name $names { list $name [dict get $figures $name,area] }]]
    lmap entry $order { row [lindex $entry 0] $figures }
}

set hold_count [dict size $holds]
set hold_figures [dict create total,count $hold_count]
foreach entry [dict values $holds] {
    lassign $entry area watts
    dict incr hold_figures total,area $area
    add hold_figures total,power $watts
}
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
set total_row [row total $hold_figures]
set class_total [list $total_row]
if {$design ne "rxb_top"} {
    set ingress {}
    foreach key [dict keys $classes "\{port *"] {
        add ingress "ingress total,[lindex [split $key ,] end]" [dict get $classes $key]
    }
    set class_total [list [row "ingress total" $ingress] $total_row]
}

# the share of power is of the whole level, taps and blocks included
set level_rows [list [lreplace [row cells $totals] 0 0 "standard cells"] [lreplace $total_row 0 0 "hold cells"]]
if {$cell_count} {
    set share_row [list "hold share" [share $hold_count $cell_count] [share [figure $hold_figures total,area] $cell_area]]
    if {$power_read} { lappend share_row [share [figure $hold_figures total,power] $level_power] }
    lappend level_rows $share_row
}
foreach kind {taps decaps fillers blocks} {
    if {[dict exists $totals $kind,count]} { lappend level_rows [row $kind $totals] }
}
set header [list cells "area um2"]
set columns "%-*s  %9s  %10s"
if {$power_read} {
    lappend header "power mW"
    append columns "  %9s"
}
set tables [list \
    [concat [list [list $class_header {*}$header]] $class_rows $class_total] \
    [concat [list [list cell {*}$header]] [rows $masters] [list $total_row]] \
    [concat [list [list level instances {*}[lrange $header 1 end]]] $level_rows]]

set width 0
foreach table $tables {
    foreach row $table { set width [expr {max($width, [string length [lindex $row 0]])}] }
}
set lines [list "hold cells of $design in [file normalize $def_file]"]
if {$power_read} {
    lappend lines "power at TT from [file normalize $power_file], [mw $level_power] mW for the level"
} else {
    lappend lines "power not read: no table at [file normalize $power_file]"
}
foreach table $tables {
    lappend lines ""
    foreach row $table { lappend lines [format $columns $width {*}$row] }
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {!$hold_count} { fail "no hold cell in $def_file" }
if {[dict size $counted] != $hold_count} {
    fail "[expr {$hold_count - [dict size $counted]}] hold cells in no chain"
}
