module rxb_pick (
  input  logic         clk,
  input  logic         x_rst,
  input  logic [31:0]  cfg_credit_limit,

  input  logic [127:0] entry_ready,
  input  logic [127:0] entry_ack,
  input  logic [127:0] entry_aged,
  input  logic [383:0] entry_cluster,
  input  logic [895:0] entry_rank,

  input  logic         answer_valid,
  input  logic         answer_grant,
  input  logic [6:0]   answer_entry,
  input  logic [7:0]   credit,

  output logic         read_valid,
  output logic [6:0]   read_entry,
  output logic         read_data_en
);

endmodule
