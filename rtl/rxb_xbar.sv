module rxb_xbar (
  input  logic              clk,
  input  logic              x_rst,

  input  logic [7:0]        read_valid,
  input  logic [7:0][7:0]   read_cluster,
  input  logic [7:0][6:0]   read_entry,
  input  logic [7:0][255:0] read_data,
  input  logic [7:0][31:0]  read_mask,
  input  logic [7:0][10:0]  read_tag,
  input  logic [7:0]        read_full,

  output logic [7:0]        xb_valid,
  output logic [7:0]        xb_grant,
  output logic [7:0][6:0]   xb_entry,

  output logic [1023:0]     cl_data,
  output logic [159:0]      cl_side
);

  // indexed [cluster][port]
  logic [7:0][7:0] request;
  logic [7:0][7:0] grant;
  logic [7:0][7:0] first_beat;
  logic [7:0][7:0] second_beat;
  logic [7:0]      granted;

  for (genvar c = 0; c < 8; c++) begin : gen_request
    for (genvar p = 0; p < 8; p++) begin : gen_port
      assign request[c][p] = read_valid[p] & read_cluster[p][c];
    end
  end

  // least-recently-granted allocators
  // ahead has one bit per pair of ports i < j, set while i is ahead of j
  for (genvar c = 0; c < 8; c++) begin : gen_alloc

    logic [27:0] ahead;
    logic [27:0] ahead_next;
    logic [7:0]  win;
    logic        busy;

    for (genvar i = 0; i < 8; i++) begin : gen_row

      logic [7:0] blocked;

      for (genvar j = 0; j < 8; j++) begin : gen_pair
        if (j < i) begin : gen_lower
          localparam int PAIR = 7 * j - j * (j - 1) / 2 + i - j - 1;
          assign blocked[j] = request[c][j] & ahead[PAIR];
        end else if (j > i) begin : gen_upper
          localparam int PAIR = 7 * i - i * (i - 1) / 2 + j - i - 1;
          assign blocked[j] = request[c][j] & ~ahead[PAIR];
          assign ahead_next[PAIR] = grant[c][i] ? 1'b0 : grant[c][j] | ahead[PAIR];
        end else begin : gen_self
          assign blocked[j] = 1'b0;
        end
      end

      assign win[i] = request[c][i] & ~|blocked;

    end

    // the cluster still owes the second beat of last cycle's winner
    assign busy = |first_beat[c];
    assign grant[c] = busy ? 8'b0 : win;

    always_ff @(posedge clk) begin
      if (x_rst)
        ahead <= '1;
      else if (|grant[c])
        ahead <= ahead_next;
    end

  end

  always_comb begin
    granted = 8'b0;
    for (int c = 0; c < 8; c++)
      granted = granted | grant[c];
  end

  // answers and beat selects, P+3
  always_ff @(posedge clk) begin
    if (x_rst) begin
      xb_valid <= 8'b0;
      xb_grant <= 8'b0;
      first_beat <= '0;
    end else begin
      xb_valid <= read_valid;
      xb_grant <= granted;
      first_beat <= grant;
    end
  end

  // the beat 1 select is left out of the reset, so an item whose beat 0
  // leaves at the edge that enters reset still sends beat 1 at the next;
  // it clears one cycle after first_beat does
  always_ff @(posedge clk) begin
    second_beat <= first_beat;
  end

  // crossbar stage, one per source port
  // beat 0 is taken whatever the answer, and beat 1 only after a grant, from
  // the read register, which still holds the item
  logic [7:0][127:0] stage_data;
  logic [7:0][19:0]  stage_side;

  for (genvar p = 0; p < 8; p++) begin : gen_stage

    logic [127:0] beat_data;
    logic [19:0]  beat_side;
    logic [14:0]  first_field;
    logic [19:0]  second_side;

    assign first_field = read_full[p] ? {4'b0, read_tag[p]} : read_mask[p][14:0];
    assign second_side = read_full[p] ? 20'b0 : {read_tag[p][2:0], read_mask[p][31:15]};
    assign beat_data = read_valid[p] ? read_data[p][127:0] : read_data[p][255:128];
    assign beat_side = read_valid[p] ? {first_field, 3'(p), read_full[p], 1'b1} : second_side;

    always_ff @(posedge clk) begin
      if (read_valid[p])
        xb_entry[p] <= read_entry[p];
    end

    always_ff @(posedge clk) begin
      if (read_valid[p] | xb_grant[p]) begin
        stage_data[p] <= beat_data;
        stage_side[p] <= beat_side;
      end
    end

  end

  // egress registers, beats at P+4 and P+5
  // after its last beat a register loads zeros once and then holds, and in
  // reset it keeps loading, so the pins clear without a data reset
  for (genvar c = 0; c < 8; c++) begin : gen_egress

    logic [7:0]   source;
    logic         loaded;
    logic [127:0] egress_data;
    logic [19:0]  egress_side;

    assign source = first_beat[c] | second_beat[c];

    always_comb begin
      egress_data = 128'b0;
      egress_side = 20'b0;
      for (int p = 0; p < 8; p++) begin
        egress_data = egress_data | ({128{source[p]}} & stage_data[p]);
        egress_side = egress_side | ({20{source[p]}} & stage_side[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (x_rst)
        loaded <= 1'b1;
      else
        loaded <= |source;
    end

    always_ff @(posedge clk) begin
      if (loaded | |source) begin
        cl_data[128 * c +: 128] <= egress_data;
        cl_side[20 * c +: 20] <= egress_side;
      end
    end

  end

endmodule
