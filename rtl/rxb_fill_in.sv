module rxb_fill_in (
  input  logic         clk_x,
  input  logic         clk_f,
  input  logic         rst_f_n,
  input  logic         x_rst,
  input  logic         x_hold,

  input  logic         fill_valid,
  input  logic [15:0]  fill_header,
  input  logic [511:0] fill_data,
  output logic         fill_credit,

  input  logic         reply_valid,
  input  logic         reply_taken,
  input  logic         hit_waiting,

  output logic         fill_sector_valid,
  input  logic         fill_sector_ready,
  output logic [255:0] fill_sector_data,
  output logic [2:0]   fill_sector_cluster,
  output logic [10:0]  fill_sector_tag,
  output logic         fill_sector_first,
  output logic [1:0]   fills_held
);

  // clk_f reset
  logic f_rst;

  rxb_reset_sync u_f_sync (
    .clk         (clk_f),
    .rst_n_async (rst_f_n),
    .rst_sync    (f_rst)
  );

  // A second synchronizer on clk_x closes the credit port early. The clk_f
  // synchronizer alone would keep fill_credit high for up to 12 clk_x cycles
  // after rst_f_n falls.
  logic f_request_x;

  rxb_reset_sync u_f_close (
    .clk         (clk_x),
    .rst_n_async (rst_f_n),
    .rst_sync    (f_request_x)
  );

  // fill buffer
  // the pins load the buffer directly; pointer bit 1 marks the wrap
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [511:0] buffer_data    [2];
  logic [2:0]   buffer_cluster [2];
  logic [9:0]   buffer_tag     [2];

  always_ff @(posedge clk_f) begin
    if (f_rst)
      write_pointer <= 2'd0;
    else if (fill_valid)
      write_pointer <= write_pointer + 2'd1;
  end

  always_ff @(posedge clk_f) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (fill_valid & (write_pointer[0] == slot[0])) begin
        buffer_data[slot] <= fill_data;
        buffer_cluster[slot] <= fill_header[13:11];
        buffer_tag[slot] <= fill_header[10:1];
      end
    end
  end

  // fill credits
  // owed starts at the two places of the buffer and counts the fills that
  // have left since; a fill seen leaving at this edge is granted at once
  logic [1:0] read_seen;
  logic [1:0] credits_owed;
  logic [1:0] credits_due;
  logic       grant;

  assign credits_due = credits_owed + read_pointer - read_seen;
  assign grant = (credits_due != 2'd0) & ~x_hold & ~f_request_x;

  always_ff @(posedge clk_f) begin
    if (f_rst) begin
      read_seen <= 2'd0;
      credits_owed <= 2'd2;
      fill_credit <= 1'b0;
    end
    else begin
      read_seen <= read_pointer;
      credits_owed <= credits_due - {1'b0, grant};
      fill_credit <= grant;
    end
  end

  // sectors in clk_x
  // The read side is reset with the buffer by the clk_f reset. A clk_x reset
  // only restarts the fill at its first sector, so a fill that was half sent
  // is sent whole after the release.
  logic read_half;
  logic read_slot;

  assign read_slot = read_pointer[0];
  assign fill_sector_valid = (write_pointer != read_pointer) & ~f_rst & ~x_rst;
  assign fill_sector_data = read_half ? buffer_data[read_slot][511:256] : buffer_data[read_slot][255:0];
  assign fill_sector_cluster = buffer_cluster[read_slot];
  assign fill_sector_tag = {buffer_tag[read_slot], read_half};

  always_ff @(posedge clk_x) begin
    if (f_rst) begin
      read_pointer <= 2'd0;
      read_half <= 1'b0;
    end
    else if (x_rst) begin
      read_half <= 1'b0;
    end
    else if (fill_sector_valid & fill_sector_ready) begin
      read_half <= ~read_half;
      if (read_half)
        read_pointer <= read_pointer + 2'd1;
    end
  end

  assign fills_held = f_rst ? 2'd0 : write_pointer - read_pointer;

  // order against hits
  // Each fill counts the hits taken at or before its clk_f edge that have
  // not yet left the reply register, and goes ahead of the reply once none
  // is left. The count is taken in the first clk_x cycle after the write,
  // from the reply and capture registers, and is cleared in a cycle in which
  // no hit waits, so that a hit lost in a reset drops out of it before
  // another can arrive.
  logic [1:0] write_seen;
  logic [1:0] hits_waiting;
  logic [1:0] hits_ahead      [2];
  logic [1:0] hits_ahead_now  [2];
  logic [1:0] hits_ahead_next [2];

  assign hits_waiting = {1'b0, reply_valid} + {1'b0, hit_waiting};

  always_ff @(posedge clk_x) begin
    if (f_rst)
      write_seen <= 2'd0;
    else
      write_seen <= write_pointer;
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (((write_seen != write_pointer) & (write_seen[0] == slot[0])) | (hits_waiting == 2'd0))
        hits_ahead_now[slot] = hits_waiting;
      else
        hits_ahead_now[slot] = hits_ahead[slot];
      if (reply_taken & (hits_ahead_now[slot] != 2'd0))
        hits_ahead_next[slot] = hits_ahead_now[slot] - 2'd1;
      else
        hits_ahead_next[slot] = hits_ahead_now[slot];
    end
  end

  always_ff @(posedge clk_x) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (f_rst | x_rst)
        hits_ahead[slot] <= 2'd0;
      else
        hits_ahead[slot] <= hits_ahead_next[slot];
    end
  end

  // The packer's place enables read the head fill's order, so it comes from
  // a clk_x register: high while the fill at the head was held before the
  // last edge and no hit is ahead of it. A fill in its first cycle has every
  // waiting hit ahead of it, so it counts as behind the reply.
  logic [1:0] fills_kept;
  logic       next_slot;
  logic       fill_done;

  assign fill_done = fill_sector_valid & fill_sector_ready & read_half;
  assign fills_kept = write_pointer - read_pointer - {1'b0, fill_done};
  assign next_slot = read_slot ^ fill_done;

  always_ff @(posedge clk_x) begin
    if (f_rst | x_rst)
      fill_sector_first <= 1'b0;
    else
      fill_sector_first <= (fills_kept != 2'd0) & (hits_ahead_next[next_slot] == 2'd0);
  end

endmodule
