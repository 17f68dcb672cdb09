# picture of a level from its DEF: macros, and either the density of the
# standard cells, which are too small to draw one by one at this scale, or
# the wires of the layers named in PICTURE_LAYERS
source flow/common/platform.tcl

read_lef $tech_lef
foreach file [cell_lefs] { read_lef $file }
foreach file $::env(LEVEL_LEFS) { read_lef $file }
read_def $::env(PLACED_DEF)

set shown {}
if {[info exists ::env(PICTURE_LAYERS)]} { set shown $::env(PICTURE_LAYERS) }
set options {}
if {![llength $shown]} { lappend options -display_option {{Heat Maps/Placement Density} true} }
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer [expr {$layer in $shown}]]
}
# with PICTURE_NETS=clock only the clock nets' wires are drawn
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) eq "clock"} {
    foreach kind {Signal Power Ground Reset {Tie off} Scan Analog} { lappend options -display_option [list Nets/$kind false] }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
