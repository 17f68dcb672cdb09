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

# the drop of one level from its sign-off report, or a reason why there is none
proc level_drop {level path} {
    if {![file exists $path]} { return [list "" "no report $path"] }
    if {[catch {json::json2dict [read_file $path]} report]} { return [list "" "$path can't be read: $report"] }
    if {![dict exists $report top] || [dict get $report top] ne $level} {
        return [list "" "$path is not a report of $level"]
    }
    if {![dict exists $report checks ir]} { return [list "" "the ir check did not run in $path"] }
    set status [dict get $report checks ir status]
    if {$status ni {pass fail}} { return [list "" "the ir check ended as '$status' in $path"] }
    if {![dict exists $report checks ir figures ir_drop_pct value]} {
        return [list "" "the ir check of $path gives no ir_drop_pct"]
    }
    set drop [dict get $report checks ir figures ir_drop_pct value]
    if {![string is double -strict $drop]} { return [list "" "ir_drop_pct of $path is '$drop'"] }
    list $drop "ir check $status in $path"
}

set drops {}
foreach level {rxb_port rxb_top} report [list $env(PORT_REPORT) $env(TOP_REPORT)] limits [list $env(PORT_LIMITS) $env(TOP_LIMITS)] {
    set limit [level_limit $limits]
    lassign [level_drop $level $report] drop text
    if {$drop eq ""} {
        verdict "ir $level" 0 "no figure: $text"
        continue
    }
    lappend drops $drop
    verdict "ir $level" [expr {$drop <= $limit}] [format "%.3f%% of the supply (limit %s%%), %s" $drop $limit $text]
}

if {[llength $drops] == 2} {
    set sum [expr {[lindex $drops 0] + [lindex $drops 1]}]
    verdict "ir sum" [expr {$sum <= $total_limit}] [format "%.3f%% (limit %s%%) from both levels" $sum $total_limit]
} else {
    verdict "ir sum" 0 "not formed, since a level has no figure"
}
finish "ir share check" 3
