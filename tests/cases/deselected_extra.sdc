# a functional output port and, where the level has them, a memory's write
# enable, cut beside the scan flop inputs
set_false_path -to [get_ports hit_ready*]
set memories [get_cells -quiet -filter "ref_name == fakeram7_64x256"]
if {[llength $memories]} {
    set_false_path -to [get_pins -of_objects [lindex $memories 0] -filter "name == we_in"]
}
