source flow/common/platform.tcl
source $env(DESIGN_CONFIG)
source checks/verdict.tcl

set aspect_target $env(ASPECT_TARGET)
set aspect_tolerance_pct $env(ASPECT_TOLERANCE_PCT)
set start_target_pct $env(START_UTILIZATION_PCT)
set start_tolerance_pct $env(START_UTILIZATION_TOLERANCE_PCT)

read_lef $tech_lef
foreach file [cell_lefs] { read_lef $file }
read_def $env(LEVEL_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]

# cell area without fill and decap, taps included
proc cell_area {name master_name} {
    upvar $name areas
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no LEF for master $master_name" }
    if {[$master isBlock]} { error "$master_name is a macro, and the partition holds none" }
    set area [expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}]
    if {[$master getType] eq "CORE_SPACER"} {
        dict set areas spacer [expr {[dict get $areas spacer] + $area}]
    } else {
        dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
    if {[string match SDF* $master_name]} { dict incr areas scan }
}

# outline
set aspect [expr {$die_width / $die_height}]
set aspect_error_pct [expr {100.0 * abs($aspect / $aspect_target - 1.0)}]
verdict "outline [$block getName]" [expr {$aspect_error_pct <= $aspect_tolerance_pct}] \
    [format "die %.3f x %.3f um, %.1f um2, %.4f to 1 (target %s to 1 within %s%%) in %s" \
        $die_width $die_height [expr {$die_width * $die_height}] $aspect $aspect_target $aspect_tolerance_pct \
        [file tail $env(LEVEL_DEF)]]

# starting utilization, on the floorplan after scan replacement
lassign [def_components $env(START_DEF)] design text pairs
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
set same_die [expr {$x0 == [$die xMin] && $y0 == [$die yMin] && $x1 == [$die xMax] && $y1 == [$die yMax]}]
verdict "outline kept" $same_die \
    [format "die of %s %.3f x %.3f um, final %.3f x %.3f um" [file tail $env(START_DEF)] \
        [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}] $die_width $die_height]

# the core at the floorplan is the box around its rows
set row_pattern {^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;}
set rows [regexp -all -inline -line $row_pattern $text]
if {![llength $rows]} { error "$env(START_DEF) has no rows" }
set row_dbu [expr {round($row_height * $dbu)}]
set left {}
set bottom {}
set right {}
set top {}
foreach {line x y count step} $rows {
    lappend left $x
    lappend bottom $y
    lappend right [expr {$x + $count * $step}]
    lappend top [expr {$y + $row_dbu}]
}
set start_core_area [expr {([tcl::mathfunc::max {*}$right] - [tcl::mathfunc::min {*}$left])
                           * ([tcl::mathfunc::max {*}$top] - [tcl::mathfunc::min {*}$bottom]) / ($dbu * $dbu)}]
set start [dict create cells 0.0 spacer 0.0 scan 0]
foreach {line name master} $pairs { cell_area start $master }
set start_pct [expr {100.0 * [dict get $start cells] / $start_core_area}]

set final [dict create cells 0.0 spacer 0.0 scan 0]
foreach inst [$block getInsts] { cell_area final [[$inst getMaster] getName] }
set final_pct [expr {100.0 * [dict get $final cells] / $core_area}]
verdict "starting utilization" [expr {abs($start_pct - $start_target_pct) <= $start_tolerance_pct
                                      && [dict get $start scan] > 0 && [dict get $start spacer] == 0}] \
    [format "%.2f%% (target %s%%, at most %s point off): %.1f of %.1f um2 with %d scan flops in %s; final %.2f%% (%.1f of %.1f um2, fill and decap left out)" \
        $start_pct $start_target_pct $start_tolerance_pct [dict get $start cells] $start_core_area \
        [dict get $start scan] [file tail $env(START_DEF)] $final_pct [dict get $final cells] $core_area]
finish "outline check" 3
