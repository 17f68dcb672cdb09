source flow/common/stage.tcl

read_physical
read_libraries slow
read_verilog [setting NETLIST]
link_design $design
read_constraints $func_sdc
check_constraints

# outline
# the die is the outline fixed at RTL freeze, and the starting utilization
# that it gives this netlist is checked once the taps are in
lassign $outline die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
    error "a core of $core_width x $core_height um is not a whole number of rows and sites"
}

# cell area after every flop has become its scan twin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[info exists scan_twin([$master getName])]} {
        set twin [$db findMaster $scan_twin([$master getName])]
        set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    }
}
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites" \
    $die_width $die_height $core_width $core_height $rows $sites]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

# pins
source flow/common/pins.tcl

set south {}
for {set lane 0} {$lane < 32} {incr lane} {
    lappend south {*}[lane_bits $lane {hit_data fill_data fill_data@256}] hit_mask\[$lane\]
    if {$lane == 15} {
        lappend south hit_valid hit_ready {*}[bits hit_header] fill_valid fill_credit {*}[bits fill_header]
    }
}

set north_west {}
for {set lane 0} {$lane < 16} {incr lane} {
    lappend north_west {*}[lane_bits $lane {wr_data}] wr_header\[$lane\]
}
lappend north_west wr_valid {*}[bits wr_entry] wr_data_en {*}[lrange [bits wr_header] 32 end] \
    rd_valid {*}[bits rd_entry] rd_data_en
set north_east [list xb_valid xb_grant {*}[bits xb_entry] {*}[bits crd_in] rst_x_req]
for {set lane 16} {$lane < 32} {incr lane} {
    lappend north_east {*}[lane_bits $lane {wr_data}] wr_header\[$lane\]
}
set clocks {clk_x clk_s clk_f}

set west [list test_mode scan_en {*}[bits scan_in] {*}[bits scan_out] rst_s_n rst_f_n]

check_pin_plan [concat $south $north_west $clocks $north_east $west]

set middle [expr {$die_width / 2}]
set half_span [expr {$north_span * $die_width / 2}]
place_edge south $south_layer $south_margin [expr {$die_width - $south_margin}] $south
place_edge north $north_layer [expr {$middle - $half_span}] [expr {$middle - $clock_gap}] $north_west
place_edge north $north_layer [expr {$middle - $clock_gap / 2}] [expr {$middle + $clock_gap / 2}] $clocks
place_edge north $north_layer [expr {$middle + $clock_gap}] [expr {$middle + $half_span}] $north_east
place_edge west $west_layer [expr {$die_height / 4}] [expr {3 * $die_height / 4}] $west

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# starting utilization
set tap_master [$db findMaster $tap_cell]
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + [$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
    }
}
set utilization [expr {($cell_area + $scan_area + $tap_area) / ($core_width * $core_height)}]
puts [format "starting utilization %.2f%% (cells %.1f, scan twins %.1f, taps %.1f um2)" \
    [expr {100 * $utilization}] $cell_area $scan_area $tap_area]
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
    error [format "starting utilization %.2f%% in the fixed outline is more than %.0f point off its target of %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}] [expr {100 * $core_utilization}]]
}

check_macros
save_stage 1_floorplan
