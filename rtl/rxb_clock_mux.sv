module rxb_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // the kit has no clock mux, so an and-or gate carries both clocks, and
  // its select must stay static while they run
  logic select_n;

  assign select_n = ~select;

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_test),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
