module rxb_bank (
  input  logic         clk,
  input  logic         clk_port,
  input  logic         x_rst,
  input  logic         test_mode,

  input  logic         wr_valid,
  input  logic [6:0]   wr_entry,
  input  logic         wr_data_en,
  input  logic [255:0] wr_data,
  input  logic [63:0]  wr_header,
  input  logic         rd_valid,
  input  logic [6:0]   rd_entry,
  input  logic         rd_data_en,

  output logic         read_valid,
  output logic [7:0]   read_cluster,
  output logic [6:0]   read_entry,
  output logic [255:0] read_data,
  output logic [31:0]  read_mask,
  output logic [10:0]  read_tag,
  output logic         read_full
);

  // steering
  logic [1:0] data_write;
  logic [1:0] data_read;

  assign data_write[0] = wr_valid & wr_data_en & ~wr_entry[6];
  assign data_write[1] = wr_valid & wr_data_en & wr_entry[6];
  assign data_read[0] = rd_valid & rd_data_en & ~rd_entry[6];
  assign data_read[1] = rd_valid & rd_data_en & rd_entry[6];

  // data banks
  logic [1:0][255:0] bank_data;

  for (genvar b = 0; b < 2; b++) begin : gen_data

    logic [5:0] address;

    assign address = data_read[b] ? rd_entry[5:0] : wr_entry[5:0];

    rxb_sram_64x256 u_sram (
      .clk        (clk_port),
      .enable     (data_write[b] | data_read[b]),
      .write      (data_write[b]),
      .address    (address),
      .write_data (wr_data),
      .read_data  (bank_data[b])
    );

  end

  // header bank
  logic write_clk;
  logic read_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] header;
  /* verilator lint_on UNUSEDSIGNAL */

  rxb_clock_gate u_write_gate (
    .clk         (clk_port),
    .enable      (wr_valid),
    .test_enable (test_mode),
    .gclk        (write_clk)
  );

  rxb_clock_gate u_read_gate (
    .clk         (clk_port),
    .enable      (rd_valid),
    .test_enable (test_mode),
    .gclk        (read_clk)
  );

  rxb_rf_128x64 u_header (
    .write_clk     (write_clk),
    .read_clk      (read_clk),
    .write_enable  (wr_valid),
    .read_enable   (rd_valid),
    .write_address (wr_entry),
    .read_address  (rd_entry),
    .write_data    (wr_header),
    .write_mask    ({64{1'b1}}),
    .read_data     (header)
  );

  // access stage, P+1
  logic       lookup_valid;
  logic       lookup_data_en;
  logic [6:0] lookup_entry;

  always_ff @(posedge clk) begin
    if (x_rst)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= rd_valid;
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      lookup_data_en <= rd_data_en;
      lookup_entry <= rd_entry;
    end
  end

  // read register, P+2
  logic [255:0] sector;
  logic [7:0]   cluster;

  always_comb begin
    if (!lookup_data_en)
      sector = {248'b0, header[42:35]};
    else if (lookup_entry[6])
      sector = bank_data[1];
    else
      sector = bank_data[0];
  end

  always_comb begin
    cluster = 8'b0;
    cluster[header[45:43]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (x_rst)
      read_valid <= 1'b0;
    else
      read_valid <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      read_cluster <= cluster;
      read_entry <= lookup_entry;
      read_data <= sector;
      read_mask <= header[31:0];
      read_tag <= header[42:32];
      read_full <= header[46];
    end
  end

endmodule
