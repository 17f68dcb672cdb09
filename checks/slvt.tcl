source flow/common/platform.tcl
source $env(DESIGN_CONFIG)
source checks/verdict.tcl

set limit_pct $env(SLVT_LIMIT_PCT)

read_lef $tech_lef
foreach file [cell_lefs] { read_lef $file }
if {[info exists macro_lefs]} {
    foreach file $macro_lefs { read_lef $file }
}
read_def $env(LEVEL_DEF)
set block [ord::get_db_block]
set level [$block getName]

# Taps, fill and decap carry no logic and are all RVT here, so they are left
# out of both counts. Counted with the cells they would dilute the share, and
# the fill added after routing would hide any growth of SLVT.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP*}

proc tally {name master_name} {
    global physical_types
    upvar $name counts
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no LEF for master $master_name" }
    if {[$master isBlock]} {
        dict incr counts block:$master_name
        return
    }
    foreach pattern $physical_types {
        if {[string match $pattern [$master getType]]} {
            dict incr counts physical
            return
        }
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
        dict lappend counts unknown $master_name
        return
    }
    dict incr counts cells
    dict incr counts $flavour
}

proc share_text {counts} {
    set cells [dict get $counts cells]
    set shares [lmap flavour {SL L R} {
        format "%s %.2f%%" $flavour [expr {$cells ? 100.0 * [dict get $counts $flavour] / $cells : 0}]
    }]
    format "%d standard cells, %s" $cells [join $shares {, }]
}

proc empty_counts {} { dict create cells 0 R 0 L 0 SL 0 physical 0 unknown {} }

# own cells of the level
set own [empty_counts]
foreach inst [$block getInsts] { tally own [[$inst getMaster] getName] }
set cells [dict get $own cells]
set slvt [dict get $own SL]
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
set unknown [lsort -unique [dict get $own unknown]]
verdict "slvt $level" [expr {$cells > 0 && $share <= $limit_pct && ![llength $unknown]}] \
    [format "%.2f%% SLVT (limit %s%%): %s; %d taps, fill and decap left out; %s%s" \
        $share $limit_pct [share_text $own] [dict get $own physical] [file tail $env(LEVEL_DEF)] \
        [expr {[llength $unknown] ? "; no flavour for [join [lrange $unknown 0 4] {, }]" : ""}]]

# whole design, with every copy of each hardened partition counted in full
set partitions {}
foreach key [dict keys $own block:*] {
    set master [string range $key 6 end]
    if {![info exists sram_masters] || $master ni $sram_masters} { lappend partitions $master }
}
if {![llength $partitions]} { finish "slvt check" 1 }

set flat [dict remove $own unknown]
set copies {}
set missing {}
foreach partition $partitions {
    set count [dict get $own block:$partition]
    if {![info exists env(PORT_DEF)] || $env(PORT_DEF) eq ""} {
        lappend missing "$count copies of $partition without its DEF"
        continue
    }
    lassign [def_components $env(PORT_DEF)] design text pairs
    if {$design ne $partition} {
        lappend missing "$count copies of $partition, but $env(PORT_DEF) holds $design"
        continue
    }
    set master [[ord::get_db] findMaster $partition]
    regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
    if {$x1 - $x0 != [$master getWidth] || $y1 - $y0 != [$master getHeight]} {
        lappend missing "the die of $env(PORT_DEF) differs from the abstract of $partition"
    }
    set inner [empty_counts]
    foreach {line name master} $pairs { tally inner $master }
    if {[llength [dict get $inner unknown]]} {
        lappend missing "$partition has cells of no flavour"
    }
    foreach key {cells R L SL physical} {
        dict set flat $key [expr {[dict get $flat $key] + $count * [dict get $inner $key]}]
    }
    lappend copies "$count x $partition ([share_text $inner] in [file tail $env(PORT_DEF)])"
}
set cells [dict get $flat cells]
set share [expr {$cells ? 100.0 * [dict get $flat SL] / $cells : 100.0}]
verdict "slvt $level flat" [expr {![llength $missing] && $share <= $limit_pct}] \
    [format "%.2f%% SLVT (limit %s%%): %s over %s and %s%s" \
        $share $limit_pct [share_text $flat] $level [join $copies {, }] \
        [expr {[llength $missing] ? "; [join $missing {; }]" : ""}]]
finish "slvt check" 2
