module rxb_credit_ret (
  input  logic            clk,
  input  logic            x_rst,
  input  logic [7:0]      crd_valid,
  input  logic [23:0]     crd_port,
  output logic [7:0][7:0] crd_in
);

  // pin registers, edge C
  logic [7:0]      returned;
  logic [7:0][2:0] returned_port;

  always_ff @(posedge clk) begin
    if (x_rst)
      returned <= 8'b0;
    else
      returned <= crd_valid;
  end

  always_ff @(posedge clk) begin
    returned_port <= crd_port;
  end

  // decode by partition; each partition's input register takes it at C+1
  for (genvar p = 0; p < 8; p++) begin : gen_port
    for (genvar c = 0; c < 8; c++) begin : gen_cluster
      assign crd_in[p][c] = returned[c] & (returned_port[c] == 3'(p));
    end
  end

endmodule
