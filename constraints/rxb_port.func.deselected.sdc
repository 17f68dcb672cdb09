# rxb_port, functional mode: scan flop inputs that scan_en deselects (ps)

# scan_en is held low, so every scan flop captures D and SI carries nothing.
# The library gives SI a check without a condition beside the one under SE,
# which the timer keeps whatever the case analysis, so the chains would be
# timed here as functional paths; shift mode times them. Synthesis maps
# plain flops, which become scan flops in the layout, so before that there
# is no SI to take out.
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
    # SI of every scan flop
    set_false_path -to [get_pins -of_objects $scan_flops -filter "name == SI"]
}
