set eco_from 10_route
set eco_to 10_eco_slow
set eco_corner slow
set eco_setup 1
set eco_sdc constraints/rxb_top.func.sdc
source flow/rxb_top/eco.tcl
