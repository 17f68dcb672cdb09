# settings of a unit that the mutant proofs synthesize on its own, with the
# unit, its constraints and its sources given by the make target
set design $::env(PROOF_TOP)
set rtl_files {}
set synth_sdc $::env(PROOF_SDC)
set synth_blackboxes $::env(PROOF_BLACKBOXES)
set synth_parameters {}
set synth_effort medium
set clock_gate_min_bits 4
