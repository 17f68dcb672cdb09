`timescale 1ns/1ps

module rxb_scan_tb #(
  parameter bit TOP_LEVEL = 0
) ();

  localparam int CHAINS = 3;
  localparam int MARGIN = 64;
  localparam int PATTERN_EXTRA = 256;

  logic       scan_clk = 1'b0;
  logic       scan_en;
  logic [2:0] scan_in;
  logic [2:0] scan_out;

  always #5 scan_clk = ~scan_clk;

  // shift mode at the pins, every functional input idle
  if (TOP_LEVEL) begin : g_top
    rxb_top dut (
      .clk_x       (1'b0),
      .div_sync    (1'b0),
      .rst_x_n     (1'b1),
      .rst_s_n     (1'b1),
      .rst_f_n     (1'b1),
      .hit_valid   ('0),
      .hit_ready   (),
      .hit_data    ('0),
      .hit_mask    ('0),
      .hit_header  ('0),
      .fill_valid  ('0),
      .fill_header ('0),
      .fill_data   ('0),
      .fill_credit (),
      .cl_data     (),
      .cl_side     (),
      .crd_valid   ('0),
      .crd_port    ('0),
      .scan_clk    (scan_clk),
      .test_mode   (1'b1),
      .scan_en     (scan_en),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end else begin : g_port
    rxb_port dut (
      .clk_x       (scan_clk),
      .clk_s       (scan_clk),
      .clk_f       (scan_clk),
      .rst_x_req   (1'b0),
      .rst_s_n     (1'b1),
      .rst_f_n     (1'b1),
      .hit_valid   (1'b0),
      .hit_ready   (),
      .hit_data    ('0),
      .hit_mask    ('0),
      .hit_header  ('0),
      .fill_valid  (1'b0),
      .fill_header ('0),
      .fill_data   ('0),
      .fill_credit (),
      .wr_valid    (),
      .wr_entry    (),
      .wr_data_en  (),
      .wr_data     (),
      .wr_header   (),
      .rd_valid    (),
      .rd_entry    (),
      .rd_data_en  (),
      .xb_valid    (1'b0),
      .xb_grant    (1'b0),
      .xb_entry    ('0),
      .crd_in      ('0),
      .test_mode   (1'b1),
      .scan_en     (scan_en),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end

  // netlist counts
  int expected [CHAINS];
  int traced [CHAINS];
  bit invert [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d_flops=%%d", chain), expected[chain]))
        $fatal(1, "no +chain%0d_flops", chain);
      if (!$value$plusargs($sformatf("chain%0d_traced=%%d", chain), traced[chain]))
        $fatal(1, "no +chain%0d_traced", chain);
      if (!$value$plusargs($sformatf("chain%0d_invert=%%d", chain), value))
        $fatal(1, "no +chain%0d_invert", chain);
      if (expected[chain] < 1)
        $fatal(1, "chain %0d has no scan flops in the netlist", chain);
      invert[chain] = value[0];
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
  end

  // inputs change and outputs are read at the falling edge
  task automatic shift(input logic [2:0] bits);
    scan_in = bits;
    @(posedge scan_clk);
    @(negedge scan_clk);
  endtask

  int measured [CHAINS];
  int errors = 0;

  initial begin
    logic [2:0] settled;
    logic [31:0] lfsr [CHAINS];
    bit pattern [CHAINS][$];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int unknown [CHAINS];
    int edges;

    scan_en = 1'b1;
    scan_in = 3'b000;
    @(negedge scan_clk);

    // flush zeros until every chain holds a known value
    for (int edge_count = 0; edge_count < longest + MARGIN; edge_count++)
      shift(3'b000);
    settled = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(settled[chain])) begin
        $error("chain %0d: scan_out is %b after %0d shifts of 0", chain, settled[chain], longest + MARGIN);
        errors++;
      end else if (settled[chain] != invert[chain]) begin
        $error("chain %0d: scan_out settles at %b after zeros, but the netlist's inverting stages give %b",
               chain, settled[chain], invert[chain]);
        errors++;
      end
    end

    // length: shifts of 1 until the output turns
    for (int chain = 0; chain < CHAINS; chain++)
      measured[chain] = -1;
    for (int edge_count = 1; edge_count <= 2 * longest + MARGIN; edge_count++) begin
      bit pending;
      shift(3'b111);
      pending = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && !$isunknown(settled[chain])) begin
          if (scan_out[chain] === ~settled[chain])
            measured[chain] = edge_count;
          else
            pending = 1'b1;
        end
      end
      if (!pending)
        break;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] < 0) begin
        $error("chain %0d: no 1 reached scan_out within %0d shifts (netlist: %0d flops on its clock, %0d along SI)",
               chain, 2 * longest + MARGIN, expected[chain], traced[chain]);
        errors++;
      end else if (measured[chain] != expected[chain] || measured[chain] != traced[chain]) begin
        $error("chain %0d: length %0d, netlist: %0d flops on its clock, %0d along SI",
               chain, measured[chain], expected[chain], traced[chain]);
        errors++;
      end else begin
        $display("chain %0d: length %0d, netlist: %0d flops on its clock, %0d along SI",
                 chain, measured[chain], expected[chain], traced[chain]);
      end
    end

    // pseudo-random pattern longer than each chain
    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = measured[chain] > 0 ? measured[chain] : expected[chain];
      lfsr[chain] = 32'hACE1_0000 + chain + 1;
      for (int bit_index = 0; bit_index < length + PATTERN_EXTRA; bit_index++) begin
        pattern[chain].push_back(lfsr[chain][0]);
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      edges = pattern[chain].size() + length > edges ? pattern[chain].size() + length : edges;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      logic [2:0] bits;
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = edge_count < pattern[chain].size() ? pattern[chain][edge_count] : 1'b0;
      shift(bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int position;
        length = measured[chain] > 0 ? measured[chain] : expected[chain];
        position = edge_count + 1 - length;
        if (position >= 0 && position < pattern[chain].size()) begin
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          if (scan_out[chain] !== (pattern[chain][position] ^ invert[chain])) begin
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = position;
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain]) begin
        $error("chain %0d: %0d of %0d pattern bits wrong (%0d unknown), first at bit %0d",
               chain, mismatches[chain], pattern[chain].size(), unknown[chain], first_mismatch[chain]);
        errors++;
      end else begin
        $display("chain %0d: %0d pattern bits intact, %0s",
                 chain, pattern[chain].size(), invert[chain] ? "inverted" : "not inverted");
      end
    end

    if (errors)
      $fatal(1, "scan shift: FAIL, %0d errors", errors);
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
