package require json
source checks/verdict.tcl

set total_limit $env(IR_TOTAL_PCT)

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ir_drop_pct under [limits] of a level's limits file
proc level_limit {path} {
    set text [read_file $path]
    if {![regexp {(?:^|\n)\[limits\][^\n]*\n(.*?)(?:\n\[|$)} $text -> table]
        || ![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*(?:#.*)?$} $table -> limit]} {
        error "$path gives no ir_drop_pct under \[limits\]"
    }
    return $limit
}

# the worst drop of one level from its sign-off report and the drop of each
# rail from the items drop/NET, or a reason why there are none
proc level_drop {level path} {
    if {![file exists $path]} { return [list "" "no report $path" {}] }
    if {[catch {json::json2dict [read_file $path]} report]} { return [list "" "$path can't be read: $report" {}] }
    if {![dict exists $report top] || [dict get $report top] ne $level} {
        return [list "" "$path is not a report of $level" {}]
    }
    if {![dict exists $report checks ir]} { return [list "" "the ir check did not run in $path" {}] }
    set status [dict get $report checks ir status]
    if {$status ni {pass fail}} { return [list "" "the ir check ended as '$status' in $path" {}] }
    if {![dict exists $report checks ir figures ir_drop_pct value]} {
        return [list "" "the ir check of $path gives no ir_drop_pct" {}]
    }
    set drop [dict get $report checks ir figures ir_drop_pct value]
    if {![string is double -strict $drop]} { return [list "" "ir_drop_pct of $path is '$drop'" {}] }
    set rails {}
    foreach item [dict get $report checks ir items] {
        if {![regexp {^drop/(.+)$} [dict get $item name] -> net]} continue
        if {![regexp {^\s*([0-9.eE+-]+) %} [dict get $item text] -> rail_drop]
            || ![string is double -strict $rail_drop]} {
            return [list "" "the drop of $net can't be read from '[dict get $item text]' in $path" {}]
        }
        dict set rails $net $rail_drop
    }
    if {![dict size $rails]} { return [list "" "the ir check of $path gives no drop/NET item" {}] }
    list $drop "ir check $status in $path" $rails
}

set rail_drops {}
foreach level {rxb_port rxb_top} report [list $env(PORT_REPORT) $env(TOP_REPORT)] limits [list $env(PORT_LIMITS) $env(TOP_LIMITS)] {
    set limit [level_limit $limits]
    lassign [level_drop $level $report] drop text rails
    if {$drop eq ""} {
        verdict "ir $level" 0 "no figure: $text"
        continue
    }
    lappend rail_drops $rails
    set by_rail [lmap {net value} $rails { format "%s %.3f%%" $net $value }]
    verdict "ir $level" [expr {$drop <= $limit}] \
        [format "%.3f%% of the supply (limit %s%%), %s, %s" $drop $limit [join $by_rail {, }] $text]
}

# the partition's drop adds to the top's on the same rail
if {[llength $rail_drops] != 2} {
    verdict "ir sum" 0 "not formed, since a level has no figure"
    finish "ir share check" 3
}
lassign $rail_drops port_rails top_rails
set nets [lsort -unique [concat [dict keys $port_rails] [dict keys $top_rails]]]
foreach net $nets {
    if {![dict exists $port_rails $net] || ![dict exists $top_rails $net]} {
        verdict "ir sum $net" 0 "$net has a drop at one level only"
        continue
    }
    set port_drop [dict get $port_rails $net]
    set top_drop [dict get $top_rails $net]
    set sum [expr {$port_drop + $top_drop}]
    verdict "ir sum $net" [expr {$sum <= $total_limit}] \
        [format "%.3f%% + %.3f%% = %.3f%% (limit %s%%)" $port_drop $top_drop $sum $total_limit]
}
finish "ir share check" [expr {2 + [llength $nets]}]
