# rxb_port, scan shift: scan flop inputs that scan_en deselects (ps)

# scan_en is held high, so every scan flop captures SI and D carries nothing.
# The library gives D a check without a condition beside the one under !SE,
# which the timer keeps whatever the case analysis, so the functional paths
# would be timed here on scan_clk. The capture cycle, which does take D on
# scan_clk, is covered by functional mode (integration notes, section Scan).
# Synthesis maps plain flops, which become scan flops in the layout, so
# before that there is no D to take out.
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
    # the first stages of the reset synchronizers keep the reset pins'
    # length bound
    set first_stages {}
    foreach pin [get_fanout -from [get_ports {rst_s_n rst_f_n}] -flat -endpoints_only] {
        dict set first_stages [get_full_name $pin] 1
    }
    set data_pins {}
    foreach pin [get_pins -of_objects $scan_flops -filter "name == D"] {
        if {![dict exists $first_stages [get_full_name $pin]]} { lappend data_pins $pin }
    }
    # D of every other scan flop
    set_false_path -to $data_pins
}
