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

  // write request
  always_ff @(posedge clk) begin
    if (x_rst) begin
      wr_valid <= 1'b0;
      wr_entry <= '0;
      wr_data_en <= 1'b0;
    end else begin
      wr_valid <= write_valid;
      wr_entry <= write_entry;
      wr_data_en <= write_data_en;
    end
  end

  // the sector is loaded when it is taken, which can be a cycle before
  // wr_valid rises if its bank is being read
  always_ff @(posedge clk) begin
    if (write_load) begin
      wr_data <= write_data;
      wr_header[47:0] <= write_header[47:0];
    end
  end

  assign wr_header[63:48] = '0;

  // read request
  always_ff @(posedge clk) begin
    if (x_rst) begin
      rd_valid <= 1'b0;
      rd_entry <= '0;
      rd_data_en <= 1'b0;
    end else begin
      rd_valid <= read_valid;
      rd_entry <= read_entry;
      rd_data_en <= read_data_en;
    end
  end

  // crossbar answers and credits
  always_ff @(posedge clk) begin
    if (x_rst) begin
      answer_valid <= 1'b0;
      answer_grant <= 1'b0;
      answer_entry <= '0;
      credit <= '0;
    end else begin
      answer_valid <= xb_valid;
      answer_grant <= xb_grant;
      answer_entry <= xb_entry;
      credit <= crd_in;
    end
  end

endmodule
