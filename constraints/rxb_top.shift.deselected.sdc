# rxb_top, scan shift: scan flop inputs that scan_en deselects (ps)

# scan_en is held high, so every scan flop captures SI and D carries nothing.
# The library gives D a check without a condition beside the one under !SE,
# which the timer keeps whatever the case analysis, so the functional paths
# would be timed here on scan_clk. The capture cycle, which does take D on
# scan_clk, is covered by functional mode (integration notes, section Scan).
# Synthesis maps plain flops, which become scan flops in the layout, so
# before that there is no D to take out. Where the partitions are read from
# their netlists, their scan flops are among these.
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
    # the first stages of the reset synchronizers keep the reset pins'
    # length bound
    set first_stages {}
    foreach pin [get_fanout -from [get_ports {rst_x_n rst_s_n rst_f_n}] -flat -endpoints_only] {
        dict set first_stages [get_full_name $pin] 1
    }
    set data_pins {}
    foreach pin [get_pins -of_objects $scan_flops -filter "name == D"] {
        if {![dict exists $first_stages [get_full_name $pin]]} { lappend data_pins $pin }
    }
    # D of every other scan flop
    set_false_path -to $data_pins
}

# A hardened partition's ingress, grant, credit and reset request pins reach
# only the D pins of its scan flops. hit_valid and fill_valid also reach
# the enables of their capture registers' clock gates, which stay timed.
# The partition reads no fill_header[0], [14] or [15], so they have no check.
set partitions [get_cells -quiet -filter "ref_name == rxb_port && is_hierarchical == 0"]
if {[llength $partitions]} {
    set data_only {hit_data* hit_mask* hit_header* fill_header* fill_data* xb_valid xb_grant xb_entry* crd_in* rst_x_req}
    set unread {fill_header[0] fill_header[14] fill_header[15]}
    set partition_pins {}
    foreach partition $partitions {
        foreach name $data_only {
            foreach pin [get_pins [get_full_name $partition]/$name] {
                if {[get_property $pin name] ni $unread} { lappend partition_pins $pin }
            }
        }
    }
    # the partitions' data-only input pins
    set_false_path -to $partition_pins
}
