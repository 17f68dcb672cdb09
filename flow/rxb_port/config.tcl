set design rxb_port

set rtl_files {
    rtl/rxb_reset_sync.sv
    rtl/rxb_clock_gate.sv
    rtl/rxb_hit_in.sv
    rtl/rxb_fill_in.sv
    rtl/rxb_packer.sv
    rtl/rxb_entry_table.sv
    rtl/rxb_pick.sv
    rtl/rxb_bank_if.sv
    rtl/rxb_port.sv
}
set func_sdc constraints/rxb_port.func.sdc
set shift_sdc constraints/rxb_port.shift.sdc
set shift_deselected_sdc constraints/rxb_port.shift.deselected.sdc

# synthesis
set synth_sdc $func_sdc
set synth_blackboxes {}
set synth_parameters {}
set synth_effort medium
set clock_gate_min_bits 4

# floorplan
# the outline is fixed since RTL freeze, from a 52% start at 2 to 1, and the
# floorplan holds the netlist's starting utilization to that target
set outline {139.86 69.93}
set core_utilization 0.52
set utilization_tolerance 0.01
set core_margin 1.08
set pin_length 0.24
set south_layer M5
set south_margin 2.0
set north_layer M5
set north_span 0.6
set clock_gap 1.5
set west_layer M4

# power grid
# M1 and M2 follow the rows, M5 straps cross them, and the M6 straps are the
# supply pins for the top
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# every layer up to M6 is the partition's own, so the abstract closes them
# all to the top from the first floorplan on
set own_layers {M1 M2 M3 M4 M5 M6}

# scan
# one chain per clock domain, in the order of scan_in and scan_out
set scan_clocks {clk_x clk_s clk_f}
set raw_reset_ports {rst_s_n rst_f_n}
set free_test_ports {test_mode scan_en}

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R
set setup_margin 0
set slvt_limit 0.35

# clock tree
# RVT buffers only, as for the flops; the partition's share of the skew in
# each domain is a quarter of the 100 ps
# the larger buffers took 50 ps off the clk_x tree in a trial
set clock_buffers {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_max_skew 25
# a slew aim of 55 ps at the slow corner leaves out the buffer behind many
# clock gates; sign-off allows 60 ps at the typical corner, where it reads
# about a third less
set clock_max_slew 55
# the clk_s tree comes out shorter than clk_x's, so it gets one buffer at its
# root that brings it to the mean register arrival of clk_x
set clock_root_delay {
    clk_s after BUFx24_ASAP7_75t_R
}
# hold margins
# Extraction moves the hold slack of the input ports' ends by no more than
# -3.3 ps at 95 in 100 of them at FF (median -0.3 ps, make hold-drift on the
# layout of fb07352), so the repair before routing aims 10 ps and the round
# on extracted wires mends the tail. That round aims 8 ps: sign-off read the
# worst end 0.3 ps under the flow in release 1.0, and flat timing reads the
# partition 0.9 ps under the flow's last figure.
set hold_margin 10
set hold_margin_routed 8

# routing
# M2 and M3 carry the pins' access and most of the local wiring, so their
# capacity is cut more than the upper layers'
set route_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15}
set route_iterations 100
set route_bottom M2
set route_top M6

# finishing
set gds_unit 0.001
