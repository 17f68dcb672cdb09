# asap7 platform files, found from the installed flow scripts

if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set; it must point at the flow scripts that hold the asap7 platform"
}
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

# technology
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set rc_script [file join $platform_dir setRC.tcl]
set rcx_rules [file join $platform_dir rcx_patterns.rules]
set tracks_script [file join $platform_dir openRoad make_tracks.tcl]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# threshold flavours
# RVT comes first, so that flops, clock gates and clock buffers are taken from
# it, and LVT and SLVT serve the logic
set flavours {R L SL}
array set flavour_tag {R RVT L LVT SL SLVT}

proc cell_lefs {} {
    global lef_dir flavours
    lmap flavour $flavours { file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef }
}

# liberty by corner: SS 0.63 V 100 C, TT 0.70 V 0 C, FF 0.77 V 25 C
array set corner_code {slow SS typical TT fast FF}
proc corner_libs {corner} {
    global lib_dir flavours flavour_tag corner_code
    set code $corner_code($corner)
    set files {}
    foreach flavour $flavours {
        set tag $flavour_tag($flavour)
        lappend files [file join $lib_dir asap7sc7p5t_SEQ_${tag}_${code}_nldm_220123.lib]
        foreach group {INVBUF AO OA SIMPLE} {
            set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend files [file join $lib_dir asap7sc7p5t_${group}_${tag}_${code}_nldm_${stamp}.lib.gz]
        }
    }
    return $files
}

# cells kept out of synthesis and repair
# x1p and xp cells have pins that crowd M1 and M2. DFFHQx4, the falling-edge
# flops and the asynchronous flop have no scan twin. Flops, latches and clock
# gates stay RVT.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
    DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
    ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set clock_gate_cell ICGx1_ASAP7_75t_R

# scan twins: a plain rising-edge flop is replaced by the mux-scan flop of
# the same drive, which has the same inverted output
array set scan_twin {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# physical cells
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
# the gaps beside a cell are filled in its own flavour, so fillers and
# decaps come in all three
set fill_cells {}
foreach flavour $flavours {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}

# hold cells
# The delay cells are barred with the other xp cells above, and hold repair
# alone takes them back (repair_hold). Their pins are single M1 columns, as
# on BUFx2, and a routed trial of both levels left no violation on them. At
# FF, HB4xp67 gives about 2.6 times a BUFx2's delay for 1.4 times its area.
# The LVT and SLVT delay cells are left out: they give less delay for the
# same area, and SLVT counts against its limit.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

