# rxb_top, scan capture: scan flop inputs that scan_en deselects (ps)

# scan_en is low, so every scan flop captures D and SI carries nothing, as
# in functional mode. Both levels are read from their netlists here.
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
    # SI of every scan flop
    set_false_path -to [get_pins -of_objects $scan_flops -filter "name == SI"]
}
