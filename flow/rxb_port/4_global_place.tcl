source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage 3_scan
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan_en is a constant in both timed modes, and the constraints rest on its
# reaching every SE pin through buffers alone. The placer's own repair would
# split it with inverter pairs, so it is left whole until the electrical
# repair below builds its tree of buffers, and the tree is then frozen, so
# that no later repair inverts it or pads it for hold.
set scan_enable [port_net scan_en]
$scan_enable setDoNotTouch 1

# Left free and unbuffered, scan_en reaches 6,875 SE pins through one net,
# and the timing-driven placement then reads a worst slack of about -9 ns on
# it and weights the nets by that. PLACE_SCAN_EN_HELD=1 holds scan_en at 0
# while the placer runs, as functional mode does; it is off by default, so
# that the layout stays that of release 1.2 (trial port-scan-en-held).
set scan_en_held [expr {[info exists ::env(PLACE_SCAN_EN_HELD)] && $::env(PLACE_SCAN_EN_HELD) eq "1"}]
if {$scan_en_held} { set_case_analysis 0 [get_ports scan_en] }

# a first placement gives the flops the places by which the chains are
# stitched, and the second takes the chain wires into account
global_placement -timing_driven -routability_driven -density $place_density
stitch_scan_chains $scan_clocks $raw_reset_ports
global_placement -incremental -timing_driven -routability_driven -density $place_density

# port buffers and electrical repair, which also builds the scan enable's tree
if {$scan_en_held} { unset_case_analysis [get_ports scan_en] }
estimate_parasitics -placement
$scan_enable setDoNotTouch 0
buffer_ports -buffer_cell $port_buffer
repair_design
foreach net [scan_enable_nets] { $net setDoNotTouch 1 }

# setup repair under ideal clocks, with the uncertainty of the constraints
repair_timing -setup -setup_margin $setup_margin

check_constraints
# cells are off their rows until detailed placement, so the grid is checked
# as at the floorplan, with every supply pin on its net
check_supply_nets -floorplanning
save_stage 4_global_place
write_verilog $build_dir/4_global_place.v
