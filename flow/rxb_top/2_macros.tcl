source flow/common/stage.tcl
open_stage 1_floorplan
source flow/rxb_top/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

proc index_in {pattern name} {
    if {![regexp $pattern $name -> index]} { error "no index in $name by $pattern" }
    return $index
}

# pin centre of a master, in um from its origin
proc pin_x {master_name pin_name} {
    set master [[ord::get_db] findMaster $master_name]
    set box [[lindex [[$master findMTerm $pin_name] getMPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# partitions, port 0 at the west
foreach inst [instances_of rxb_port] {
    set index [index_in {u_port(\d+)} [$inst getName]]
    place_macro -macro_name [$inst getName] -location [list [port_x $index] $port_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set port_inst($index) $inst
}
if {[array size port_inst] != $port_count} { error "found [array size port_inst] partitions, not $port_count" }

# SRAM columns
# the pin channel stands over the middle of the partition, where its write
# bus and read requests leave the north edge
foreach inst [instances_of fakeram7_64x256] {
    set name [$inst getName]
    set data_inst([index_in $bank_pattern $name],[index_in $data_pattern $name]) $inst
}
foreach inst [instances_of fakeregfile_128x64] {
    set name [$inst getName]
    if {![regexp $header_pattern $name]} { error "$name is no header bank" }
    set header_inst([index_in $bank_pattern $name]) $inst
}
for {set index 0} {$index < $port_count} {incr index} {
    foreach key [list $index,0 $index,1] {
        if {![info exists data_inst($key)]} { error "no data bank $key" }
    }
    if {![info exists header_inst($index)]} { error "no header bank $index" }

    set middle [expr {[port_x $index] + $port_width / 2}]
    set bank_a [snap_down [expr {$middle - $pin_channel / 2 - $data_width}] $sram_x_grid]
    set bank_b [snap_up [expr {$middle + $pin_channel / 2}] $sram_x_grid]
    set header [snap_up [expr {$bank_b + $data_width + $header_gap}] $sram_x_grid]
    if {$bank_a < [port_x $index] || $header + $header_width > [port_x $index] + $port_width} {
        error "the SRAM column of port $index overhangs its partition"
    }
    place_macro -macro_name [$data_inst($index,0) getName] -location [list $bank_a $sram_y] -orientation MY -exact
    place_macro -macro_name [$data_inst($index,1) getName] -location [list $bank_b $sram_y] -orientation R0 -exact
    place_macro -macro_name [$header_inst($index) getName] -location [list $header $sram_y] -orientation R0 -exact
    foreach inst [list $data_inst($index,0) $data_inst($index,1) $header_inst($index)] {
        $inst setPlacementStatus FIRM
    }
}

check_macros

# rows and taps
# endcaps are taps too, so that the short rows in the channels between the
# partitions and beside the header banks still hold one
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# clock gate sets
# each partition's three gates stand side by side in the first row above its
# clock pins, in the order of the pins, so that the divided clocks leave
# through the same cell at the same place as clk_x; taps keep their sites
set gate_y [expr {$port_top + $macro_halo_y}]
set gate_row ""
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == round($gate_y * $dbu)} { set gate_row $row }
}
if {$gate_row eq ""} { error "no row at $gate_y um for the clock gates" }
set taps {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] == round($gate_y * $dbu)} { lappend taps [$box xMin] [$box xMax] }
    if {[regexp $gate_pattern [$inst getName] -> index] && [regexp {u_gate_([xsf])} [$inst getName] -> kind]
        && [[$inst getMaster] isCore]} {
        set gate($index,$kind) $inst
    }
}
for {set index 0} {$index < $port_count} {incr index} {
    set x [snap_up [expr {[port_x $index] + [pin_x rxb_port clk_x]}] $site_width]
    foreach kind {x s f} {
        if {![info exists gate($index,$kind)]} { error "no clk_$kind gate for port $index" }
        set inst $gate($index,$kind)
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        foreach {low high} $taps {
            if {round($x * $dbu) < $high && $low < round(($x + $width) * $dbu)} {
                set x [snap_up [expr {$high / double($dbu)}] $site_width]
            }
        }
        place_inst -name [$inst getName] -location [list $x $gate_y] -orientation [$gate_row getOrient] -status FIRM
        set x [expr {$x + $width}]
    }
}

save_stage 2_macros
