module rxb_pick (
  input  logic         clk,
  input  logic         x_rst,
  input  logic [31:0]  cfg_credit_limit,
  input  logic         entry_full,

  input  logic [127:0] entry_ready,
  input  logic [127:0] entry_ack,
  input  logic [127:0] entry_aged,
  input  logic [383:0] entry_cluster,
  input  logic [895:0] entry_rank,
  input  logic [447:0] entry_order,

  input  logic         answer_valid,
  input  logic         answer_grant,
  input  logic [6:0]   answer_entry,
  input  logic [7:0]   credit,

  output logic         read_valid,
  output logic [6:0]   read_entry,
  output logic         read_data_en
);

  // keys are {none, not aged, other kind, rank}, lowest wins
  typedef struct packed {
    logic [9:0] key;
    logic [2:0] index;
    logic       ack;
    logic       refused;
    logic [2:0] cluster;
  } candidate_t;

  logic second;
  logic last_valid;
  logic last_ack;

  always_ff @(posedge clk) begin
    if (x_rst) begin
      second <= 1'b0;
    end else begin
      second <= ~second;
    end
  end

  // credit room
  // room is compared a cycle ahead, with and without a returned credit, so
  // the first pick cycle has one multiplexer between the credit input
  // register and the eligibility
  logic [3:0] count [8];
  logic [7:0] room;
  logic [7:0] room_with_return;
  logic [7:0] cluster_room;
  logic [2:0] answer_cluster;
  logic [2:0] read_cluster;

  assign answer_cluster = entry_cluster[3*answer_entry +: 3];

  for (genvar c = 0; c < 8; c++) begin : g_cluster
    logic [3:0] limit;
    logic       refused;
    logic [1:0] returned;
    logic [3:0] settled;
    logic       below;
    logic       below_after_pick;
    logic       below_after_return;
    logic       inc;

    // a stopped cluster takes one item at a time while every entry is
    // taken; otherwise its items can fill the table, and the port, which
    // takes hits in the slice's order, never sees the packet that restarts it
    assign limit = ((cfg_credit_limit[4*c +: 4] == 4'd0) & entry_full) ? 4'd1 : cfg_credit_limit[4*c +: 4];
    assign refused = answer_valid & ~answer_grant & (answer_cluster == 3'(c));
    assign returned = 2'(credit[c]) + 2'(refused);
    assign settled = (count[c] > 4'(returned)) ? count[c] - 4'(returned) : 4'd0;
    assign below = settled < limit;
    assign below_after_pick = 5'(settled) + 5'd1 < 5'(limit);
    assign below_after_return = (settled == 4'd0) ? (limit != 4'd0) : (settled - 4'd1 < limit);
    assign inc = read_valid & (read_cluster == 3'(c));

    always_ff @(posedge clk) begin
      if (x_rst) begin
        count[c] <= '0;
        room[c] <= 1'b0;
        room_with_return[c] <= 1'b0;
      end else begin
        count[c] <= settled + 4'(inc);
        room[c] <= inc ? below_after_pick : below;
        room_with_return[c] <= inc ? below : below_after_return;
      end
    end

    assign cluster_room[c] = credit[c] ? room_with_return[c] : room[c];
  end

  // replay rule
  // while a cluster has a refused entry, only refused entries may be picked
  // for it, one in flight at a time; otherwise the port's own younger items
  // win at the allocator between two replays and the refused one can lose
  // to the same rival for ever
  logic [127:0] refused;
  logic [7:0]   replay_pending;
  logic [7:0]   replay_in_flight;
  logic [7:0]   allow_any;
  logic [7:0]   allow_refused;
  logic [7:0]   refused_count [8];
  logic         winner_refused;

  always_ff @(posedge clk) begin
    if (x_rst) begin
      refused <= '0;
    end else if (answer_valid) begin
      refused[answer_entry] <= ~answer_grant;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_replay
    logic answered;
    logic newly_refused;
    logic replay_granted;
    logic [7:0] next_count;

    assign answered = answer_valid & (answer_cluster == 3'(c));
    assign newly_refused = answered & ~answer_grant & ~refused[answer_entry];
    assign replay_granted = answered & answer_grant & refused[answer_entry];
    assign next_count = refused_count[c] + 8'(newly_refused) - 8'(replay_granted);

    always_ff @(posedge clk) begin
      if (x_rst) begin
        refused_count[c] <= '0;
        replay_pending[c] <= 1'b0;
        replay_in_flight[c] <= 1'b0;
      end else begin
        refused_count[c] <= next_count;
        replay_pending[c] <= next_count != 8'd0;
        if (read_valid & winner_refused & (read_cluster == 3'(c))) begin
          replay_in_flight[c] <= 1'b1;
        end else if (answered & refused[answer_entry]) begin
          replay_in_flight[c] <= 1'b0;
        end
      end
    end

    assign allow_any[c] = cluster_room[c] & ~replay_pending[c];
    assign allow_refused[c] = cluster_room[c] & ~replay_in_flight[c];
  end

  function automatic logic came_first(input int group, input int i, input int j);
    if (i < j) begin
      return entry_order[28*group + 7*i - i*(i-1)/2 + j - i - 1];
    end
    return ~entry_order[28*group + 7*j - j*(j-1)/2 + i - j - 1];
  endfunction

  // first cycle: 128 entries to 16 group winners
  // the oldest entry of the best class in a group is found from the order
  // matrix rather than by comparing ranks, which would not fit the cycle
  candidate_t group_winner [16];
  candidate_t group_best [16];

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [7:0] eligible;
    logic [7:0] aged_eligible;
    logic [7:0] same_eligible;
    logic [7:0] candidate;
    logic [7:0] first;
    logic [1:0] class_of [8];

    for (genvar i = 0; i < 8; i++) begin : g_member
      localparam int E = 8*g + i;

      assign eligible[i] = entry_ready[E] & (allow_any[entry_cluster[3*E +: 3]] | (refused[E] & allow_refused[entry_cluster[3*E +: 3]]));
      assign class_of[i] = entry_aged[E] ? 2'b00 : {1'b1, last_valid & (entry_ack[E] != last_ack)};
      assign aged_eligible[i] = eligible[i] & entry_aged[E];
      assign same_eligible[i] = eligible[i] & ~class_of[i][0];
    end

    always_comb begin
      if (|aged_eligible) begin
        candidate = aged_eligible;
      end else if (|same_eligible) begin
        candidate = same_eligible;
      end else begin
        candidate = eligible;
      end
      for (int i = 0; i < 8; i++) begin
        first[i] = candidate[i];
        for (int j = 0; j < 8; j++) begin
          if (j != i) begin
            first[i] = first[i] & (~candidate[j] | came_first(g, i, j));
          end
        end
      end
    end

    always_comb begin
      group_best[g] = '0;
      group_best[g].key[9] = ~(|eligible);
      for (int i = 0; i < 8; i++) begin
        if (first[i]) begin
          group_best[g].key[8:0] = group_best[g].key[8:0] | {class_of[i], entry_rank[7*(8*g + i) +: 7]};
          group_best[g].index = group_best[g].index | 3'(i);
          group_best[g].ack = group_best[g].ack | entry_ack[8*g + i];
          group_best[g].refused = group_best[g].refused | refused[8*g + i];
          group_best[g].cluster = group_best[g].cluster | entry_cluster[3*(8*g + i) +: 3];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (x_rst) begin
        group_winner[g].key <= '1;
      end else if (~second) begin
        group_winner[g].key <= group_best[g].key;
      end
    end

    always_ff @(posedge clk) begin
      if (~second) begin
        group_winner[g].index <= group_best[g].index;
        group_winner[g].ack <= group_best[g].ack;
        group_winner[g].refused <= group_best[g].refused;
        group_winner[g].cluster <= group_best[g].cluster;
      end
    end
  end

  // second cycle: 16 to 1
  // four groups and then the four quad winners are compared all against
  // all, which is shallower than a tree of compare and select
  logic [3:0]  quad_first [4];
  logic [9:0]  quad_key [4];
  logic [3:0]  final_first;
  logic [15:0] winner_onehot;
  logic [3:0]  winner_group;
  logic [2:0]  winner_index;
  logic        winner_ack;
  logic [2:0]  winner_cluster;
  logic        winner_found;
  logic        bubble;

  function automatic logic [3:0] first_lowest(input logic [9:0] key [4]);
    logic [3:0] first;

    for (int i = 0; i < 4; i++) begin
      first[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          first[i] = first[i] & (key[i] < key[j]);
        end else if (j > i) begin
          first[i] = first[i] & (key[i] <= key[j]);
        end
      end
    end
    return first;
  endfunction

  always_comb begin
    logic [9:0] member_key [4];

    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 4; i++) begin
        member_key[i] = group_winner[4*q + i].key;
      end
      quad_first[q] = first_lowest(member_key);
      quad_key[q] = '0;
      for (int i = 0; i < 4; i++) begin
        quad_key[q] = quad_key[q] | ({10{quad_first[q][i]}} & member_key[i]);
      end
    end
    final_first = first_lowest(quad_key);
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 4; i++) begin
        winner_onehot[4*q + i] = final_first[q] & quad_first[q][i];
      end
    end
  end

  always_comb begin
    winner_group = '0;
    winner_index = '0;
    winner_ack = 1'b0;
    winner_refused = 1'b0;
    winner_cluster = '0;
    winner_found = 1'b0;
    for (int g = 0; g < 16; g++) begin
      winner_group = winner_group | ({4{winner_onehot[g]}} & 4'(g));
      winner_index = winner_index | ({3{winner_onehot[g]}} & group_winner[g].index);
      winner_ack = winner_ack | (winner_onehot[g] & group_winner[g].ack);
      winner_refused = winner_refused | (winner_onehot[g] & group_winner[g].refused);
      winner_cluster = winner_cluster | ({3{winner_onehot[g]}} & group_winner[g].cluster);
      winner_found = winner_found | (winner_onehot[g] & ~group_winner[g].key[9]);
    end
  end

  // a change of kind costs the slot, and the next slot starts from no kind
  assign bubble = last_valid & (winner_ack != last_ack);
  assign read_valid = second & winner_found & ~bubble;
  assign read_entry = {winner_group, winner_index};
  assign read_data_en = ~winner_ack;
  assign read_cluster = winner_cluster;

  always_ff @(posedge clk) begin
    if (x_rst) begin
      last_valid <= 1'b0;
      last_ack <= 1'b0;
    end else if (second) begin
      last_valid <= read_valid;
      if (read_valid) begin
        last_ack <= winner_ack;
      end
    end
  end

endmodule
