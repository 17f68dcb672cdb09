module rxb_entry_table (
  input  logic         clk,
  input  logic         x_rst,
  input  logic [7:0]   cfg_age_threshold,

  input  logic         sec_valid,
  output logic         sec_ready,
  input  logic [255:0] sec_data,
  input  logic [31:0]  sec_mask,
  input  logic [2:0]   sec_cluster,
  input  logic [10:0]  sec_tag,
  input  logic         sec_full,
  input  logic         sec_ack,

  output logic         write_valid,
  output logic [6:0]   write_entry,
  output logic         write_data_en,
  output logic         write_load,
  output logic [255:0] write_data,
  output logic [63:0]  write_header,

  input  logic         read_valid,
  input  logic [6:0]   read_entry,
  input  logic         read_data_en,

  input  logic         wr_valid,
  input  logic [6:0]   wr_entry,
  input  logic         rd_valid,
  input  logic [6:0]   rd_entry,

  input  logic         answer_valid,
  input  logic         answer_grant,
  input  logic [6:0]   answer_entry,

  output logic [127:0] entry_ready,
  output logic [127:0] entry_ack,
  output logic [127:0] entry_aged,
  output logic [383:0] entry_cluster,
  output logic [895:0] entry_rank
);

endmodule
