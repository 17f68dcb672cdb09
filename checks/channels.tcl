source flow/common/platform.tcl
source $env(DESIGN_CONFIG)
source checks/verdict.tcl

set channel_limit $env(CHANNEL_MAX_UM)
set partition_count $env(PARTITION_COUNT)
set partition_master $env(PARTITION)

read_lef $tech_lef
foreach file [cell_lefs] { read_lef $file }
foreach file $macro_lefs { read_lef $file }
read_def $env(LEVEL_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# partitions are the instances of the hardened master, taken left to right
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst isPlaced]]
}
set partitions [lsort -integer -index 1 $partitions]

set names [lmap partition $partitions { lindex $partition 0 }]
set bottoms [lsort -unique [lmap partition $partitions { lindex $partition 2 }]]
set unplaced [lmap partition $partitions { expr {[lindex $partition 5] ? [continue] : [lindex $partition 0]} }]
set one_row [expr {[llength $bottoms] == 1}]
if {[llength $partitions]} {
    set west [expr {([lindex $partitions 0 1] - [$die xMin]) / $dbu}]
    set east [expr {([$die xMax] - [lindex $partitions end 3]) / $dbu}]
    set south [expr {([lindex $bottoms 0] - [$die yMin]) / $dbu}]
    set strips [format "west end %.3f um, east end %.3f um, south strip %.3f um" $west $east $south]
} else {
    set strips "no strips"
}
verdict "partition row" [expr {[llength $partitions] == $partition_count && $one_row && ![llength $unplaced]}] \
    [format "%d of %d %s placed west to east: %s; %s; %s; %s" [llength $partitions] $partition_count \
        $partition_master [join $names { }] \
        [expr {$one_row ? "one row" : "[llength $bottoms] rows"}] $strips [file tail $env(LEVEL_DEF)]]

foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    set gap [expr {([lindex $right 1] - [lindex $left 3]) / $dbu}]
    verdict "channel [lindex $left 0]-[lindex $right 0]" [expr {$gap > 0 && $gap <= $channel_limit}] \
        [format "%.3f um (limit %s um)" $gap $channel_limit]
}
finish "channel check" $partition_count
