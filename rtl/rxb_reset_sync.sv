module rxb_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_sync
);

  // both edges of the reset are taken through two registers, so assertion
  // and release are synchronous to clk; the kit's scan flops have no
  // asynchronous reset, and the clock runs during reset
  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_async;
    rst_sync <= stage1;
  end

endmodule
