# hold at FF first, on the routed top
set eco_from 10_route
set eco_to 10_eco_fast
set eco_corner fast
set eco_setup 0
set eco_sdc constraints/rxb_top.func.sdc
set eco_extra_sdc flow/rxb_top/eco_inputs.sdc
set eco_margin hold_margin_routed
source flow/rxb_top/eco.tcl
