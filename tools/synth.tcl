# gatesyn script for any level: gatesyn tools/synth.tcl
# reads the platform and the level's settings named by DESIGN_CONFIG

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

source flow/common/platform.tcl
source [need DESIGN_CONFIG]

set out [need SYNTH_DIR]
file mkdir $out
set_thread_count [need THREADS]

# libraries, slow corner
# macro views come after the kit's, whose first file sets the time unit
read_liberty {*}[corner_libs slow]
if {[info exists synth_macro_libs] && [llength $synth_macro_libs]} { read_liberty {*}$synth_macro_libs }
foreach pattern $dont_use { set_dont_use $pattern }
set_tie_cells -high $tie_high -low $tie_low -per_port
set_port_buffer -none

# sources
set words {}
foreach module $synth_blackboxes { lappend words -blackbox $module }
foreach {name value} [concat $synth_parameters [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}]] {
    lappend words -parameter $name=$value
}
set sources $rtl_files
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} { set sources $::env(RTL_FILES) }
read_rtl -top $design {*}$words {*}$sources

# design rules
# registers keep their names and are neither joined nor dropped when constant
# or equal from reset, so that the gate-level checks pair them with the RTL.
# A register never holds its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits

# instantiated cells that must stay, such as clock gates that are always open
if {[info exists synth_dont_touch] && [llength $synth_dont_touch]} {
    set_dont_touch [get_cells -hierarchical $synth_dont_touch]
}

read_sdc -read_dir /opt/signoff $synth_sdc
synthesize -effort $synth_effort -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_hints $out/hints
write_netlist $out/$design.v
