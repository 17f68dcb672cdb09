source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage 3_scan
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# a first placement gives the flops the places by which the chains are
# stitched, and the second takes the chain wires into account
global_placement -timing_driven -routability_driven -density $place_density
stitch_scan_chains $scan_clocks $raw_reset_ports
global_placement -incremental -timing_driven -routability_driven -density $place_density

# port buffers and electrical repair, which also builds the scan enable's tree
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

# setup repair under ideal clocks, with the uncertainty of the constraints
repair_timing -setup -setup_margin $setup_margin

check_constraints
# cells are off their rows until detailed placement, so the grid is checked
# as at the floorplan, with every supply pin on its net
check_supply_nets -floorplanning
save_stage 4_global_place
write_verilog $build_dir/4_global_place.v
