module rxb_packer #(
  parameter int OPEN_SECTORS = 4
) (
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
  output logic [255:0] sec_data,
  output logic [31:0]  sec_mask,
  output logic [2:0]   sec_cluster,
  output logic [10:0]  sec_tag,
  output logic         sec_full,
  output logic         sec_ack
);

  localparam int PLACES = OPEN_SECTORS;
  localparam int PAIRS = PLACES * (PLACES - 1) / 2;

  // open sectors
  logic [PLACES-1:0] place_valid;
  logic [255:0]      place_data    [PLACES];
  logic [31:0]       place_mask    [PLACES];
  logic [2:0]        place_cluster [PLACES];
  logic [10:0]       place_tag     [PLACES];
  logic [7:0]        place_age     [PLACES];

  // merge order, one bit per pair of places i < j: set while i was last
  // written before j
  logic [PAIRS-1:0] written_before;

  // timeout order, one bit per pair of places i < j: set while i timed out
  // no later than j
  logic [PAIRS-1:0] due_before;

  function automatic int pair(int low, int high);
    return low * (2 * PLACES - low - 1) / 2 + high - low - 1;
  endfunction

  // output register
  logic         out_valid;
  logic [255:0] out_data;
  logic [31:0]  out_mask;
  logic [2:0]   out_cluster;
  logic [10:0]  out_tag;
  logic         out_full;
  logic         out_ack;
  logic         advance;

  assign advance = ~out_valid | sec_ready;

  // compare the reply with every place
  logic [PLACES-1:0] match;
  logic [PLACES-1:0] due;
  logic [PLACES-1:0] fills;
  logic [PLACES-1:0] least_recent;
  logic [PLACES-1:0] due_seen;
  logic [PLACES-1:0] due_new;
  logic [PAIRS-1:0]  due_before_now;
  logic [PLACES-1:0] due_oldest;

  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      match[p] = place_valid[p] & (place_cluster[p] == reply_cluster) & (place_tag[p] == reply_tag);
      due[p] = place_valid[p] & (cfg_open_timeout != 8'd0) & (place_age[p] >= cfg_open_timeout);
      fills[p] = &(place_mask[p] | reply_mask);
    end
    due_new = due & ~due_seen;
    for (int i = 0; i < PLACES; i++) begin
      for (int j = i + 1; j < PLACES; j++) begin
        if (due_new[j])
          due_before_now[pair(i, j)] = 1'b1;
        else if (due_new[i])
          due_before_now[pair(i, j)] = 1'b0;
        else
          due_before_now[pair(i, j)] = due_before[pair(i, j)];
      end
    end
    for (int p = 0; p < PLACES; p++) begin
      least_recent[p] = 1'b1;
      due_oldest[p] = due[p];
      for (int q = 0; q < PLACES; q++) begin
        if (q > p) begin
          least_recent[p] = least_recent[p] & written_before[pair(p, q)];
          due_oldest[p] = due_oldest[p] & (~due[q] | due_before_now[pair(p, q)]);
        end
        else if (q < p) begin
          least_recent[p] = least_recent[p] & ~written_before[pair(q, p)];
          due_oldest[p] = due_oldest[p] & (~due[q] | ~due_before_now[pair(q, p)]);
        end
      end
    end
  end

  // arrival order of the waiting items
  // A timed-out sector counts the hits and the fills that arrived no later
  // than its timeout and have not yet left. The counts are taken in the
  // first cycle of the timeout and cleared in a cycle in which nothing of
  // their kind waits, so that items lost in a reset drop out of them.
  logic [1:0]        hits_waiting;
  logic [1:0]        due_hits     [PLACES];
  logic [1:0]        due_fills    [PLACES];
  logic [1:0]        due_hits_now [PLACES];
  logic [1:0]        due_fills_now[PLACES];
  logic [PLACES-1:0] due_ahead_of_hit;
  logic [PLACES-1:0] due_ahead_of_fill;

  assign hits_waiting = {1'b0, reply_valid} + {1'b0, hit_waiting};

  always_comb begin
    for (int p = 0; p < PLACES; p++) begin
      if (due_new[p] | (hits_waiting == 2'd0))
        due_hits_now[p] = hits_waiting;
      else
        due_hits_now[p] = due_hits[p];
      if (due_new[p] | (fills_held == 2'd0))
        due_fills_now[p] = fills_held;
      else
        due_fills_now[p] = due_fills[p];
      due_ahead_of_hit[p] = due_hits_now[p] == 2'd0;
      due_ahead_of_fill[p] = due_fills_now[p] == 2'd0;
    end
  end

  // decision
  logic              reply_direct;
  logic              reply_partial;
  logic              merge;
  logic              open_free;
  logic              displace;
  logic [PLACES-1:0] free_first;
  logic [PLACES-1:0] victim;
  logic [PLACES-1:0] merge_stay;
  logic [PLACES-1:0] merge_leave;
  logic              hit_out;
  logic              hit_with_due;
  logic              due_any;
  logic              due_first_hit;
  logic              due_first_fill;
  logic              fill_first_hit;
  logic              hit_leave;
  logic              due_leave;
  logic              fill_leave;
  logic              reply_taken;
  logic              hit_wait;
  logic              hit_turn;
  logic              hit_due;
  logic [PLACES-1:0] place_write;
  logic              fill_done;

  assign reply_direct = reply_valid & (reply_full | reply_ack);
  assign reply_partial = reply_valid & ~reply_full & ~reply_ack;
  assign merge = reply_partial & (|match);
  assign open_free = reply_partial & ~(|match) & ~(&place_valid);
  assign displace = reply_partial & ~(|match) & (&place_valid);

  assign free_first = ~place_valid & (place_valid + 1'b1);
  assign due_any = |due;
  assign victim = due_any ? due_oldest : least_recent;

  assign merge_leave = {PLACES{merge}} & match & (fills | due);
  assign merge_stay = {PLACES{merge}} & match & ~fills & ~due;

  // the oldest of the reply's result, the first timed-out sector and the
  // fill sector takes the output; a result that carries the timed-out
  // sector (a merge into it, or its displacement) takes its turn too
  assign hit_out = reply_direct | (|merge_leave) | displace;
  assign hit_with_due = displace | (merge & (|(match & due_oldest)));
  assign due_first_hit = |(due_oldest & due_ahead_of_hit);
  assign due_first_fill = |(due_oldest & due_ahead_of_fill);
  assign fill_first_hit = fill_sector_first;

  // A displacement behind an older fill waits, and a timed-out sector that
  // it would carry takes its own turn. The places are then written under an
  // enable that a short term decides, so that their clock gates get it in
  // time; a merge that stays and an open in a free place need no turn.
  assign hit_wait = displace & fill_first_hit;
  assign hit_turn = hit_out & ~hit_wait;
  assign hit_due = hit_turn & due_any & hit_with_due;

  always_comb begin
    if (hit_due)
      hit_leave = ~fill_first_hit | due_first_fill;
    else
      hit_leave = hit_turn & ~(due_any & due_first_hit) & ~fill_first_hit;
  end

  assign due_leave = due_any & ~hit_due & (~hit_turn | due_first_hit) &
                     (~fill_sector_valid | due_first_fill);
  assign fill_leave = fill_sector_valid & ~hit_leave & ~due_leave;

  assign reply_ready = advance & (hit_leave | ~hit_out);
  assign reply_taken = reply_valid & reply_ready;
  assign place_write = {PLACES{advance}} &
                       (merge_stay | ({PLACES{open_free}} & free_first) |
                        ({PLACES{displace & ~fill_first_hit}} & victim));
  assign fill_sector_ready = advance & fill_leave;
  assign fill_done = fill_sector_ready & fill_sector_tag[0];

  // next output
  // The matched place and the victim are read out before the decision is
  // known, so that only a short select waits for it. A timed-out sector that
  // leaves on its own is always the victim too.
  logic [255:0] match_data;
  logic [31:0]  match_mask;
  logic [255:0] victim_data;
  logic [31:0]  victim_mask;
  logic [2:0]   victim_cluster;
  logic [10:0]  victim_tag;
  logic [255:0] merged_data;
  logic         send_merged;
  logic         send_victim;
  logic [255:0] next_data;
  logic [31:0]  next_mask;
  logic [2:0]   next_cluster;
  logic [10:0]  next_tag;
  logic         next_full;
  logic         next_ack;
  logic         leave;

  always_comb begin
    match_data = '0;
    match_mask = '0;
    victim_data = '0;
    victim_mask = '0;
    victim_cluster = '0;
    victim_tag = '0;
    for (int p = 0; p < PLACES; p++) begin
      if (match[p]) begin
        match_data = match_data | place_data[p];
        match_mask = match_mask | place_mask[p];
      end
      if (victim[p]) begin
        victim_data = victim_data | place_data[p];
        victim_mask = victim_mask | place_mask[p];
        victim_cluster = victim_cluster | place_cluster[p];
        victim_tag = victim_tag | place_tag[p];
      end
    end
    for (int b = 0; b < 32; b++)
      merged_data[8*b +: 8] = reply_mask[b] ? reply_data[8*b +: 8] : match_data[8*b +: 8];
  end

  assign send_merged = hit_leave & (|merge_leave);
  assign send_victim = (hit_leave & displace) | due_leave;

  always_comb begin
    if (hit_leave & reply_direct) begin
      next_data = reply_data;
      next_mask = {32{reply_full}};
      next_cluster = reply_cluster;
      next_tag = reply_tag;
      next_full = reply_full;
      next_ack = reply_ack;
    end
    else if (send_merged) begin
      next_data = merged_data;
      next_mask = match_mask | reply_mask;
      next_cluster = reply_cluster;
      next_tag = reply_tag;
      next_full = |(merge_leave & fills);
      next_ack = 1'b0;
    end
    else if (send_victim) begin
      next_data = victim_data;
      next_mask = victim_mask;
      next_cluster = victim_cluster;
      next_tag = victim_tag;
      next_full = 1'b0;
      next_ack = 1'b0;
    end
    else begin
      next_data = fill_sector_data;
      next_mask = '1;
      next_cluster = fill_sector_cluster;
      next_tag = fill_sector_tag;
      next_full = 1'b1;
      next_ack = 1'b0;
    end
  end

  assign leave = hit_out | due_any | fill_sector_valid;

  always_ff @(posedge clk_x) begin
    if (x_rst) begin
      out_valid <= 1'b0;
      out_full <= 1'b0;
      out_ack <= 1'b0;
    end
    else if (advance) begin
      out_valid <= leave;
      out_full <= next_full;
      out_ack <= next_ack;
    end
  end

  always_ff @(posedge clk_x) begin
    if (advance & leave) begin
      out_data <= next_data;
      out_mask <= next_mask;
      out_cluster <= next_cluster;
      out_tag <= next_tag;
    end
  end

  // place state
  always_ff @(posedge clk_x) begin
    if (x_rst) begin
      place_valid <= '0;
      written_before <= '1;
      for (int p = 0; p < PLACES; p++)
        place_age[p] <= 8'd0;
    end
    else begin
      for (int p = 0; p < PLACES; p++) begin
        if (place_write[p] & ~merge_stay[p]) begin
          place_valid[p] <= 1'b1;
          place_age[p] <= 8'd1;
        end
        else begin
          if ((reply_taken & merge_leave[p]) | (advance & due_leave & due_oldest[p]))
            place_valid[p] <= 1'b0;
          if (place_valid[p] & (place_age[p] != 8'hff))
            place_age[p] <= place_age[p] + 8'd1;
        end
      end
      for (int i = 0; i < PLACES; i++) begin
        for (int j = i + 1; j < PLACES; j++) begin
          if (place_write[i])
            written_before[pair(i, j)] <= 1'b0;
          else if (place_write[j])
            written_before[pair(i, j)] <= 1'b1;
        end
      end
    end
  end

  // order state of the timed-out sectors
  logic [PLACES-1:0] place_gone;

  assign place_gone = (place_write & ~merge_stay) | ({PLACES{reply_taken}} & merge_leave) |
                      ({PLACES{advance & due_leave}} & due_oldest);

  always_ff @(posedge clk_x) begin
    if (x_rst) begin
      due_seen <= '0;
      due_before <= '1;
      for (int p = 0; p < PLACES; p++) begin
        due_hits[p] <= 2'd0;
        due_fills[p] <= 2'd0;
      end
    end
    else begin
      due_seen <= due & ~place_gone;
      for (int p = 0; p < PLACES; p++) begin
        if (reply_taken & (due_hits_now[p] != 2'd0))
          due_hits[p] <= due_hits_now[p] - 2'd1;
        else
          due_hits[p] <= due_hits_now[p];
        if (fill_done & (due_fills_now[p] != 2'd0))
          due_fills[p] <= due_fills_now[p] - 2'd1;
        else
          due_fills[p] <= due_fills_now[p];
      end
      due_before <= due_before_now;
    end
  end

  always_ff @(posedge clk_x) begin
    for (int p = 0; p < PLACES; p++) begin
      if (place_write[p] & ~merge_stay[p]) begin
        place_mask[p] <= reply_mask;
        place_cluster[p] <= reply_cluster;
        place_tag[p] <= reply_tag;
      end
      else if (place_write[p]) begin
        place_mask[p] <= place_mask[p] | reply_mask;
      end
      for (int b = 0; b < 32; b++) begin
        if (place_write[p] & reply_mask[b])
          place_data[p][8*b +: 8] <= reply_data[8*b +: 8];
      end
    end
  end

  // sector stream
  // a partial sector carries tag[10:3] in its lowest unmasked byte and zero in
  // the other unmasked bytes; an acknowledgement has no mask, so byte 0
  always_comb begin
    logic open_seen;
    open_seen = 1'b0;
    for (int b = 0; b < 32; b++) begin
      if (out_mask[b])
        sec_data[8*b +: 8] = out_data[8*b +: 8];
      else if (!open_seen)
        sec_data[8*b +: 8] = out_tag[10:3];
      else
        sec_data[8*b +: 8] = 8'h00;
      open_seen = open_seen | ~out_mask[b];
    end
  end

  assign sec_valid = out_valid;
  assign sec_mask = out_mask;
  assign sec_cluster = out_cluster;
  assign sec_tag = out_tag;
  assign sec_full = out_full;
  assign sec_ack = out_ack;

endmodule
