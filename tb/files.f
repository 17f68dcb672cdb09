model/rxb_model_pkg.sv
macros/asap7_cells.v
macros/fakeram7_64x256.v
macros/fakeregfile_128x64.v
rtl/rxb_bank.sv
rtl/rxb_bank_if.sv
rtl/rxb_clkgen.sv
rtl/rxb_clock_gate.sv
rtl/rxb_clock_mux.sv
rtl/rxb_credit_ret.sv
rtl/rxb_entry_table.sv
rtl/rxb_fill_in.sv
rtl/rxb_hit_in.sv
rtl/rxb_packer.sv
rtl/rxb_pick.sv
rtl/rxb_port.sv
rtl/rxb_reset_sync.sv
rtl/rxb_rf_128x64.sv
rtl/rxb_sram_64x256.sv
rtl/rxb_top.sv
rtl/rxb_xbar.sv
tb/rxb_tb.sv
