module rxb_clkgen (
  input  logic       clk_x,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       div_sync,
  input  logic       rst_s_n,
  input  logic       rst_f_n,

  output logic       clk_top,
  output logic [7:0] port_clk_x,
  output logic [7:0] port_clk_s,
  output logic [7:0] port_clk_f
);

  logic clk_root;

  rxb_clock_mux u_mux (
    .clk_func (clk_x),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (clk_root)
  );

  rxb_clock_gate u_gate_top (
    .clk         (clk_root),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gclk        (clk_top)
  );

  // divider resets seen on clk_x
  logic s_reset;
  logic f_reset;

  rxb_reset_sync u_sync_s (
    .clk         (clk_top),
    .rst_n_async (rst_s_n),
    .rst_sync    (s_reset)
  );

  rxb_reset_sync u_sync_f (
    .clk         (clk_top),
    .rst_n_async (rst_f_n),
    .rst_sync    (f_reset)
  );

  // phase counter
  // no reset may stop the divided clocks, so the counter has none
  // a pulse taken at edge k loads 2, which opens clk_s for edge k+2 and
  // clk_f for edge k+4
  logic       align;
  logic [1:0] phase;

  assign align = div_sync & s_reset & f_reset;

  always_ff @(posedge clk_top) begin
    if (align)
      phase <= 2'd2;
    else
      phase <= phase + 2'd1;
  end

  // gate sets, one per partition
  // an enable loaded at edge j is latched while the clock is low and passes
  // edge j+1, so phase 0 at edge j opens clk_f for edge j+2
  logic [7:0] enable_s;
  logic [7:0] enable_f;

  for (genvar i = 0; i < 8; i++) begin : gen_port

    always_ff @(posedge clk_top) begin
      enable_s[i] <= ~phase[0];
      enable_f[i] <= phase == 2'd0;
    end

    rxb_clock_gate u_gate_x (
      .clk         (clk_root),
      .enable      (1'b1),
      .test_enable (test_mode),
      .gclk        (port_clk_x[i])
    );

    rxb_clock_gate u_gate_s (
      .clk         (clk_root),
      .enable      (enable_s[i]),
      .test_enable (test_mode),
      .gclk        (port_clk_s[i])
    );

    rxb_clock_gate u_gate_f (
      .clk         (clk_root),
      .enable      (enable_f[i]),
      .test_enable (test_mode),
      .gclk        (port_clk_f[i])
    );

  end

endmodule
