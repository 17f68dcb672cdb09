module rxb_hit_in (
  input  logic         clk_x,
  input  logic         clk_s,
  input  logic         rst_x_req,
  input  logic         rst_s_n,

  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [255:0] hit_data,
  input  logic [31:0]  hit_mask,
  input  logic [15:0]  hit_header,

  output logic         x_rst,
  output logic         x_hold,

  output logic         reply_valid,
  input  logic         reply_ready,
  output logic [255:0] reply_data,
  output logic [31:0]  reply_mask,
  output logic [2:0]   reply_cluster,
  output logic [10:0]  reply_tag,
  output logic         reply_full,
  output logic         reply_ack,
  output logic         hit_waiting,

  output logic [31:0]  cfg_credit_limit,
  output logic [7:0]   cfg_age_threshold,
  output logic [7:0]   cfg_open_timeout
);

  // clk_s reset sequencing
  // hit_ready falls at the first clk_s edge that sees the request, and the
  // domain reset follows two edges later, after an edge with hit_ready low
  logic s_request;
  logic s_request_delayed;
  logic s_rst;
  logic s_hold;

  rxb_reset_sync u_s_sync (
    .clk         (clk_s),
    .rst_n_async (rst_s_n),
    .rst_sync    (s_request)
  );

  always_ff @(posedge clk_s) begin
    s_request_delayed <= s_request;
    s_rst <= s_request_delayed;
  end

  assign s_hold = s_request | s_request_delayed | s_rst;

  // clk_x reset sequencing
  // x_rst follows the request four clk_x cycles late, which puts a clk_s edge
  // with hit_ready low ahead of it at either clk_s phase; the delay is fixed,
  // so every partition leaves reset in the same cycle
  logic       x_request;
  logic [2:0] x_request_delayed;

  always_ff @(posedge clk_x) begin
    x_request <= rst_x_req;
    x_request_delayed <= {x_request_delayed[1:0], x_request};
    x_rst <= x_request_delayed[2];
  end

  assign x_hold = x_request | (|x_request_delayed) | x_rst;

  // capture at the pins
  logic         capture_toggle;
  logic [255:0] capture_data;
  logic [31:0]  capture_mask;
  logic [15:0]  capture_header;
  logic         capture;

  assign capture = hit_valid & hit_ready;

  always_ff @(posedge clk_s) begin
    if (s_rst)
      capture_toggle <= 1'b0;
    else if (capture)
      capture_toggle <= ~capture_toggle;
  end

  always_ff @(posedge clk_s) begin
    if (capture) begin
      capture_data <= hit_data;
      capture_mask <= hit_mask;
      capture_header <= hit_header;
    end
  end

  // classify the captured hit
  logic [1:0] capture_kind;
  logic       capture_read;
  logic       capture_ack;
  logic       capture_config;
  logic       capture_forward;

  assign capture_kind = capture_header[15:14];
  assign capture_read = (capture_kind == 2'd0) & (|capture_mask);
  assign capture_ack = capture_kind == 2'd1;
  assign capture_config = capture_kind == 2'd2;
  assign capture_forward = capture_read | capture_ack;

  // take into clk_x
  // The capture register holds a hit until it is taken, so a hit that meets a
  // stalled packer waits there while hit_ready is already low. A reset of
  // either side equalizes the toggles so that no stale hit is taken later.
  logic take_toggle;
  logic capture_pending;
  logic reply_pop;
  logic take;
  logic take_forward;
  logic take_config;

  assign capture_pending = capture_toggle ^ take_toggle;
  assign reply_pop = reply_valid & reply_ready;
  assign take = capture_pending & ~s_rst & ~x_rst & (~capture_forward | ~reply_valid | reply_pop);
  assign take_forward = take & capture_forward;
  assign take_config = take & capture_config;
  assign hit_waiting = capture_pending & capture_forward & ~s_rst & ~x_rst;

  always_ff @(posedge clk_x) begin
    if (s_rst)
      take_toggle <= 1'b0;
    else if (x_rst)
      take_toggle <= capture_toggle;
    else if (take)
      take_toggle <= ~take_toggle;
  end

  always_ff @(posedge clk_x) begin
    if (x_rst)
      reply_valid <= 1'b0;
    else if (take_forward)
      reply_valid <= 1'b1;
    else if (reply_pop)
      reply_valid <= 1'b0;
  end

  always_ff @(posedge clk_x) begin
    if (take_forward) begin
      reply_data <= capture_data;
      reply_mask <= capture_mask;
      reply_cluster <= capture_header[13:11];
      reply_tag <= capture_header[10:0];
      reply_full <= capture_read & (&capture_mask);
      reply_ack <= capture_ack;
    end
  end

  // hit_ready
  // A hit taken at the coming clk_s edge must be able to leave the capture
  // register at the next clk_x edge even if the packer stalls meanwhile, so the
  // port stays open only while the reply register is empty after this edge. A
  // hit left in the capture register implies a full reply register.
  logic reply_valid_next;

  assign reply_valid_next = take_forward | (reply_valid & ~reply_pop);

  always_ff @(posedge clk_s) begin
    if (s_rst)
      hit_ready <= 1'b0;
    else
      hit_ready <= ~s_hold & ~x_hold & ~reply_valid_next;
  end

  // configuration
  // two stages between the take and the registers, so that a write is seen
  // by decisions that begin two clk_x cycles after the take
  logic [1:0] config_valid;
  logic [3:0] config_address [2];
  logic [7:0] config_value [2];

  always_ff @(posedge clk_x) begin
    if (x_rst)
      config_valid <= 2'b00;
    else
      config_valid <= {config_valid[0], take_config};
  end

  always_ff @(posedge clk_x) begin
    if (take_config) begin
      config_address[0] <= capture_header[3:0];
      config_value[0] <= capture_data[7:0];
    end
    if (config_valid[0]) begin
      config_address[1] <= config_address[0];
      config_value[1] <= config_value[0];
    end
  end

  always_ff @(posedge clk_x) begin
    if (x_rst) begin
      cfg_credit_limit <= {8{4'd8}};
      cfg_age_threshold <= 8'd64;
      cfg_open_timeout <= 8'd32;
    end
    else if (config_valid[1]) begin
      // each limit is written through a constant part-select, because Yosys
      // reads a variable one into a select that Verilator evaluates wrongly
      for (int cluster = 0; cluster < 8; cluster++) begin
        if (config_address[1] == 4'(cluster))
          cfg_credit_limit[4*cluster +: 4] <= config_value[1][3:0];
      end
      if (config_address[1] == 4'd8)
        cfg_age_threshold <= config_value[1];
      if (config_address[1] == 4'd9)
        cfg_open_timeout <= config_value[1];
    end
  end

endmodule
