`timescale 1ps/1ps

module rxb_xstate_tb #(
  parameter bit TOP_LEVEL = 0
) ();

  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 300;
  localparam time HALF_PERIOD = 588;

  logic clk = 1'b0;
  logic rst_x_n;
  logic rst_s_n;
  logic rst_f_n;
  logic div_sync;

  always #HALF_PERIOD clk = ~clk;

  // control outputs, and the other outputs for a count of unknown bits
  logic [15:0] control;
  string control_names [16];
  int control_count;
  logic [4095:0] other;

  // unknown outputs, each reported once
  bit checking = 1'b0;
  int cycle = 0;
  int unknown_outputs = 0;
  int other_unknown = 0;
  bit reported [string];

  function automatic void note_unknown(string name);
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      unknown_outputs++;
      $display("cycle %0d after release: %s is unknown", cycle, name);
    end
  endfunction

  // payload inputs stay unknown behind their low valid bits, so that no
  // control output may depend on them
  if (TOP_LEVEL) begin : g_top
    logic [7:0] hit_ready;
    logic [7:0] fill_credit;
    logic [1023:0] cl_data;
    logic [159:0] cl_side;
    logic [7:0][4:0] side_control;
    logic [7:0][14:0] side_payload;

    rxb_top dut (
      .clk_x       (clk),
      .div_sync    (div_sync),
      .rst_x_n     (rst_x_n),
      .rst_s_n     (rst_s_n),
      .rst_f_n     (rst_f_n),
      .hit_valid   ('0),
      .hit_ready   (hit_ready),
      .hit_data    ('x),
      .hit_mask    ('x),
      .hit_header  ('x),
      .fill_valid  ('0),
      .fill_header ('x),
      .fill_data   ('x),
      .fill_credit (fill_credit),
      .cl_data     (cl_data),
      .cl_side     (cl_side),
      .crd_valid   ('0),
      .crd_port    ('x),
      .scan_clk    (1'b0),
      .test_mode   (1'b0),
      .scan_en     (1'b0),
      .scan_in     ('0),
      .scan_out    ()
    );

    // sideband control: valid, full and source port of each cluster
    for (genvar c = 0; c < 8; c++) begin : g_cluster
      assign side_control[c] = cl_side[20*c +: 5];
      assign side_payload[c] = cl_side[20*c + 5 +: 15];
    end

    assign control = {hit_ready, fill_credit};
    assign other = {cl_data, side_payload};

    initial begin
      control_count = 16;
      for (int i = 0; i < 8; i++) begin
        control_names[i] = $sformatf("fill_credit[%0d]", i);
        control_names[8 + i] = $sformatf("hit_ready[%0d]", i);
      end
    end

    // the sideband is checked apart, bit by bit
    always @(negedge clk) begin
      if (checking) begin
        for (int c = 0; c < 8; c++) begin
          for (int b = 0; b < 5; b++) begin
            if ($isunknown(side_control[c][b]))
              note_unknown($sformatf("cl_side[%0d]", 20*c + b));
          end
        end
      end
    end
  end else begin : g_port
    logic hit_ready;
    logic fill_credit;
    logic wr_valid;
    logic wr_data_en;
    logic rd_valid;
    logic rd_data_en;
    logic [6:0] wr_entry;
    logic [255:0] wr_data;
    logic [63:0] wr_header;
    logic [6:0] rd_entry;
    logic clk_s;
    logic clk_f;
    logic clk_x;
    logic [1:0] phase = 2'd0;

    // clk_s and clk_f pass every second and every fourth clk_x edge, with
    // the same gating depth as clk_x, and every clk_f edge is a clk_s edge
    always @(negedge clk)
      phase <= phase + 2'd1;

    assign clk_x = clk & 1'b1;
    assign clk_s = clk & ~phase[0];
    assign clk_f = clk & (phase == 2'd0);

    rxb_port dut (
      .clk_x       (clk_x),
      .clk_s       (clk_s),
      .clk_f       (clk_f),
      .rst_x_req   (~rst_x_n),
      .rst_s_n     (rst_s_n),
      .rst_f_n     (rst_f_n),
      .hit_valid   (1'b0),
      .hit_ready   (hit_ready),
      .hit_data    ('x),
      .hit_mask    ('x),
      .hit_header  ('x),
      .fill_valid  (1'b0),
      .fill_header ('x),
      .fill_data   ('x),
      .fill_credit (fill_credit),
      .wr_valid    (wr_valid),
      .wr_entry    (wr_entry),
      .wr_data_en  (wr_data_en),
      .wr_data     (wr_data),
      .wr_header   (wr_header),
      .rd_valid    (rd_valid),
      .rd_entry    (rd_entry),
      .rd_data_en  (rd_data_en),
      .xb_valid    (1'b0),
      .xb_grant    (1'bx),
      .xb_entry    ('x),
      .crd_in      ('0),
      .test_mode   (1'b0),
      .scan_en     (1'b0),
      .scan_in     ('0),
      .scan_out    ()
    );

    assign control = {10'b0, rd_data_en, rd_valid, wr_data_en, wr_valid, fill_credit, hit_ready};
    assign other = {wr_entry, wr_data, wr_header, rd_entry};

    initial begin
      control_count = 6;
      control_names[0] = "hit_ready";
      control_names[1] = "fill_credit";
      control_names[2] = "wr_valid";
      control_names[3] = "wr_data_en";
      control_names[4] = "rd_valid";
      control_names[5] = "rd_data_en";
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      for (int i = 0; i < control_count; i++) begin
        if ($isunknown(control[i]))
          note_unknown(control_names[i]);
      end
      for (int i = 0; i < $bits(other); i++) begin
        if ($isunknown(other[i]))
          other_unknown++;
      end
      cycle++;
    end
  end

  // every reset asserted from the start, the divider aligned during it
  initial begin
    string values;

    rst_x_n = 1'b0;
    rst_s_n = 1'b0;
    rst_f_n = 1'b0;
    div_sync = 1'b0;
    repeat (8) @(negedge clk);
    div_sync = 1'b1;
    @(negedge clk);
    div_sync = 1'b0;
    repeat (RESET_CYCLES - 9) @(negedge clk);
    rst_x_n = 1'b1;
    rst_s_n = 1'b1;
    rst_f_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    checking = 1'b0;

    $display("%0d clk_x cycles after release, %0d unknown bit samples on data outputs",
             IDLE_CYCLES, other_unknown);
    for (int i = 0; i < control_count; i++)
      values = {values, $sformatf(" %s=%b", control_names[i], control[i])};
    $display("at the end:%s", values);
    if (unknown_outputs)
      $fatal(1, "four-state: FAIL, %0d control outputs unknown after reset", unknown_outputs);
    $display("four-state: PASS, %0d control outputs known for %0d cycles after reset",
             TOP_LEVEL ? 56 : control_count, IDLE_CYCLES);
    $finish;
  end

endmodule
