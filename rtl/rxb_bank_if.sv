module rxb_bank_if (
  input  logic         clk,
  input  logic         x_rst,

  input  logic         write_valid,
  input  logic [6:0]   write_entry,
  input  logic         write_data_en,
  input  logic         write_load,
  input  logic [255:0] write_data,
  input  logic [63:0]  write_header,

  input  logic         read_valid,
  input  logic [6:0]   read_entry,
  input  logic         read_data_en,

  output logic         wr_valid,
  output logic [6:0]   wr_entry,
  output logic         wr_data_en,
  output logic [255:0] wr_data,
  output logic [63:0]  wr_header,
  output logic         rd_valid,
  output logic [6:0]   rd_entry,
  output logic         rd_data_en,

  input  logic         xb_valid,
  input  logic         xb_grant,
  input  logic [6:0]   xb_entry,
  input  logic [7:0]   crd_in,

  output logic         answer_valid,
  output logic         answer_grant,
  output logic [6:0]   answer_entry,
  output logic [7:0]   credit
);

endmodule
