# hold of the shift paths, which the functional rounds do not see
set eco_from 10_eco_slow
set eco_to 10_eco_shift
set eco_corner fast
set eco_setup 0
set eco_sdc constraints/rxb_top.shift.sdc
set eco_extra_sdc constraints/rxb_top.shift.deselected.sdc
set eco_margin hold_margin_shift
source flow/rxb_top/eco.tcl
