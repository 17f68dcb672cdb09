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

  output logic         entry_full,
  output logic [127:0] entry_ready,
  output logic [127:0] entry_ack,
  output logic [127:0] entry_aged,
  output logic [383:0] entry_cluster,
  output logic [895:0] entry_rank,
  output logic [447:0] entry_order
);

  logic [127:0] valid;
  logic [127:0] in_flight;
  logic [127:0] aged;
  logic [127:0] kind_ack;
  logic [2:0]   cluster [128];
  logic [6:0]   rank [128];
  logic [7:0]   stamp [128];
  logic [7:0]   occupied;

  // write steering
  logic       pending;
  logic       held_ack;
  logic [2:0] held_cluster;
  logic       prefer_bank;
  logic [5:0] free_row [2];
  logic [1:0] free_ok;
  logic       take;
  logic       item_valid;
  logic       item_data;
  logic [1:0] bank_busy;
  logic [1:0] bank_allowed;
  logic       bank;
  logic       pending_next;

  assign take = sec_valid & sec_ready;
  assign item_valid = pending | take;
  assign item_data = pending | (take & ~sec_ack);

  // reads have priority, so a sector avoids the bank that the pick reads
  // at this edge
  assign bank_busy[0] = read_valid & read_data_en & ~read_entry[6];
  assign bank_busy[1] = read_valid & read_data_en & read_entry[6];
  assign bank_allowed = free_ok & ~({2{item_data}} & bank_busy);
  assign bank = bank_allowed[prefer_bank] ? prefer_bank : ~prefer_bank;
  assign pending_next = item_valid & ~(|bank_allowed);

  assign write_valid = item_valid & (|bank_allowed);
  assign write_entry = {bank, free_row[bank]};
  assign write_data_en = item_data;
  assign write_load = take;
  assign write_data = sec_data;
  assign write_header = {16'b0, sec_ack, sec_full, sec_cluster, sec_tag, sec_mask};

  always_ff @(posedge clk) begin
    if (take) begin
      held_ack <= sec_ack;
      held_cluster <= sec_cluster;
    end
  end

  // free rows
  // the row in the write request register is not yet valid and the row
  // taken at this edge is the registered one, so both are masked
  logic [127:0] vacant;
  logic [5:0]   first_row [2];
  logic [1:0]   first_ok;
  logic [5:0]   second_row [2];
  logic [1:0]   second_ok;
  logic [5:0]   free_row_next [2];
  logic [1:0]   free_ok_next;

  function automatic logic [6:0] lowest_row(input logic [63:0] rows);
    logic [7:0] group_any;
    logic [2:0] member [8];
    logic [2:0] group;

    for (int g = 0; g < 8; g++) begin
      group_any[g] = |rows[8*g +: 8];
      member[g] = 3'd0;
      for (int m = 7; m >= 0; m--) begin
        if (rows[8*g + m]) begin
          member[g] = 3'(m);
        end
      end
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    return {|group_any, group, member[group]};
  endfunction

  for (genvar e = 0; e < 128; e++) begin : g_vacant
    assign vacant[e] = ~valid[e] & ~(wr_valid & (wr_entry == 7'(e)));
  end

  for (genvar b = 0; b < 2; b++) begin : g_free
    logic [63:0] taken_row;
    logic        alloc;

    for (genvar r = 0; r < 64; r++) begin : g_row
      assign taken_row[r] = free_ok[b] & (free_row[b] == 6'(r));
    end

    assign {first_ok[b], first_row[b]} = lowest_row(vacant[64*b +: 64]);
    assign {second_ok[b], second_row[b]} = lowest_row(vacant[64*b +: 64] & ~taken_row);

    assign alloc = write_valid & (bank == 1'(b));
    assign free_row_next[b] = alloc ? second_row[b] : first_row[b];
    assign free_ok_next[b] = alloc ? second_ok[b] : first_ok[b];
  end

  always_ff @(posedge clk) begin
    if (x_rst) begin
      pending <= 1'b0;
      sec_ready <= 1'b0;
      prefer_bank <= 1'b0;
      free_row[0] <= '0;
      free_row[1] <= '0;
      free_ok <= 2'b11;
    end else begin
      pending <= pending_next;
      sec_ready <= ~pending_next & (|free_ok_next);
      if (write_valid & item_data) begin
        prefer_bank <= ~bank;
      end
      free_row[0] <= free_row_next[0];
      free_row[1] <= free_row_next[1];
      free_ok <= free_ok_next;
    end
  end

  // age ticks
  // entry e is checked only in the cycle whose phase is e[1:0], and its
  // stamp counts one more tick if its group was already checked in this
  // tick, so every entry still ages 4*threshold+1 to 4*threshold+4 cycles
  // after its bank write
  logic [1:0] age_phase;
  logic [7:0] age_base;
  logic [7:0] new_stamp;
  logic [31:0] age_reached;
  logic        aging_on;

  // the tick difference wraps after 256 ticks, so an entry is also marked
  // at 255 ticks, while aging is off too, and the aged bits count only while
  // it is on; otherwise an entry that waits through a period with aging off
  // reads young again when it comes back on
  assign aging_on = cfg_age_threshold != 8'd0;

  assign new_stamp = age_base + 8'(wr_entry[1:0] <= age_phase);

  for (genvar i = 0; i < 32; i++) begin : g_age
    logic [7:0] elapsed;

    assign elapsed = age_base - stamp[4*i + int'(age_phase)];
    assign age_reached[i] = (aging_on & (elapsed >= cfg_age_threshold)) | (elapsed == 8'hff);
  end

  always_ff @(posedge clk) begin
    if (x_rst) begin
      age_phase <= '0;
      age_base <= '0;
    end else begin
      age_phase <= age_phase + 2'd1;
      if (age_phase == 2'd3) begin
        age_base <= age_base + 8'd1;
      end
    end
  end

  // entries
  // an entry becomes valid, and eligible, at the edge of its bank write
  logic       free_now;
  logic [6:0] freed_rank;
  logic [6:0] new_rank;

  assign free_now = answer_valid & answer_grant;
  assign freed_rank = rank[answer_entry];
  assign new_rank = 7'(occupied - 8'(free_now));

  always_ff @(posedge clk) begin
    if (x_rst) begin
      occupied <= '0;
    end else begin
      occupied <= occupied + 8'(wr_valid) - 8'(free_now);
    end
  end

  assign entry_full = occupied[7];

  for (genvar e = 0; e < 128; e++) begin : g_entry
    logic mark;
    logic answer;
    logic send;
    logic check;

    assign mark = wr_valid & (wr_entry == 7'(e));
    assign answer = answer_valid & (answer_entry == 7'(e));
    assign send = rd_valid & (rd_entry == 7'(e));
    assign check = (age_phase == 2'(e)) & age_reached[e / 4];

    always_ff @(posedge clk) begin
      if (x_rst) begin
        valid[e] <= 1'b0;
        in_flight[e] <= 1'b0;
        aged[e] <= 1'b0;
      end else begin
        if (mark) begin
          valid[e] <= 1'b1;
        end else if (answer & answer_grant) begin
          valid[e] <= 1'b0;
        end
        if (send) begin
          in_flight[e] <= 1'b1;
        end else if (answer) begin
          in_flight[e] <= 1'b0;
        end
        if (mark) begin
          aged[e] <= 1'b0;
        end else if (valid[e] & check) begin
          aged[e] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (mark) begin
        kind_ack[e] <= held_ack;
        cluster[e] <= held_cluster;
        stamp[e] <= new_stamp;
        rank[e] <= new_rank;
      end else if (free_now & valid[e] & (rank[e] > freed_rank)) begin
        rank[e] <= rank[e] - 7'd1;
      end
    end

    // the entry in the read request register is in flight from the edge
    // that loaded it
    assign entry_ready[e] = valid[e] & ~in_flight[e] & ~send;
    assign entry_ack[e] = kind_ack[e];
    assign entry_aged[e] = aged[e] & aging_on;
    assign entry_cluster[3*e +: 3] = cluster[e];
    assign entry_rank[7*e +: 7] = rank[e];
  end

  // arrival order within each group of eight: pair (i, j), i < j, is bit
  // 28*g + 7*i - i*(i-1)/2 + j - i - 1, set when entry 8g+i came first
  for (genvar g = 0; g < 16; g++) begin : g_order
    for (genvar i = 0; i < 7; i++) begin : g_first
      for (genvar j = i + 1; j < 8; j++) begin : g_second
        logic i_first;

        always_ff @(posedge clk) begin
          if (wr_valid & (wr_entry == 7'(8*g + i))) begin
            i_first <= 1'b0;
          end else if (wr_valid & (wr_entry == 7'(8*g + j))) begin
            i_first <= 1'b1;
          end
        end

        assign entry_order[28*g + 7*i - i*(i-1)/2 + j - i - 1] = i_first;
      end
    end
  end

endmodule
