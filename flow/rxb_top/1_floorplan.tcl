source flow/common/stage.tcl

read_physical
foreach file $macro_lefs { read_lef $file }
read_libraries slow
foreach file $macro_libs { read_liberty $file }
read_verilog [setting NETLIST]
link_design $design
read_constraints $func_sdc
source flow/rxb_top/checks.tcl
check_top_constraints

source flow/rxb_top/plan.tcl

# derivation
puts [format "partition %.3f x %.3f um, pitch %.3f um, channels %.3f um, end margins %.3f um" \
    $port_width $port_height $port_pitch $channel $edge_margin]
puts [format "width: 2 x %.3f + 7 x %.3f + %.3f = %.3f um" $edge_margin $port_pitch $port_width $die_width]
puts [format "SRAM column: 2 x %.2f + pin channel %.2f + gap %.2f + header %.2f = %.2f um" \
    $data_width $pin_channel $header_gap $header_width $column_width]
puts [format "height: south strip %.2f + partition %.2f + clock channel %.2f + halo to %.2f + SRAM %.2f + halo %.2f" \
    $south_strip $port_height $clock_channel $sram_y $data_height $sram_halo]
puts [format "  + logic strip %.2f (%d beat bits over %.1f tracks per um at %.0f%%) = %.3f um" \
    $logic_height $beat_bits $tracks_per_um [expr {100 * $beat_track_use}] $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $tracks_script

save_stage 1_floorplan
