source flow/common/stage.tcl
open_stage 3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell areas
# rails on M1 and M2, M5 and M6 straps as in the partition, and M7 straps
# over everything, which are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# partitions
# their supply pins are M6 straps, which the M7 straps cross
define_pdn_grid -name partitions -macro -cells rxb_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAMs
# M5 straps across the macros' M4 rails, joined to the M6 straps above
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 {*}$sram_m5_strap
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

check_supply_nets
save_stage 4_power
