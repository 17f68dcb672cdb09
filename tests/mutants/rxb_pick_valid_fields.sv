// The bank interface registers the read request in every cycle, but the
// entry table and the banks use it only with read_valid, so read_entry and
// read_data_en are compared only while read_valid is high.
module rxb_pick_valid_fields (
  input  logic         clk,
  input  logic         x_rst,
  input  logic [31:0]  cfg_credit_limit,

  input  logic [127:0] entry_ready,
  input  logic [127:0] entry_ack,
  input  logic [127:0] entry_aged,
  input  logic [383:0] entry_cluster,
  input  logic [895:0] entry_rank,
  input  logic [447:0] entry_order,

  input  logic         answer_valid,
  input  logic         answer_grant,
  input  logic [6:0]   answer_entry,
  input  logic [7:0]   credit,

  output logic         read_valid,
  output logic [6:0]   valid_entry,
  output logic         valid_data_en
);

  logic [6:0] read_entry;
  logic       read_data_en;

  rxb_pick u_pick (
    .clk              (clk),
    .x_rst            (x_rst),
    .cfg_credit_limit (cfg_credit_limit),
    .entry_ready      (entry_ready),
    .entry_ack        (entry_ack),
    .entry_aged       (entry_aged),
    .entry_cluster    (entry_cluster),
    .entry_rank       (entry_rank),
    .entry_order      (entry_order),
    .answer_valid     (answer_valid),
    .answer_grant     (answer_grant),
    .answer_entry     (answer_entry),
    .credit           (credit),
    .read_valid       (read_valid),
    .read_entry       (read_entry),
    .read_data_en     (read_data_en)
  );

  assign valid_entry = read_valid ? read_entry : '0;
  assign valid_data_en = read_valid & read_data_en;

endmodule
