# floor plan figures, from the sizes of the masters and the layers

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

lassign [master_size rxb_port] port_width port_height
lassign [master_size fakeram7_64x256] data_width data_height
lassign [master_size fakeregfile_128x64] header_width header_height

# partition row
# the channel is the widest that keeps the partition pitch on the grid, and
# each end of the row keeps one channel of its own
set port_pitch [snap_down [expr {$port_width + $channel_max}] $port_grid]
set channel [expr {$port_pitch - $port_width}]
set edge_margin [snap_up $channel $port_grid]
set port_y $south_strip
set port_top [expr {$port_y + $port_height}]

# SRAM columns
# bank A is mirrored so that its pins face bank B's across the pin channel,
# and the header bank stands beside bank B with its pins toward B's back
set column_width [expr {2 * $data_width + $pin_channel + $header_gap + $header_width}]
if {$column_width > $port_width} {
    error [format "an SRAM column of %.2f um is wider than its partition (%.2f um)" $column_width $port_width]
}
set sram_y [snap_up [expr {$port_top + $clock_channel + $sram_halo}] $sram_y_grid]
set sram_top [expr {$sram_y + $data_height}]

# logic strip
set tracks_per_um 0.0
foreach name $beat_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set pitch [expr {[$layer getPitch] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}
set logic_y [expr {$sram_top + $sram_halo}]
set logic_height [expr {$beat_bits / ($beat_track_use * $tracks_per_um)}]

# die
set die_width [snap_up [expr {2 * $edge_margin + ($port_count - 1) * $port_pitch + $port_width}] $site_width]
set die_height [snap_up [expr {$logic_y + $logic_height}] $row_height]

proc port_x {index} {
    expr {$::edge_margin + $index * $::port_pitch}
}
