# setup at SS, and hold at SS only where it still fails after the FF round
set eco_from 10_eco_fast
set eco_to 10_eco_slow
set eco_corner slow
set eco_setup 1
set eco_sdc constraints/rxb_top.func.sdc
set eco_margin hold_margin_routed
source flow/rxb_top/eco.tcl
