// The entry table and the bank interface read the sector fields only on a
// take, so the fields are compared only while sec_valid is high. The packer
// has two open sectors, as rxb_port sets it.
module rxb_packer_valid_fields (
  input  logic         clk_x,
  input  logic         x_rst,
  input  logic [7:0]   cfg_open_timeout,

  input  logic         reply_valid,
  output logic         reply_ready,
  input  logic [255:0] reply_data,
  input  logic [31:0]  reply_mask,
  input  logic [2:0]   reply_cluster,
  input  logic [10:0]  reply_tag,
  input  logic         reply_full,
  input  logic         reply_ack,

  input  logic         fill_sector_valid,
  output logic         fill_sector_ready,
  input  logic [255:0] fill_sector_data,
  input  logic [2:0]   fill_sector_cluster,
  input  logic [10:0]  fill_sector_tag,
  input  logic         fill_sector_first,
  input  logic [1:0]   fills_held,
  input  logic         hit_waiting,

  output logic         sec_valid,
  input  logic         sec_ready,
  output logic [255:0] valid_data,
  output logic [31:0]  valid_mask,
  output logic [2:0]   valid_cluster,
  output logic [10:0]  valid_tag,
  output logic         sec_full,
  output logic         sec_ack
);

  logic [255:0] sec_data;
  logic [31:0]  sec_mask;
  logic [2:0]   sec_cluster;
  logic [10:0]  sec_tag;

  rxb_packer #(
    .OPEN_SECTORS (2)
  ) u_packer (
    .clk_x               (clk_x),
    .x_rst               (x_rst),
    .cfg_open_timeout    (cfg_open_timeout),
    .reply_valid         (reply_valid),
    .reply_ready         (reply_ready),
    .reply_data          (reply_data),
    .reply_mask          (reply_mask),
    .reply_cluster       (reply_cluster),
    .reply_tag           (reply_tag),
    .reply_full          (reply_full),
    .reply_ack           (reply_ack),
    .fill_sector_valid   (fill_sector_valid),
    .fill_sector_ready   (fill_sector_ready),
    .fill_sector_data    (fill_sector_data),
    .fill_sector_cluster (fill_sector_cluster),
    .fill_sector_tag     (fill_sector_tag),
    .fill_sector_first   (fill_sector_first),
    .fills_held          (fills_held),
    .hit_waiting         (hit_waiting),
    .sec_valid           (sec_valid),
    .sec_ready           (sec_ready),
    .sec_data            (sec_data),
    .sec_mask            (sec_mask),
    .sec_cluster         (sec_cluster),
    .sec_tag             (sec_tag),
    .sec_full            (sec_full),
    .sec_ack             (sec_ack)
  );

  assign valid_data = sec_valid ? sec_data : '0;
  assign valid_mask = sec_valid ? sec_mask : '0;
  assign valid_cluster = sec_valid ? sec_cluster : '0;
  assign valid_tag = sec_valid ? sec_tag : '0;

endmodule
