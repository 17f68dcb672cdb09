set design rxb_top

set rtl_files [lsort [glob rtl/*.sv]]
set func_sdc constraints/rxb_top.func.sdc
set shift_sdc constraints/rxb_top.shift.sdc

# macro views
# the partition's abstract comes from its own flow; its Liberty is read once
# the partition has written it
set port_lef build/rxb_port/rxb_port.lef
if {[info exists ::env(PORT_LEF)] && $::env(PORT_LEF) ne ""} { set port_lef $::env(PORT_LEF) }
set port_lib ""
if {[info exists ::env(PORT_LIB)]} { set port_lib $::env(PORT_LIB) }
set sram_masters {fakeram7_64x256 fakeregfile_128x64}
# the header bank's abstract is a copy with its rails pulled back from the
# pins, written by header_view.py into the build folder
set header_lef build/rxb_top/macros/fakeregfile_128x64.lef
if {[info exists ::env(HEADER_LEF)] && $::env(HEADER_LEF) ne ""} { set header_lef $::env(HEADER_LEF) }
set macro_lefs [list [file join $lef_dir fakeram7_64x256.lef] $header_lef $port_lef]
set macro_libs [lmap name $sram_masters { file join $lib_dir $name.lib }]
if {$port_lib ne ""} { lappend macro_libs $port_lib }

# macro views by corner, once the partition has its views; the SRAMs have a
# typical view only
proc top_macro_libs {corner} {
    global sram_masters lib_dir port_lef
    set files [lmap name $sram_masters { file join $lib_dir $name.lib }]
    lappend files [file join [file dirname $port_lef] rxb_port_$corner.lib]
}

# synthesis
set synth_sdc $func_sdc
set synth_blackboxes {rxb_port}
set synth_macro_libs [lmap name $sram_masters { file join $lib_dir $name.lib }]
# the always-open gates of the clock generator would otherwise become wires,
# and every partition's gate set must stay matched
set synth_dont_touch {*u_gate_top.u_icg *u_gate_x.u_icg}
set synth_parameters {}
set synth_effort medium
set clock_gate_min_bits 4

# floorplan
# partition origins stay on a common multiple of the site width and the M3
# and M5 pitches, so that the partitions' pins land on the top's tracks; the
# south strip is a multiple of the row height and the M4 pitch (2.16 um) for
# the same reason on the west edge
set port_count 8
set port_grid 0.432
set channel_max 12.0
set south_strip 8.64
set clock_channel 12.15
# the crossbar's source buses (8 beats of 148 bits) run along the middle of
# the logic strip on M4 and M6, of whose tracks 60% are counted as usable
set beat_bits [expr {8 * (128 + 20)}]
set beat_layers {M4 M6}
set beat_track_use 0.6

# macros
# SRAM origins stay on a multiple of the row height and the M4 pitch, so the
# fakeram pins on M4 stay on track
set sram_y_grid 2.16
set sram_x_grid 0.048
set sram_halo 2.16
# the pin channel takes the 256-bit write bus up to both data banks on M3
# and M5 at half use (about 11 um) and the read register beside it
set pin_channel 20.16
# the header bank's pins sit on every M4 track of its west edge and need
# room to turn up to M5; a 5.4 um gap left 2,200 router violations there
set header_gap 16.2
set macro_halo_x 1.08
set macro_halo_y 0.54
set bank_pattern {u_bank(\d+)}
set data_pattern {gen_data\D*(\d+)}
set header_pattern {u_header}
set gate_pattern {u_clkgen.*gen_port\D*(\d+)\D}

# pins
set pin_length 0.5
set south_layers {M5 M7}
set north_layers {M5 M7}
set west_layer M4
set north_groups {cl_data 128 cl_side 20 crd_valid 1 crd_port 3}
set clock_pins {rst_x_n rst_s_n clk_x rst_f_n div_sync}
set test_pins {scan_clk test_mode scan_en scan_in scan_out}

# power
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0}
# the last pair of M5 straps must end inside the 33.25 um data bank
set sram_m5_strap {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0}
# V6 cuts at the default pitch stand 34 nm apart, and the rules want 45
set v6_cut_pitch {0.08 0.08}

# scan
# the top's flops are all on clk_x, and their chain runs behind the last
# partition's clk_x chain to scan_out, so no partition input is rewired
set scan_chain_source u_port7
set scan_chain_source_pin {scan_out[0]}
set raw_reset_ports {rst_x_n rst_s_n rst_f_n}

# placement
set place_density 0.55
set north_blocked_rows 3
set place_seed 1
set min_routing_layer M2
set max_routing_layer M7
set port_buffer BUFx2_ASAP7_75t_R
set slvt_limit 0.35
# The placement repairs trade larger RVT cells for smaller SLVT ones on paths
# that meet (799 of release 1.1's 1,177 SLVT cells came from the setup repair
# of 8_setup, every one on a path with 176 ps or more after routing), so the
# routed top returns each SLVT cell to RVT where setup at SS keeps this much.
# The sign-off reads these paths up to 43 ps under the flow's extraction, and
# the fill placed after the swap takes up to 5 ps more.
set slvt_return_margin 100
# the flow times shift paths in functional mode too, so that the chain gets
# hold repair; test_mode stays held, since it selects the clock
set free_test_ports {scan_en}

# clock tree
# The trunk is built by hand (flow/rxb_top/clock_trunk.tcl): SLVT buffers no
# more than 160 um apart on M5 to M7 at twice the spacing, and the
# mux and the gates at the taps in SLVT at four times the smallest drive,
# each gate of a set with an equal driver at its partition pin.
# Under each tap the tree builder hangs the top's registers from copies of
# the top's gate, one for every 400 registers of a column, and copies a
# synthesis gate whose registers spread over 100 um. Delay buffers then
# bring each branch to the partitions' register arrival, and the data banks'
# clocks 60 ps ahead of it.
set clock_buffers {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_max_skew 40
set clock_max_slew 45
set clock_layers M6-M7
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_pin_buffer BUFx24_ASAP7_75t_SL
set trunk_mux AO22x2_ASAP7_75t_SL
set trunk_gate ICGx4_ASAP7_75t_SL
set trunk_sram_buffer BUFx16f_ASAP7_75t_R
set trunk_pin_driver BUFx16f_ASAP7_75t_SL
set trunk_delay_buffer BUFx2_ASAP7_75t_R
set trunk_delay_step 32.0
set trunk_span 160.0
set trunk_rule {M5:M7 *2}
set trunk_gate_span 100.0
set trunk_column_loads 400
set trunk_sram_lead 60.0
set top_clock_gate u_clkgen.u_gate_top.u_icg
set tie_high_cell TIEHIx1_ASAP7_75t_R
set partition_pattern {^u_port\d$}
set setup_margin 0

# hold margins
# Extraction moves the partitions' ingress ends by no more than -1.7 ps at
# 99 in 100 of them at FF (make hold-drift on the layout of fb07352), so the
# repair on placement estimates aims 8 ps and the routed rounds 6 ps. The
# sign-off's own extraction reads hold 0.6 ps under the routed rounds at the
# median end and 3.2 ps under at 1 in 100 (release 1.1, FF). It keeps each
# long trunk wire as one resistor with its coupling at the load end, so
# between the trunk's branches it reads up to 16 ps more skew: the worst end,
# u_xbar.first_beat[24] to second_beat[24], is +17.1 ps here and +1.4 ps
# there. Every end that drifts so far sits at 16 ps or more in the routed
# rounds, and an 18 ps margin would pad about 8,300 ends for it, so the
# routed margin stays 6 ps and that end is watched at sign-off.
# The shift round pads the chains, the partitions' scan_in pins and the
# ingress valid pins, which also reach clock gate enables. In shift mode
# flat timing read the ingress registers 9.1 ps under the views' figure,
# and its sign-off parasitics another 2.6 ps lower, so it aims 16 ps.
set hold_margin 8
set hold_margin_routed 6
set hold_margin_shift 16

# Flat timing takes the outputs' hold budget at the mean clock arrival over
# every register, most of them inside the partitions and some 25 ps after
# the top's own, which are all that the views leave here. The hold repair
# adds that later reference: the clock pin of the partition nearest the
# partitions' mean arrival, moved by the partition's mean tree latency and
# by what the tree takes more behind the top's pin drivers (at FF, 137.3 ps
# from u_port7/clk_x to the register that flat timing chose, against 125.9).
set flat_latency_gap 12
proc hold_outputs_at_partitions {clock} {
    global flat_latency_gap
    set arrivals {}
    foreach pin [get_pins u_port*/clk_x] { dict set arrivals $pin [get_property $pin arrival_max_rise] }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set nearest [lindex [lsort -real -index 1 [lmap {pin time} $arrivals { list $pin [expr {abs($time - $mean)}] }]] 0 0]
    set outputs [get_ports {cl_data[*] cl_side[*] scan_out[0]}]
    set_output_delay -clock $clock -reference_pin $nearest -min [expr {-[inner_latency clk_x] - $flat_latency_gap}] -add_delay $outputs
}

