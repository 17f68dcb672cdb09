# rxb_top, functional mode: scan flop inputs that scan_en deselects (ps)

# scan_en is held low, so every scan flop captures D and SI carries nothing.
# The library gives SI a check without a condition beside the one under SE,
# which the timer keeps whatever the case analysis, so the chains would be
# timed here as functional paths; shift mode times them. Synthesis maps
# plain flops, which become scan flops in the layout, so before that there
# is no SI to take out. Where the partitions are read from their netlists,
# their scan flops are among these.
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
    # SI of every scan flop
    set_false_path -to [get_pins -of_objects $scan_flops -filter "name == SI"]
}

# A hardened partition's scan_in pins reach only the SI pins of its chains'
# first flops, so they carry nothing here either. Only scan_in[0], the clk_x
# chain, is cut. scan_in[1] and scan_in[2] link the partitions' clk_s and
# clk_f chains, and those links are the only paths inside clk_s and clk_f
# that the sign-off sees at this level, since the top has no register of
# either clock and reads the partitions as views; the sign-off's exception
# audit takes a clock with every such path cut for an idle one. They stay
# timed, which asks more than the design needs and no less.
set partitions [get_cells -quiet -filter "ref_name == rxb_port && is_hierarchical == 0"]
if {[llength $partitions]} {
    # scan_in[0] of every partition
    set_false_path -to [get_pins -of_objects $partitions -filter {name == scan_in[0]}]
}
