module rxb_top (
  input  logic          clk_x,
  input  logic          div_sync,
  input  logic          rst_x_n,
  input  logic          rst_s_n,
  input  logic          rst_f_n,

  input  logic [7:0]    hit_valid,
  output logic [7:0]    hit_ready,
  input  logic [2047:0] hit_data,
  input  logic [255:0]  hit_mask,
  input  logic [127:0]  hit_header,

  input  logic [7:0]    fill_valid,
  input  logic [127:0]  fill_header,
  input  logic [4095:0] fill_data,
  output logic [7:0]    fill_credit,

  output logic [1023:0] cl_data,
  output logic [159:0]  cl_side,
  input  logic [7:0]    crd_valid,
  input  logic [23:0]   crd_port,

  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [2:0]    scan_in,
  output logic [2:0]    scan_out
);

  // clocks
  logic       clk_top;
  logic [7:0] port_clk_x;
  logic [7:0] port_clk_s;
  logic [7:0] port_clk_f;

  rxb_clkgen u_clkgen (
    .clk_x      (clk_x),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .div_sync   (div_sync),
    .rst_s_n    (rst_s_n),
    .rst_f_n    (rst_f_n),
    .clk_top    (clk_top),
    .port_clk_x (port_clk_x),
    .port_clk_s (port_clk_s),
    .port_clk_f (port_clk_f)
  );

  // clk_x reset
  // one register per partition, so that all of them leave reset in the same
  // cycle and share the slot phase
  logic       x_rst;
  logic [7:0] rst_x_req;

  rxb_reset_sync u_reset_sync (
    .clk         (clk_top),
    .rst_n_async (rst_x_n),
    .rst_sync    (x_rst)
  );

  always_ff @(posedge clk_top) begin
    rst_x_req <= {8{x_rst}};
  end

  // partitions
  logic [7:0]        wr_valid;
  logic [7:0][6:0]   wr_entry;
  logic [7:0]        wr_data_en;
  logic [7:0][255:0] wr_data;
  logic [7:0][63:0]  wr_header;
  logic [7:0]        rd_valid;
  logic [7:0][6:0]   rd_entry;
  logic [7:0]        rd_data_en;
  logic [7:0]        xb_valid;
  logic [7:0]        xb_grant;
  logic [7:0][6:0]   xb_entry;
  logic [7:0][7:0]   crd_in;
  logic [7:0][2:0]   scan_link;

  rxb_port u_port0 (
    .clk_x       (port_clk_x[0]),
    .clk_s       (port_clk_s[0]),
    .clk_f       (port_clk_f[0]),
    .rst_x_req   (rst_x_req[0]),
    .rst_s_n     (rst_s_n),
    .rst_f_n     (rst_f_n),
    .hit_valid   (hit_valid[0]),
    .hit_ready   (hit_ready[0]),
    .hit_data    (hit_data[255:0]),
    .hit_mask    (hit_mask[31:0]),
    .hit_header  (hit_header[15:0]),
    .fill_valid  (fill_valid[0]),
    .fill_header (fill_header[15:0]),
    .fill_data   (fill_data[511:0]),
    .fill_credit (fill_credit[0]),
    .wr_valid    (wr_valid[0]),
    .wr_entry    (wr_entry[0]),
    .wr_data_en  (wr_data_en[0]),
    .wr_data     (wr_data[0]),
    .wr_header   (wr_header[0]),
    .rd_valid    (rd_valid[0]),
    .rd_entry    (rd_entry[0]),
    .rd_data_en  (rd_data_en[0]),
    .xb_valid    (xb_valid[0]),
    .xb_grant    (xb_grant[0]),
    .xb_entry    (xb_entry[0]),
    .crd_in      (crd_in[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_link[0])
  );

  rxb_port u_port1 (
    .clk_x       (port_clk_x[1]),
    .clk_s       (port_clk_s[1]),
    .clk_f       (port_clk_f[1]),
    .rst_x_req   (rst_x_req[1]),
    .rst_s_n     (rst_s_n),
    .rst_f_n     (rst_f_n),
    .hit_valid   (hit_valid[1]),
    .hit_ready   (hit_ready[1]),
    .hit_data    (hit_data[511:256]),
    .hit_mask    (hit_mask[63:32]),
    .hit_header  (hit_header[31:16]),
    .fill_valid  (fill_valid[1]),
    .fill_header (fill_header[31:16]),
    .fill_data   (fill_data[1023:512]),
    .fill_credit (fill_credit[1]),
    .wr_valid    (wr_valid[1]),
    .wr_entry    (wr_entry[1]),
    .wr_data_en  (wr_data_en[1]),
    .wr_data     (wr_data[1]),
    .wr_header   (wr_header[1]),
    .rd_valid    (rd_valid[1]),
    .rd_entry    (rd_entry[1]),
    .rd_data_en  (rd_data_en[1]),
    .xb_valid    (xb_valid[1]),
    .xb_grant    (xb_grant[1]),
    .xb_entry    (xb_entry[1]),
    .crd_in      (crd_in[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_link[0]),
    .scan_out    (scan_link[1])
  );

  rxb_port u_port2 (
    .clk_x       (port_clk_x[2]),
    .clk_s       (port_clk_s[2]),
    .clk_f       (port_clk_f[2]),
    .rst_x_req   (rst_x_req[2]),
    .rst_s_n     (rst_s_n),
    .rst_f_n     (rst_f_n),
    .hit_valid   (hit_valid[2]),
    .hit_ready   (hit_ready[2]),
    .hit_data    (hit_data[767:512]),
    .hit_mask    (hit_mask[95:64]),
    .hit_header  (hit_header[47:32]),
    .fill_valid  (fill_valid[2]),
    .fill_header (fill_header[47:32]),
    .fill_data   (fill_data[1535:1024]),
    .fill_credit (fill_credit[2]),
    .wr_valid    (wr_valid[2]),
    .wr_entry    (wr_entry[2]),
    .wr_data_en  (wr_data_en[2]),
    .wr_data     (wr_data[2]),
    .wr_header   (wr_header[2]),
    .rd_valid    (rd_valid[2]),
    .rd_entry    (rd_entry[2]),
    .rd_data_en  (rd_data_en[2]),
    .xb_valid    (xb_valid[2]),
    .xb_grant    (xb_grant[2]),
    .xb_entry    (xb_entry[2]),
    .crd_in      (crd_in[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_link[1]),
    .scan_out    (scan_link[2])
  );

  rxb_port u_port3 (
    .clk_x       (port_clk_x[3]),
    .clk_s       (port_clk_s[3]),
    .clk_f       (port_clk_f[3]),
    .rst_x_req   (rst_x_req[3]),
    .rst_s_n     (rst_s_n),
    .rst_f_n     (rst_f_n),
    .hit_valid   (hit_valid[3]),
    .hit_ready   (hit_ready[3]),
    .hit_data    (hit_data[1023:768]),
    .hit_mask    (hit_mask[127:96]),
    .hit_header  (hit_header[63:48]),
    .fill_valid  (fill_valid[3]),
    .fill_header (fill_header[63:48]),
    .fill_data   (fill_data[2047:1536]),
    .fill_credit (fill_credit[3]),
    .wr_valid    (wr_valid[3]),
    .wr_entry    (wr_entry[3]),
    .wr_data_en  (wr_data_en[3]),
    .wr_data     (wr_data[3]),
    .wr_header   (wr_header[3]),
    .rd_valid    (rd_valid[3]),
    .rd_entry    (rd_entry[3]),
    .rd_data_en  (rd_data_en[3]),
    .xb_valid    (xb_valid[3]),
    .xb_grant    (xb_grant[3]),
    .xb_entry    (xb_entry[3]),
    .crd_in      (crd_in[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_link[2]),
    .scan_out    (scan_link[3])
  );

  rxb_port u_port4 (
    .clk_x       (port_clk_x[4]),
    .clk_s       (port_clk_s[4]),
    .clk_f       (port_clk_f[4]),
    .rst_x_req   (rst_x_req[4]),
    .rst_s_n     (rst_s_n),
    .rst_f_n     (rst_f_n),
    .hit_valid   (hit_valid[4]),
    .hit_ready   (hit_ready[4]),
    .hit_data    (hit_data[1279:1024]),
    .hit_mask    (hit_mask[159:128]),
    .hit_header  (hit_header[79:64]),
    .fill_valid  (fill_valid[4]),
    .fill_header (fill_header[79:64]),
    .fill_data   (fill_data[2559:2048]),
    .fill_credit (fill_credit[4]),
    .wr_valid    (wr_valid[4]),
    .wr_entry    (wr_entry[4]),
    .wr_data_en  (wr_data_en[4]),
    .wr_data     (wr_data[4]),
    .wr_header   (wr_header[4]),
    .rd_valid    (rd_valid[4]),
    .rd_entry    (rd_entry[4]),
    .rd_data_en  (rd_data_en[4]),
    .xb_valid    (xb_valid[4]),
    .xb_grant    (xb_grant[4]),
    .xb_entry    (xb_entry[4]),
    .crd_in      (crd_in[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_link[3]),
    .scan_out    (scan_link[4])
  );

  rxb_port u_port5 (
    .clk_x       (port_clk_x[5]),
    .clk_s       (port_clk_s[5]),
    .clk_f       (port_clk_f[5]),
    .rst_x_req   (rst_x_req[5]),
    .rst_s_n     (rst_s_n),
    .rst_f_n     (rst_f_n),
    .hit_valid   (hit_valid[5]),
    .hit_ready   (hit_ready[5]),
    .hit_data    (hit_data[1535:1280]),
    .hit_mask    (hit_mask[191:160]),
    .hit_header  (hit_header[95:80]),
    .fill_valid  (fill_valid[5]),
    .fill_header (fill_header[95:80]),
    .fill_data   (fill_data[3071:2560]),
    .fill_credit (fill_credit[5]),
    .wr_valid    (wr_valid[5]),
    .wr_entry    (wr_entry[5]),
    .wr_data_en  (wr_data_en[5]),
    .wr_data     (wr_data[5]),
    .wr_header   (wr_header[5]),
    .rd_valid    (rd_valid[5]),
    .rd_entry    (rd_entry[5]),
    .rd_data_en  (rd_data_en[5]),
    .xb_valid    (xb_valid[5]),
    .xb_grant    (xb_grant[5]),
    .xb_entry    (xb_entry[5]),
    .crd_in      (crd_in[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_link[4]),
    .scan_out    (scan_link[5])
  );

  rxb_port u_port6 (
    .clk_x       (port_clk_x[6]),
    .clk_s       (port_clk_s[6]),
    .clk_f       (port_clk_f[6]),
    .rst_x_req   (rst_x_req[6]),
    .rst_s_n     (rst_s_n),
    .rst_f_n     (rst_f_n),
    .hit_valid   (hit_valid[6]),
    .hit_ready   (hit_ready[6]),
    .hit_data    (hit_data[1791:1536]),
    .hit_mask    (hit_mask[223:192]),
    .hit_header  (hit_header[111:96]),
    .fill_valid  (fill_valid[6]),
    .fill_header (fill_header[111:96]),
    .fill_data   (fill_data[3583:3072]),
    .fill_credit (fill_credit[6]),
    .wr_valid    (wr_valid[6]),
    .wr_entry    (wr_entry[6]),
    .wr_data_en  (wr_data_en[6]),
    .wr_data     (wr_data[6]),
    .wr_header   (wr_header[6]),
    .rd_valid    (rd_valid[6]),
    .rd_entry    (rd_entry[6]),
    .rd_data_en  (rd_data_en[6]),
    .xb_valid    (xb_valid[6]),
    .xb_grant    (xb_grant[6]),
    .xb_entry    (xb_entry[6]),
    .crd_in      (crd_in[6]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_link[5]),
    .scan_out    (scan_link[6])
  );

  rxb_port u_port7 (
    .clk_x       (port_clk_x[7]),
    .clk_s       (port_clk_s[7]),
    .clk_f       (port_clk_f[7]),
    .rst_x_req   (rst_x_req[7]),
    .rst_s_n     (rst_s_n),
    .rst_f_n     (rst_f_n),
    .hit_valid   (hit_valid[7]),
    .hit_ready   (hit_ready[7]),
    .hit_data    (hit_data[2047:1792]),
    .hit_mask    (hit_mask[255:224]),
    .hit_header  (hit_header[127:112]),
    .fill_valid  (fill_valid[7]),
    .fill_header (fill_header[127:112]),
    .fill_data   (fill_data[4095:3584]),
    .fill_credit (fill_credit[7]),
    .wr_valid    (wr_valid[7]),
    .wr_entry    (wr_entry[7]),
    .wr_data_en  (wr_data_en[7]),
    .wr_data     (wr_data[7]),
    .wr_header   (wr_header[7]),
    .rd_valid    (rd_valid[7]),
    .rd_entry    (rd_entry[7]),
    .rd_data_en  (rd_data_en[7]),
    .xb_valid    (xb_valid[7]),
    .xb_grant    (xb_grant[7]),
    .xb_entry    (xb_entry[7]),
    .crd_in      (crd_in[7]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_link[6]),
    .scan_out    (scan_link[7])
  );

  assign scan_out = scan_link[7];

  // banks and read registers
  logic [7:0]        read_valid;
  logic [7:0][7:0]   read_cluster;
  logic [7:0][6:0]   read_entry;
  logic [7:0][255:0] read_data;
  logic [7:0][31:0]  read_mask;
  logic [7:0][10:0]  read_tag;
  logic [7:0]        read_full;

  rxb_bank u_bank0 (
    .clk          (clk_top),
    .clk_port     (port_clk_x[0]),
    .x_rst        (x_rst),
    .test_mode    (test_mode),
    .wr_valid     (wr_valid[0]),
    .wr_entry     (wr_entry[0]),
    .wr_data_en   (wr_data_en[0]),
    .wr_data      (wr_data[0]),
    .wr_header    (wr_header[0]),
    .rd_valid     (rd_valid[0]),
    .rd_entry     (rd_entry[0]),
    .rd_data_en   (rd_data_en[0]),
    .read_valid   (read_valid[0]),
    .read_cluster (read_cluster[0]),
    .read_entry   (read_entry[0]),
    .read_data    (read_data[0]),
    .read_mask    (read_mask[0]),
    .read_tag     (read_tag[0]),
    .read_full    (read_full[0])
  );

  rxb_bank u_bank1 (
    .clk          (clk_top),
    .clk_port     (port_clk_x[1]),
    .x_rst        (x_rst),
    .test_mode    (test_mode),
    .wr_valid     (wr_valid[1]),
    .wr_entry     (wr_entry[1]),
    .wr_data_en   (wr_data_en[1]),
    .wr_data      (wr_data[1]),
    .wr_header    (wr_header[1]),
    .rd_valid     (rd_valid[1]),
    .rd_entry     (rd_entry[1]),
    .rd_data_en   (rd_data_en[1]),
    .read_valid   (read_valid[1]),
    .read_cluster (read_cluster[1]),
    .read_entry   (read_entry[1]),
    .read_data    (read_data[1]),
    .read_mask    (read_mask[1]),
    .read_tag     (read_tag[1]),
    .read_full    (read_full[1])
  );

  rxb_bank u_bank2 (
    .clk          (clk_top),
    .clk_port     (port_clk_x[2]),
    .x_rst        (x_rst),
    .test_mode    (test_mode),
    .wr_valid     (wr_valid[2]),
    .wr_entry     (wr_entry[2]),
    .wr_data_en   (wr_data_en[2]),
    .wr_data      (wr_data[2]),
    .wr_header    (wr_header[2]),
    .rd_valid     (rd_valid[2]),
    .rd_entry     (rd_entry[2]),
    .rd_data_en   (rd_data_en[2]),
    .read_valid   (read_valid[2]),
    .read_cluster (read_cluster[2]),
    .read_entry   (read_entry[2]),
    .read_data    (read_data[2]),
    .read_mask    (read_mask[2]),
    .read_tag     (read_tag[2]),
    .read_full    (read_full[2])
  );

  rxb_bank u_bank3 (
    .clk          (clk_top),
    .clk_port     (port_clk_x[3]),
    .x_rst        (x_rst),
    .test_mode    (test_mode),
    .wr_valid     (wr_valid[3]),
    .wr_entry     (wr_entry[3]),
    .wr_data_en   (wr_data_en[3]),
    .wr_data      (wr_data[3]),
    .wr_header    (wr_header[3]),
    .rd_valid     (rd_valid[3]),
    .rd_entry     (rd_entry[3]),
    .rd_data_en   (rd_data_en[3]),
    .read_valid   (read_valid[3]),
    .read_cluster (read_cluster[3]),
    .read_entry   (read_entry[3]),
    .read_data    (read_data[3]),
    .read_mask    (read_mask[3]),
    .read_tag     (read_tag[3]),
    .read_full    (read_full[3])
  );

  rxb_bank u_bank4 (
    .clk          (clk_top),
    .clk_port     (port_clk_x[4]),
    .x_rst        (x_rst),
    .test_mode    (test_mode),
    .wr_valid     (wr_valid[4]),
    .wr_entry     (wr_entry[4]),
    .wr_data_en   (wr_data_en[4]),
    .wr_data      (wr_data[4]),
    .wr_header    (wr_header[4]),
    .rd_valid     (rd_valid[4]),
    .rd_entry     (rd_entry[4]),
    .rd_data_en   (rd_data_en[4]),
    .read_valid   (read_valid[4]),
    .read_cluster (read_cluster[4]),
    .read_entry   (read_entry[4]),
    .read_data    (read_data[4]),
    .read_mask    (read_mask[4]),
    .read_tag     (read_tag[4]),
    .read_full    (read_full[4])
  );

  rxb_bank u_bank5 (
    .clk          (clk_top),
    .clk_port     (port_clk_x[5]),
    .x_rst        (x_rst),
    .test_mode    (test_mode),
    .wr_valid     (wr_valid[5]),
    .wr_entry     (wr_entry[5]),
    .wr_data_en   (wr_data_en[5]),
    .wr_data      (wr_data[5]),
    .wr_header    (wr_header[5]),
    .rd_valid     (rd_valid[5]),
    .rd_entry     (rd_entry[5]),
    .rd_data_en   (rd_data_en[5]),
    .read_valid   (read_valid[5]),
    .read_cluster (read_cluster[5]),
    .read_entry   (read_entry[5]),
    .read_data    (read_data[5]),
    .read_mask    (read_mask[5]),
    .read_tag     (read_tag[5]),
    .read_full    (read_full[5])
  );

  rxb_bank u_bank6 (
    .clk          (clk_top),
    .clk_port     (port_clk_x[6]),
    .x_rst        (x_rst),
    .test_mode    (test_mode),
    .wr_valid     (wr_valid[6]),
    .wr_entry     (wr_entry[6]),
    .wr_data_en   (wr_data_en[6]),
    .wr_data      (wr_data[6]),
    .wr_header    (wr_header[6]),
    .rd_valid     (rd_valid[6]),
    .rd_entry     (rd_entry[6]),
    .rd_data_en   (rd_data_en[6]),
    .read_valid   (read_valid[6]),
    .read_cluster (read_cluster[6]),
    .read_entry   (read_entry[6]),
    .read_data    (read_data[6]),
    .read_mask    (read_mask[6]),
    .read_tag     (read_tag[6]),
    .read_full    (read_full[6])
  );

  rxb_bank u_bank7 (
    .clk          (clk_top),
    .clk_port     (port_clk_x[7]),
    .x_rst        (x_rst),
    .test_mode    (test_mode),
    .wr_valid     (wr_valid[7]),
    .wr_entry     (wr_entry[7]),
    .wr_data_en   (wr_data_en[7]),
    .wr_data      (wr_data[7]),
    .wr_header    (wr_header[7]),
    .rd_valid     (rd_valid[7]),
    .rd_entry     (rd_entry[7]),
    .rd_data_en   (rd_data_en[7]),
    .read_valid   (read_valid[7]),
    .read_cluster (read_cluster[7]),
    .read_entry   (read_entry[7]),
    .read_data    (read_data[7]),
    .read_mask    (read_mask[7]),
    .read_tag     (read_tag[7]),
    .read_full    (read_full[7])
  );

  // crossbar and egress
  rxb_xbar u_xbar (
    .clk          (clk_top),
    .x_rst        (x_rst),
    .read_valid   (read_valid),
    .read_cluster (read_cluster),
    .read_entry   (read_entry),
    .read_data    (read_data),
    .read_mask    (read_mask),
    .read_tag     (read_tag),
    .read_full    (read_full),
    .xb_valid     (xb_valid),
    .xb_grant     (xb_grant),
    .xb_entry     (xb_entry),
    .cl_data      (cl_data),
    .cl_side      (cl_side)
  );

  // credit return
  rxb_credit_ret u_credit (
    .clk       (clk_top),
    .x_rst     (x_rst),
    .crd_valid (crd_valid),
    .crd_port  (crd_port),
    .crd_in    (crd_in)
  );

endmodule
