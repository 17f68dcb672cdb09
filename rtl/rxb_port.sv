module rxb_port #(
  parameter int OPEN_SECTORS = 2
) (
  input  logic         clk_x,
  input  logic         clk_s,
  input  logic         clk_f,
  input  logic         rst_x_req,
  input  logic         rst_s_n,
  input  logic         rst_f_n,

  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [255:0] hit_data,
  input  logic [31:0]  hit_mask,
  input  logic [15:0]  hit_header,

  input  logic         fill_valid,
  input  logic [15:0]  fill_header,
  input  logic [511:0] fill_data,
  output logic         fill_credit,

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

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  if (OPEN_SECTORS < 2 || OPEN_SECTORS > 6) begin : g_open_sectors_range
    $error("OPEN_SECTORS must be 2 to 6");
  end

  // scan chains are stitched after placement
  assign scan_out = 3'b000;

  // hit ingress, configuration and resets
  logic         x_rst;
  logic         x_hold;
  logic         reply_valid;
  logic         reply_ready;
  logic [255:0] reply_data;
  logic [31:0]  reply_mask;
  logic [2:0]   reply_cluster;
  logic [10:0]  reply_tag;
  logic         reply_full;
  logic         reply_ack;
  logic         reply_taken;
  logic         hit_waiting;
  logic [31:0]  cfg_credit_limit;
  logic [7:0]   cfg_age_threshold;
  logic [7:0]   cfg_open_timeout;

  rxb_hit_in u_hit_in (
    .clk_x             (clk_x),
    .clk_s             (clk_s),
    .rst_x_req         (rst_x_req),
    .rst_s_n           (rst_s_n),
    .hit_valid         (hit_valid),
    .hit_ready         (hit_ready),
    .hit_data          (hit_data),
    .hit_mask          (hit_mask),
    .hit_header        (hit_header),
    .x_rst             (x_rst),
    .x_hold            (x_hold),
    .reply_valid       (reply_valid),
    .reply_ready       (reply_ready),
    .reply_data        (reply_data),
    .reply_mask        (reply_mask),
    .reply_cluster     (reply_cluster),
    .reply_tag         (reply_tag),
    .reply_full        (reply_full),
    .reply_ack         (reply_ack),
    .hit_waiting       (hit_waiting),
    .cfg_credit_limit  (cfg_credit_limit),
    .cfg_age_threshold (cfg_age_threshold),
    .cfg_open_timeout  (cfg_open_timeout)
  );

  // fill ingress
  logic         fill_sector_valid;
  logic         fill_sector_ready;
  logic [255:0] fill_sector_data;
  logic [2:0]   fill_sector_cluster;
  logic [10:0]  fill_sector_tag;
  logic         fill_sector_first;
  logic [1:0]   fills_held;

  assign reply_taken = reply_valid & reply_ready;

  rxb_fill_in u_fill_in (
    .clk_x               (clk_x),
    .clk_f               (clk_f),
    .rst_f_n             (rst_f_n),
    .x_rst               (x_rst),
    .x_hold              (x_hold),
    .fill_valid          (fill_valid),
    .fill_header         (fill_header),
    .fill_data           (fill_data),
    .fill_credit         (fill_credit),
    .reply_valid         (reply_valid),
    .reply_taken         (reply_taken),
    .hit_waiting         (hit_waiting),
    .fill_sector_valid   (fill_sector_valid),
    .fill_sector_ready   (fill_sector_ready),
    .fill_sector_data    (fill_sector_data),
    .fill_sector_cluster (fill_sector_cluster),
    .fill_sector_tag     (fill_sector_tag),
    .fill_sector_first   (fill_sector_first),
    .fills_held          (fills_held)
  );

  // packer
  logic         sec_valid;
  logic         sec_ready;
  logic [255:0] sec_data;
  logic [31:0]  sec_mask;
  logic [2:0]   sec_cluster;
  logic [10:0]  sec_tag;
  logic         sec_full;
  logic         sec_ack;

  rxb_packer #(
    .OPEN_SECTORS (OPEN_SECTORS)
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

  // entry table
  logic         write_valid;
  logic [6:0]   write_entry;
  logic         write_data_en;
  logic         write_load;
  logic [255:0] write_data;
  logic [63:0]  write_header;
  logic         read_valid;
  logic [6:0]   read_entry;
  logic         read_data_en;
  logic         answer_valid;
  logic         answer_grant;
  logic [6:0]   answer_entry;
  logic         entry_full;
  logic [127:0] entry_ready;
  logic [127:0] entry_ack;
  logic [127:0] entry_aged;
  logic [383:0] entry_cluster;
  logic [895:0] entry_rank;
  logic [447:0] entry_order;

  rxb_entry_table u_entry_table (
    .clk               (clk_x),
    .x_rst             (x_rst),
    .cfg_age_threshold (cfg_age_threshold),
    .sec_valid         (sec_valid),
    .sec_ready         (sec_ready),
    .sec_data          (sec_data),
    .sec_mask          (sec_mask),
    .sec_cluster       (sec_cluster),
    .sec_tag           (sec_tag),
    .sec_full          (sec_full),
    .sec_ack           (sec_ack),
    .write_valid       (write_valid),
    .write_entry       (write_entry),
    .write_data_en     (write_data_en),
    .write_load        (write_load),
    .write_data        (write_data),
    .write_header      (write_header),
    .read_valid        (read_valid),
    .read_entry        (read_entry),
    .read_data_en      (read_data_en),
    .wr_valid          (wr_valid),
    .wr_entry          (wr_entry),
    .rd_valid          (rd_valid),
    .rd_entry          (rd_entry),
    .answer_valid      (answer_valid),
    .answer_grant      (answer_grant),
    .answer_entry      (answer_entry),
    .entry_full        (entry_full),
    .entry_ready       (entry_ready),
    .entry_ack         (entry_ack),
    .entry_aged        (entry_aged),
    .entry_cluster     (entry_cluster),
    .entry_rank        (entry_rank),
    .entry_order       (entry_order)
  );

  // pick
  logic [7:0] credit;

  rxb_pick u_pick (
    .clk              (clk_x),
    .x_rst            (x_rst),
    .cfg_credit_limit (cfg_credit_limit),
    .entry_full       (entry_full),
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

  // bank requests and answers
  rxb_bank_if u_bank_if (
    .clk           (clk_x),
    .x_rst         (x_rst),
    .write_valid   (write_valid),
    .write_entry   (write_entry),
    .write_data_en (write_data_en),
    .write_load    (write_load),
    .write_data    (write_data),
    .write_header  (write_header),
    .read_valid    (read_valid),
    .read_entry    (read_entry),
    .read_data_en  (read_data_en),
    .wr_valid      (wr_valid),
    .wr_entry      (wr_entry),
    .wr_data_en    (wr_data_en),
    .wr_data       (wr_data),
    .wr_header     (wr_header),
    .rd_valid      (rd_valid),
    .rd_entry      (rd_entry),
    .rd_data_en    (rd_data_en),
    .xb_valid      (xb_valid),
    .xb_grant      (xb_grant),
    .xb_entry      (xb_entry),
    .crd_in        (crd_in),
    .answer_valid  (answer_valid),
    .answer_grant  (answer_grant),
    .answer_entry  (answer_entry),
    .credit        (credit)
  );

endmodule
