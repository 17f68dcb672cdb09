set eco_from 10_eco_slow
set eco_to 10_eco_fast
set eco_corner fast
set eco_setup 0
set eco_sdc constraints/rxb_top.func.sdc
source flow/rxb_top/eco.tcl