# In functional mode flat timing reads the slice ingress 19.6 to 28.7 ps
# under the views at FF (median 24.8 ps on fill_data and 21.8 ps on
# hit_data, with no shift round padding them). It takes each budget from a
# register inside the partition, whose clock it derates early along the whole
# trunk with no pessimism removed, where the views start it at the
# partition's clock pin. The functional hold rounds add that much hold
# uncertainty at the partitions' clk_s and clk_f pins, against which the
# ingress pins are checked.
set flat_ingress_gap 24
proc hold_inputs_at_partitions {} {
    global flat_ingress_gap
    set_clock_uncertainty -hold [expr {8 + $flat_ingress_gap}] [get_pins {u_port*/clk_s u_port*/clk_f}]
}

# The views credit the partition's clock tree to the setup arcs of its
# reset pins, which -ignore_clock_latency does not grant in flat timing, so
# the setup repair saw 156 ps to spare where flat timing read rst_f_n to
# u_port0's first synchronizer stage 46 ps over the clk_x cycle. The setup
# rounds bound the partitions' reset pins one mean tree latency shorter, and
# half the partition's skew share more, since a first stage may sit that far
# after the mean.
set reset_tree_margin 13
proc bound_resets_at_partitions {} {
    global reset_tree_margin
    foreach {port clock} {rst_s_n clk_s rst_f_n clk_f} {
        set bound [expr {1176 - [inner_latency $clock] - $reset_tree_margin}]
        set_max_delay $bound -ignore_clock_latency -from [get_ports $port] -to [get_pins u_port*/$port]
    }
}

# routing
set route_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set route_iterations 100
