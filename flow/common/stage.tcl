# shared steps of every layout stage

source flow/common/platform.tcl
source flow/common/checks.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

source [setting DESIGN_CONFIG]
set build_dir [setting BUILD_DIR]
file mkdir $build_dir

# the corner of a one-corner session, which the top's constraints read
proc read_libraries {corner} {
    global dont_use
    set ::timing_corner $corner
    foreach file [corner_libs $corner] { read_liberty $file }
    set_dont_use $dont_use
}

proc read_physical {} {
    global tech_lef
    read_lef $tech_lef
    foreach file [cell_lefs] { read_lef $file }
}

proc open_stage {name} {
    global build_dir rc_script
    read_libraries slow
    read_db $build_dir/$name.odb
    source $rc_script
}

# the layout reads the functional constraints with the test pins free, so
# that the scan enable gets its buffer tree and shift paths get hold repair.
# Sign-off holds them by case analysis in each mode.
proc read_flow_constraints {} {
    global func_sdc free_test_ports
    read_constraints $func_sdc
    unset_case_analysis [get_ports $free_test_ports]
}

# the delay cells are free for hold repair and barred again after it
proc repair_hold {margin} {
    global hold_cells
    set options {}
    if {[info exists ::env(HOLD_REPAIR_OPTIONS)]} { set options $::env(HOLD_REPAIR_OPTIONS) }
    set cells [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin {*}$options
    set_dont_use $cells
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc report_to {file script} {
    with_output_to_variable text { uplevel 1 $script }
    puts -nonewline $text
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# an abstract that closes each of the level's own layers over the whole die,
# whether or not it is routed yet, with obstructions that are taken out again
proc write_abstract {file} {
    global own_layers
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set made {}
    foreach name $own_layers {
        set layer [[ord::get_db_tech] findLayer $name]
        lappend made [odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    }
    write_abstract_lef -bloat_occupied_layers $file
    foreach obstruction $made { odb::dbObstruction_destroy $obstruction }
}

# both corners in one session, for hold repair at the fast corner beside
# setup at the slow one; the partition has no divider of its own, so no
# generated clock takes the slow latency into the fast corner
proc read_corner_libraries {extra_libs} {
    global dont_use
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file [concat [corner_libs $corner] $extra_libs] { read_liberty -corner $corner $file }
    }
    set_dont_use $dont_use
}

proc open_stage_corners {name {extra_libs {}}} {
    global build_dir rc_script
    read_corner_libraries $extra_libs
    read_db $build_dir/$name.odb
    source $rc_script
}

# timing of a stage at both corners, with the clock tree's latency and skew
proc report_stage_timing {file} {
    report_to $file {
        report_tns
        report_wns
        report_worst_slack -max
        report_worst_slack -min
        report_clock_skew
        report_clock_latency
        report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
        report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
    }
}

# the timer takes extracted wires only through a parasitics file
proc read_extracted {name} {
    global build_dir rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/$name.spef
    read_spef $build_dir/$name.spef
}

# test_mode and scan_clk are constant in both modes, so the electrical
# repair would pass over their long nets to the clock gates and the clock
# mux; they are freed for that repair alone. The wires are estimated again
# once they are free, since constant nets get no estimate, and a repair
# without one saw the 600 um scan_clk wire as bare pin load.
proc free_test_pins_for_repair {} {
    set pins [get_ports {test_mode scan_clk}]
    unset_case_analysis $pins
    estimate_parasitics -placement
    repair_design
    set_case_analysis 0 $pins
    estimate_parasitics -placement
}
