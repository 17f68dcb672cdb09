# gatesyn script for one unit of a level, synthesized on its own for an
# equivalence proof: gatesyn tools/synth_unit.tcl
# A unit may hold a memory model that the levels keep as a macro, such as the
# header bank's 8,192 bits, so SYNTH_MEMORY_BITS raises the limit on memories
# built from registers before the level's script runs.
if {[info exists ::env(SYNTH_MEMORY_BITS)] && $::env(SYNTH_MEMORY_BITS) ne ""} {
    set_memory_limit $::env(SYNTH_MEMORY_BITS)
}
source [file join [file dirname [info script]] synth.tcl]
