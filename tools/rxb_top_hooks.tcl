# gatesyn run of the top: synth.tcl with two additions
#   the SRAM views are read after the kit's libraries, whose time unit rules
#   the always-open clock gates of the clock generator are kept; gatesyn
#   turns an always-open gate into a wire unless it is dont_touch, and the
#   matched gate sets need every gate

rename read_liberty kit_read_liberty
proc read_liberty {args} {
    kit_read_liberty {*}$args
    if {![info exists ::macro_views_read]} {
        set ::macro_views_read 1
        kit_read_liberty {*}$::macro_libs
    }
}

rename read_sdc kit_read_sdc
proc read_sdc {args} {
    set_dont_touch [get_cells -hierarchical {*u_gate_top.u_icg *u_gate_x.u_icg}]
    kit_read_sdc {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
