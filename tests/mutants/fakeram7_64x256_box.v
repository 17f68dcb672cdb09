// The data banks are compared at their pins, so the proofs read this empty
// view in place of the memory model.
(* blackbox *)
module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output wire [255:0] rd_out
);
endmodule
