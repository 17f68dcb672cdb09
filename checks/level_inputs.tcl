source flow/common/platform.tcl

foreach name {PLACED_DB NETLIST SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
if {![file readable $::env(PLACED_DB)]} { error "$::env(PLACED_DB) cannot be read" }

foreach file [corner_libs slow] { read_liberty $file }
if {[info exists ::env(EXTRA_LIBS)]} {
    foreach file $::env(EXTRA_LIBS) { read_liberty $file }
}
read_db $::env(PLACED_DB)
source $rc_script

# trial clock tree
# A tree built here with the layout tool's defaults gives a placed
# partition's clock arrivals a first figure, and is no part of the layout.
# The test pins are freed after it, because the estimate leaves out nets that
# case analysis holds constant.
if {[info exists ::env(TRIAL_TREE_SDC)] && $::env(TRIAL_TREE_SDC) ne ""} {
    read_sdc $::env(TRIAL_TREE_SDC)
    clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} -root_buf BUFx12_ASAP7_75t_R
    unset_case_analysis [get_ports {scan_en test_mode}]
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST)

# a routed level is extracted, a placed one estimated
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
    extract_parasitics -for_timing -ext_model_file $rcx_rules
    write_spef $::env(SPEF)
} else {
    estimate_parasitics -placement -spef_file $::env(SPEF)
}
