source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage 2_grid

swap_scan_flops
check_supply_nets -floorplanning
save_stage 3_scan
