module reset_sync_proof (
  input logic clk,
  input logic pin,
  input logic choice
);

  // A missed hold or setup on the first stage lets it take either level at
  // the one edge whose capture window the pin's change falls in, and a
  // metastable first stage resolves to either level before the next edge.
  // Power-up counts as such a change, since the registers start unknown.
  // The pin is taken to hold each level for at least three edges. A reset
  // is asserted for at least 16 clk_x cycles, four clk_f edges, and no width
  // is set for the release.
  localparam int HOLD_EDGES = 3;

  logic       pin_before;
  logic       output_before;
  logic [2:0] edges = 3'd0;
  logic       powered = 1'b0;
  logic       rst_sync;

  wire changed = edges != 3'd0 && pin != pin_before;
  wire window = edges == 3'd0 || changed;
  wire sampled = window ? choice : pin;
  wire output_changed = powered && rst_sync != output_before;

  rxb_reset_sync dut (
    .clk         (clk),
    .rst_n_async (sampled),
    .rst_sync    (rst_sync)
  );

  always_ff @(posedge clk) begin
    pin_before <= pin;
    output_before <= rst_sync;
    if (window)
      edges <= 3'd1;
    else if (edges != 3'd4)
      edges <= edges + 3'd1;
    if (edges >= 3'd3)
      powered <= 1'b1;
  end

  // pin width
  always_comb begin
    assume (!changed || edges >= HOLD_EDGES);
  end

  // output settled by the third edge, and changed once
  always_comb begin
    if (edges >= 3'd3)
      settled: assert (rst_sync == !pin_before);
    if (output_changed)
      one_change: assert ((edges == 3'd2 || edges == 3'd3) && rst_sync == !pin_before);
  end

  // both resolutions reached
  always_comb begin
    rise_at_two: cover (output_changed && rst_sync && edges == 3'd2);
    rise_at_three: cover (output_changed && rst_sync && edges == 3'd3);
    fall_at_two: cover (output_changed && !rst_sync && edges == 3'd2);
    fall_at_three: cover (output_changed && !rst_sync && edges == 3'd3);
  end

endmodule
