module rxb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rxb_model_pkg::*;

  localparam int ERROR_LIMIT = 25;
  localparam int CLOSE_CYCLES = 8;
  localparam int LAST_START_EDGE = 3;
  localparam int QUIET_EDGE = 5;
  localparam int REOPEN_CYCLES = 24;
  localparam int GRANT_CYCLES = 48;
  localparam int HIT_LATENCY_LIMIT = 15;
  localparam int CREDIT_LATENCY_LIMIT = 5;
  localparam real THROUGHPUT_LIMIT = 108.5;
  localparam int OVERTAKE_LIMIT = 3;
  localparam int ALL_CLUSTERS = 8'hff;
  localparam int BUT_CLUSTER_1 = 8'hfd;

  // pins
  logic clk_x = 1'b0;
  logic div_sync = 1'b0;
  logic rst_x_n = 1'b0;
  logic rst_s_n = 1'b0;
  logic rst_f_n = 1'b0;
  logic [PORTS-1:0] hit_valid = '0;
  wire [PORTS-1:0] hit_ready;
  logic [PORTS*256-1:0] hit_data = '0;
  logic [PORTS*32-1:0] hit_mask = '0;
  logic [PORTS*16-1:0] hit_header = '0;
  logic [PORTS-1:0] fill_valid = '0;
  logic [PORTS*16-1:0] fill_header = '0;
  logic [PORTS*512-1:0] fill_data = '0;
  wire [PORTS-1:0] fill_credit;
  wire [CLUSTERS*128-1:0] cl_data;
  wire [CLUSTERS*20-1:0] cl_side;
  logic [CLUSTERS-1:0] crd_valid = '0;
  logic [CLUSTERS*3-1:0] crd_port = '0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [2:0] scan_in = '0;
  wire [2:0] scan_out;

  rxb_top dut (
    .clk_x(clk_x),
    .div_sync(div_sync),
    .rst_x_n(rst_x_n),
    .rst_s_n(rst_s_n),
    .rst_f_n(rst_f_n),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .hit_mask(hit_mask),
    .hit_header(hit_header),
    .fill_valid(fill_valid),
    .fill_header(fill_header),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .cl_data(cl_data),
    .cl_side(cl_side),
    .crd_valid(crd_valid),
    .crd_port(crd_port),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  real period_ns = 1.176;
  int cycle = 0;
  bit started = 1'b0;
  bit judging = 1'b0;
  bit concluded = 1'b0;
  int errors = 0;
  int watchdog_limit = 20000;
  string test_name = "smoke";
  int seed = 1;
  rxb_random rnd;
  rxb_scoreboard sb;
  credit_model credits;
  int next_serial = 1;
  bit trace = 1'b0;
  int take_edge[int];

  // divider phase as the slices derive it
  int div_edge = -1;
  int div_pulses[$];

  // resets
  bit hold_x = 1'b1;
  bit hold_s = 1'b1;
  bit hold_f = 1'b1;
  int x_assert = 0;
  int x_release = -1;
  int s_assert = 0;
  int f_assert = 0;
  int reopen_deadline = -1;
  bit reopened[PORTS];
  int grant_deadline = -1;

  // slices
  hit_packet_t hit_queue[PORTS][$];
  hit_packet_t hit_current[PORTS];
  bit hit_took[PORTS];
  int hit_idle_percent[PORTS];
  int hit_stride[PORTS];
  int hit_stride_phase[PORTS];
  int hits_taken[PORTS];
  int last_hit_take[PORTS];
  int first_take[PORTS];
  bit watch_ready = 1'b0;
  int taken_order[PORTS*CLUSTERS*2][$];
  int full_tag[PORTS];
  int partial_tag[PORTS];
  int cfg_open_timeout[PORTS];
  int cfg_age_threshold[PORTS];
  int pool_cluster[PORTS][$];
  int pool_tag[PORTS][$];
  int pool_uses[PORTS][$];

  // memory controller
  fill_packet_t fill_queue[PORTS][$];
  fill_packet_t fill_current[PORTS];
  bit fill_pause[PORTS];
  int mc_credits[PORTS];
  int fill_granted[PORTS];
  int fills_sent[PORTS];
  int fill_base[PORTS];
  int fill_tag_next[PORTS];

  // clusters
  bit cl_second[CLUSTERS];
  logic [19:0] cl_first_side[CLUSTERS];
  logic [127:0] cl_first_data[CLUSTERS];
  int cl_first_edge[CLUSTERS];
  int crd_queue_port[CLUSTERS][$];
  int crd_queue_due[CLUSTERS][$];
  bit crd_hold[CLUSTERS];
  int crd_delay[CLUSTERS];
  int crd_jitter[CLUSTERS];
  int crd_force[CLUSTERS];
  int crd_spurious[CLUSTERS];
  int crd_spurious_port[CLUSTERS];
  int crd_keep_port[CLUSTERS];
  int crd_kept[CLUSTERS];
  int arrivals[PORTS][CLUSTERS];
  int port_last_launch[PORTS];
  int port_last_kind[PORTS];
  int slot_parity = -1;
  int launches[$];
  int reset_last_start = -1;
  int reset_last_busy = -1;
  int reset_tail_items = 0;

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk_x = 1'b1;
      #(period_ns / 2.0);
      clk_x = 1'b0;
    end
  end

  function automatic void init_state();
    for (int p = 0; p < PORTS; p++) begin
      reopened[p] = 1'b0;
      hit_took[p] = 1'b0;
      hit_idle_percent[p] = 0;
      hit_stride[p] = 1;
      hit_stride_phase[p] = 0;
      hits_taken[p] = 0;
      last_hit_take[p] = 0;
      first_take[p] = -1;
      full_tag[p] = 0;
      partial_tag[p] = 0;
      cfg_open_timeout[p] = OPEN_TIMEOUT_RESET;
      cfg_age_threshold[p] = AGE_THRESHOLD_RESET;
      fill_pause[p] = 1'b0;
      mc_credits[p] = 0;
      fill_granted[p] = 0;
      fills_sent[p] = 0;
      fill_base[p] = 0;
      fill_tag_next[p] = 0;
      port_last_launch[p] = -100;
      port_last_kind[p] = KIND_READ;
      for (int c = 0; c < CLUSTERS; c++)
        arrivals[p][c] = 0;
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      cl_second[c] = 1'b0;
      cl_first_side[c] = '0;
      cl_first_data[c] = '0;
      cl_first_edge[c] = 0;
      crd_hold[c] = 1'b0;
      crd_delay[c] = 6;
      crd_jitter[c] = 0;
      crd_force[c] = -1;
      crd_spurious[c] = -1;
      crd_spurious_port[c] = 0;
      crd_keep_port[c] = -1;
      crd_kept[c] = 0;
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH ERROR at edge %0d: %s", cycle, message);
  endfunction

  function automatic bit s_edge(int at);
    return div_edge >= 0 && at >= div_edge + 2 && (at - div_edge) % 2 == 0;
  endfunction

  function automatic bit f_edge(int at);
    return div_edge >= 0 && at >= div_edge + 4 && (at - div_edge) % 4 == 0;
  endfunction

  function automatic int launch(int serial);
    if (sb.launch_of.exists(serial))
      return sb.launch_of[serial];
    return -1;
  endfunction

  function automatic bit returned_full(int serial);
    if (sb.full_of.exists(serial))
      return sb.full_of[serial];
    return 1'b0;
  endfunction

  function automatic int taken_at(int serial);
    if (take_edge.exists(serial))
      return take_edge[serial];
    return -1;
  endfunction

  // Everything the bench drives changes at the falling edge of clk_x, and
  // every output is read there too, so the value read is the one the next
  // rising edge sees. cycle counts rising edges; u is the coming one.
  always @(negedge clk_x)
    if (started && !concluded)
      tick();

  function automatic void tick();
    int n;
    int u;
    n = cycle;
    u = cycle + 1;
    drive_resets(u);
    watch_clusters(n, u);
    watch_ports(u);
    drive_credits(u);
    // a hit goes ahead of a fill taken at the same edge
    drive_hits(n, u);
    drive_fills(n, u);
  endfunction

  // resets and divider alignment

  function automatic void drive_resets(int u);
    if (hold_x && rst_x_n === 1'b1) begin
      rst_x_n = 1'b0;
      x_assert = u;
      x_release = -1;
      x_asserted();
    end else if (!hold_x && rst_x_n === 1'b0) begin
      rst_x_n = 1'b1;
      x_release = u;
      x_released(u);
    end
    if (hold_s && rst_s_n === 1'b1) begin
      rst_s_n = 1'b0;
      s_assert = u;
    end else if (!hold_s && rst_s_n === 1'b0) begin
      rst_s_n = 1'b1;
      reopen_after(u);
    end
    if (hold_f && rst_f_n === 1'b1) begin
      rst_f_n = 1'b0;
      f_assert = u;
      f_asserted();
    end else if (!hold_f && rst_f_n === 1'b0) begin
      rst_f_n = 1'b1;
      f_released(u);
    end
    div_sync = 1'b0;
    for (int i = 0; i < div_pulses.size(); i++)
      if (div_pulses[i] == u)
        div_sync = 1'b1;
    if (div_sync && !rst_s_n && !rst_f_n && u >= s_assert + 3 && u >= f_assert + 3)
      div_edge = u;
  endfunction

  // Fills in the fill buffer and hits in the capture registers outlive a
  // clk_x reset, so the entry bound restarts from what they can hold.
  function automatic void x_asserted();
    sb.all_may_be_lost();
    credits.clear();
    credits.restart_entries(2 * FILL_DEPTH + 2);
    reset_last_start = -1;
    reset_last_busy = -1;
    for (int c = 0; c < CLUSTERS; c++) begin
      crd_queue_port[c].delete();
      crd_queue_due[c].delete();
      crd_kept[c] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      pool_cluster[p].delete();
      pool_tag[p].delete();
      pool_uses[p].delete();
    end
  endfunction

  function automatic void x_released(int u);
    credits.clear();
    for (int p = 0; p < PORTS; p++) begin
      cfg_open_timeout[p] = OPEN_TIMEOUT_RESET;
      cfg_age_threshold[p] = AGE_THRESHOLD_RESET;
      port_last_launch[p] = -100;
    end
    slot_parity = -1;
    reopen_after(u);
  endfunction

  function automatic void reopen_after(int u);
    reopen_deadline = u + REOPEN_CYCLES;
    for (int p = 0; p < PORTS; p++) begin
      reopened[p] = 1'b0;
      first_take[p] = -1;
    end
  endfunction

  // the memory controller clears its count; fills that may sit in the buffer may be lost
  function automatic void f_asserted();
    int left;
    for (int p = 0; p < PORTS; p++) begin
      mc_credits[p] = 0;
      fill_valid[p] = 1'b0;
      left = fill_granted[p] - FILL_DEPTH;
      if (left < 0)
        left = 0;
      sb.fills_may_be_lost(p, fill_base[p] + left);
    end
  endfunction

  function automatic void f_released(int u);
    for (int p = 0; p < PORTS; p++) begin
      fill_base[p] = fills_sent[p];
      fill_granted[p] = 0;
    end
    grant_deadline = u + GRANT_CYCLES;
  endfunction

  // clusters

  // Edge n launched the beat, and x_assert is the first edge after rst_x_n
  // fell, which counts as edge 1 of the reset. An item whose beat 0 has left
  // is completed in the reset.
  function automatic void watch_clusters(int n, int u);
    logic [19:0] side;
    logic [127:0] data;
    bit resetting;
    int into;
    resetting = !rst_x_n && n >= x_assert;
    into = n - x_assert + 1;
    for (int c = 0; c < CLUSTERS; c++) begin
      side = cl_side[20*c +: 20];
      data = cl_data[128*c +: 128];
      if (!judging)
        continue;
      if (resetting && (side !== '0 || data !== '0) && into > reset_last_busy)
        reset_last_busy = into;
      if (resetting && into >= QUIET_EDGE && (side !== '0 || data !== '0)) begin
        cl_second[c] = 1'b0;
        fail($sformatf("cluster %0d: sideband %05h and data %032h at edge %0d of a clk_x reset", c, side, data, into));
      end else if (cl_second[c]) begin
        cl_second[c] = 1'b0;
        if (resetting)
          reset_tail_items++;
        item_done(c, {side, data, cl_first_side[c], cl_first_data[c]}, cl_first_edge[c]);
      end else if (side[0] === 1'b1) begin
        cl_second[c] = 1'b1;
        cl_first_side[c] = side;
        cl_first_data[c] = data;
        cl_first_edge[c] = n;
        if (resetting && into > reset_last_start)
          reset_last_start = into;
        if (resetting && into > LAST_START_EDGE)
          fail($sformatf("cluster %0d: an item starts at edge %0d of a clk_x reset", c, into));
      end else if (side !== '0 || data !== '0) begin
        fail($sformatf("cluster %0d: idle beat with sideband %05h and data %032h", c, side, data));
      end
    end
  endfunction

  function automatic void item_done(int cluster, beats_t beats, int first_edge);
    return_item_t item;
    string message;
    int kind;
    int port;
    item = decode(cluster, beats);
    message = format_error(item, beats);
    if (message != "") begin
      fail($sformatf("cluster %0d, beat 0 at edge %0d: %s", cluster, first_edge, message));
      return;
    end
    port = item.port;
    kind = (item.full || item.mask != '0) ? KIND_READ : KIND_ACK;
    if (port_last_launch[port] == first_edge - 2 && port_last_kind[port] != kind)
      fail($sformatf("port %0d sends a read item and an acknowledgement in consecutive slots (edges %0d and %0d)",
                     port, first_edge - 2, first_edge));
    port_last_launch[port] = first_edge;
    port_last_kind[port] = kind;
    if (slot_parity < 0)
      slot_parity = first_edge % 2;
    else if (first_edge % 2 != slot_parity)
      fail($sformatf("%s starts at edge %0d, off the slot phase of the other items", item_text(item), first_edge));
    message = sb.check(item, first_edge);
    if (message != "")
      fail($sformatf("%s, beat 0 at edge %0d: %s", item_text(item), first_edge, message));
    if (trace)
      $display("  edge %0d: %s", first_edge, item_text(item));
    arrivals[port][cluster]++;
    launches.push_back(first_edge);
    // the cluster drops what it receives while rst_x_n is asserted
    if (!rst_x_n)
      return;
    message = credits.arrive(port, cluster, first_edge, sb.replies_returned);
    if (message != "")
      fail($sformatf("beat 0 at edge %0d: %s", first_edge, message));
    if (crd_keep_port[cluster] == port) begin
      crd_kept[cluster]++;
      return;
    end
    crd_queue_port[cluster].push_back(port);
    crd_queue_due[cluster].push_back(first_edge + 2 + crd_delay[cluster] +
                                     (crd_jitter[cluster] > 0 ? rnd.below(crd_jitter[cluster] + 1) : 0));
  endfunction

  // the cluster returns the credits it kept for one port
  function automatic void give_kept(int cluster);
    for (int i = 0; i < crd_kept[cluster]; i++) begin
      crd_queue_port[cluster].push_back(crd_keep_port[cluster]);
      crd_queue_due[cluster].push_back(cycle + 2);
    end
    crd_kept[cluster] = 0;
    crd_keep_port[cluster] = -1;
  endfunction

  function automatic void drive_credits(int u);
    int port;
    for (int c = 0; c < CLUSTERS; c++) begin
      crd_valid[c] = 1'b0;
      crd_port[3*c +: 3] = 3'(rnd.next());
      if (!rst_x_n)
        continue;
      if (crd_spurious[c] == u) begin
        crd_valid[c] = 1'b1;
        crd_port[3*c +: 3] = 3'(crd_spurious_port[c]);
      end else if (crd_queue_port[c].size() > 0 &&
                   ((!crd_hold[c] && crd_queue_due[c][0] <= u) || crd_force[c] == u)) begin
        port = crd_queue_port[c].pop_front();
        void'(crd_queue_due[c].pop_front());
        crd_valid[c] = 1'b1;
        crd_port[3*c +: 3] = 3'(port);
        credits.give_back(port, c);
        if (trace)
          $display("  edge %0d: credit from cluster %0d to port %0d", u, c, port);
      end
    end
  endfunction

  // port outputs against the reset rules

  function automatic void watch_ports(int u);
    if (!judging)
      return;
    if ($isunknown(hit_ready))
      fail($sformatf("hit_ready is unknown: %b", hit_ready));
    if ($isunknown(fill_credit))
      fail($sformatf("fill_credit is unknown: %b", fill_credit));
    if (!rst_x_n && u >= x_assert + CLOSE_CYCLES) begin
      if (hit_ready !== '0)
        fail($sformatf("hit_ready %b during a clk_x reset", hit_ready));
      if (fill_credit !== '0)
        fail($sformatf("fill_credit %b during a clk_x reset", fill_credit));
    end
    if (!rst_s_n && u >= s_assert + CLOSE_CYCLES && hit_ready !== '0)
      fail($sformatf("hit_ready %b during a clk_s reset", hit_ready));
    if (!rst_f_n && u >= f_assert + CLOSE_CYCLES && fill_credit !== '0)
      fail($sformatf("fill_credit %b during a clk_f reset", fill_credit));
    if (reopen_deadline >= 0) begin
      if (s_edge(u))
        for (int p = 0; p < PORTS; p++)
          if (hit_ready[p] === 1'b1)
            reopened[p] = 1'b1;
      if (u >= reopen_deadline) begin
        if (rst_x_n && rst_s_n)
          for (int p = 0; p < PORTS; p++)
            if (!reopened[p])
              fail($sformatf("port %0d: hit_ready still low %0d cycles after the release", p, REOPEN_CYCLES));
        reopen_deadline = -1;
      end
    end
    if (grant_deadline >= 0 && u >= grant_deadline) begin
      if (rst_x_n && rst_f_n)
        for (int p = 0; p < PORTS; p++)
          if (fill_granted[p] < FILL_DEPTH)
            fail($sformatf("port %0d: %0d initial fill credits %0d cycles after the release",
                           p, fill_granted[p], GRANT_CYCLES));
      grant_deadline = -1;
    end
    if (watch_ready && s_edge(u))
      for (int p = 0; p < PORTS; p++)
        if (hit_valid[p] && hit_ready[p] !== 1'b1)
          fail($sformatf("port %0d: hit_ready low during interleaved partial replies", p));
  endfunction

  // slices

  function automatic void drive_hits(int n, int u);
    hit_packet_t packet;
    if (s_edge(u)) begin
      for (int p = 0; p < PORTS; p++)
        if (hit_valid[p] && hit_ready[p] === 1'b1) begin
          hit_took[p] = 1'b1;
          hit_taken(p, hit_current[p], u);
        end
    end else if (s_edge(n)) begin
      for (int p = 0; p < PORTS; p++) begin
        if (hit_took[p]) begin
          hit_took[p] = 1'b0;
          hit_valid[p] = 1'b0;
          hit_data[256*p +: 256] = rnd.wide();
          hit_mask[32*p +: 32] = rnd.next();
          hit_header[16*p +: 16] = 16'(rnd.next());
        end
        if (!hit_valid[p] && hit_queue[p].size() > 0 && ((n - div_edge) / 2) % hit_stride[p] == hit_stride_phase[p] &&
            !(hit_idle_percent[p] > 0 && rnd.chance(hit_idle_percent[p]))) begin
          packet = hit_queue[p].pop_front();
          hit_current[p] = packet;
          hit_valid[p] = 1'b1;
          hit_header[16*p +: 16] = packet.header;
          hit_data[256*p +: 256] = packet.data;
          hit_mask[32*p +: 32] = packet.mask;
        end
      end
    end
  endfunction

  function automatic void hit_taken(int port, hit_packet_t packet, int at);
    bit may_be_lost;
    int cluster;
    logic [10:0] tag;
    partial_key entry;
    may_be_lost = !rst_x_n || !rst_s_n;
    cluster = header_cluster(packet.header);
    tag = header_tag(packet.header);
    take_edge[packet.serial] = at;
    hits_taken[port]++;
    last_hit_take[port] = at;
    if (first_take[port] < 0)
      first_take[port] = at;
    if (packet.action == ACT_FULL || packet.action == ACT_ACK || packet.action == ACT_PARTIAL)
      credits.take(port, 1);
    case (packet.action)
      ACT_FULL: begin
        sb.expect_full(packet.serial, port, cluster, tag, packet.data, at, may_be_lost, 1'b0, -1);
        taken_order[2 * (port * CLUSTERS + cluster)].push_back(packet.serial);
      end
      ACT_ACK: begin
        sb.expect_ack(packet.serial, port, cluster, tag, at, may_be_lost);
        taken_order[2 * (port * CLUSTERS + cluster) + 1].push_back(packet.serial);
      end
      ACT_PARTIAL: begin
        entry = sb.key(port, cluster, tag);
        entry.take(packet.reply, at, may_be_lost);
      end
      ACT_CONFIG: config_taken(port, packet, at);
      default: ;
    endcase
  endfunction

  function automatic void config_taken(int port, hit_packet_t packet, int at);
    int address;
    int value;
    address = int'(packet.header[3:0]);
    value = int'(packet.data[7:0]);
    if (address < CLUSTERS)
      credits.set_limit(port, address, value % 16, at);
    else if (address == REG_AGE_THRESHOLD)
      cfg_age_threshold[port] = value;
    else if (address == REG_OPEN_TIMEOUT)
      cfg_open_timeout[port] = value;
  endfunction

  // memory controller

  function automatic void drive_fills(int n, int u);
    fill_packet_t packet;
    if (f_edge(u)) begin
      for (int p = 0; p < PORTS; p++) begin
        if (judging && rst_f_n && fill_credit[p] === 1'b1) begin
          mc_credits[p]++;
          fill_granted[p]++;
          if (mc_credits[p] > FILL_DEPTH)
            fail($sformatf("port %0d: the memory controller holds %0d fill credits for %0d places",
                           p, mc_credits[p], FILL_DEPTH));
        end
        if (fill_valid[p])
          fill_taken(p, fill_current[p], u);
      end
    end else if (f_edge(n)) begin
      for (int p = 0; p < PORTS; p++) begin
        if (fill_valid[p]) begin
          fill_valid[p] = 1'b0;
          fill_data[512*p +: 512] = {rnd.wide(), rnd.wide()};
          fill_header[16*p +: 16] = 16'(rnd.next());
        end
        if (rst_f_n && !fill_pause[p] && mc_credits[p] > 0 && fill_queue[p].size() > 0) begin
          packet = fill_queue[p].pop_front();
          mc_credits[p]--;
          fill_current[p] = packet;
          fill_valid[p] = 1'b1;
          fill_header[16*p +: 16] = packet.header;
          fill_data[512*p +: 512] = packet.data;
        end
      end
    end
  endfunction

  function automatic void fill_taken(int port, fill_packet_t packet, int at);
    bit may_be_lost;
    int cluster;
    logic [10:0] tag;
    may_be_lost = !rst_f_n || (!rst_x_n && at < x_assert + 16);
    cluster = header_cluster(packet.header);
    tag = header_tag(packet.header);
    sb.expect_full(packet.serial, port, cluster, fill_tag(tag, 0), packet.data[255:0], at,
                   may_be_lost, 1'b1, fills_sent[port]);
    sb.expect_full(packet.serial + 1, port, cluster, fill_tag(tag, 1), packet.data[511:256], at,
                   may_be_lost, 1'b1, fills_sent[port]);
    fills_sent[port]++;
    credits.take(port, 2);
    take_edge[packet.serial] = at;
    take_edge[packet.serial + 1] = at;
    taken_order[2 * (port * CLUSTERS + cluster)].push_back(packet.serial);
    taken_order[2 * (port * CLUSTERS + cluster)].push_back(packet.serial + 1);
  endfunction

  // traffic

  function automatic int take_serial(int count);
    int serial;
    serial = next_serial;
    next_serial += count;
    return serial;
  endfunction

  function automatic int random_cluster(int allowed);
    int cluster;
    cluster = rnd.below(CLUSTERS);
    while (!allowed[cluster])
      cluster = (cluster + 1) % CLUSTERS;
    return cluster;
  endfunction

  // tags run through every bit pattern rather than counting up from zero
  function automatic int next_full_tag(int port);
    int tag;
    tag = (full_tag[port] * 173 + 41 * port) % 2048;
    full_tag[port] = (full_tag[port] + 1) % 2048;
    return tag;
  endfunction

  function automatic int queue_full(int port, int cluster, int tag = -1);
    hit_packet_t packet;
    if (tag < 0)
      tag = next_full_tag(port);
    packet.header = make_header(KIND_READ, cluster, tag);
    packet.data = rnd.wide();
    packet.mask = '1;
    packet.serial = take_serial(1);
    packet.action = ACT_FULL;
    packet.reply = -1;
    hit_queue[port].push_back(packet);
    return packet.serial;
  endfunction

  function automatic int queue_ack(int port, int cluster, int tag = -1);
    hit_packet_t packet;
    if (tag < 0)
      tag = next_full_tag(port);
    packet.header = make_header(KIND_ACK, cluster, tag);
    packet.data = rnd.wide();
    packet.mask = rnd.next();
    packet.serial = take_serial(1);
    packet.action = ACT_ACK;
    packet.reply = -1;
    hit_queue[port].push_back(packet);
    return packet.serial;
  endfunction

  function automatic int next_partial_tag(int port);
    int tag;
    tag = 1024 + (partial_tag[port] * 397 + 89 * port) % 1024;
    partial_tag[port] = (partial_tag[port] + 1) % 1024;
    return tag;
  endfunction

  function automatic int queue_partial(int port, int cluster, int tag, logic [31:0] mask);
    hit_packet_t packet;
    partial_key entry;
    entry = sb.key(port, cluster, 11'(tag));
    if (!entry.mask_safe(mask)) begin
      fail($sformatf("bench: mask %08h would hide an earlier reply of port %0d tag %03h", mask, port, tag));
      return -1;
    end
    packet.serial = take_serial(1);
    packet.reply = entry.add(mask, packet.serial, rnd.wide());
    packet.header = make_header(KIND_READ, cluster, tag);
    packet.data = entry.datas[packet.reply];
    packet.mask = mask;
    packet.action = ACT_PARTIAL;
    hit_queue[port].push_back(packet);
    return packet.serial;
  endfunction

  function automatic logic [31:0] random_mask();
    logic [31:0] mask;
    int width;
    int offset;
    if (rnd.chance(50)) begin
      width = rnd.range(1, 16);
      offset = rnd.range(0, 32 - width);
      mask = 32'(((64'd1 << width) - 64'd1) << offset);
    end else begin
      mask = rnd.next() & rnd.next();
    end
    if (mask == '0)
      mask[rnd.below(32)] = 1'b1;
    if (mask == '1)
      mask[rnd.below(32)] = 1'b0;
    return mask;
  endfunction

  function automatic void retire_key(int port, int index);
    pool_cluster[port].delete(index);
    pool_tag[port].delete(index);
    pool_uses[port].delete(index);
  endfunction

  function automatic void open_key(int port, int allowed);
    pool_cluster[port].push_back(random_cluster(allowed));
    pool_tag[port].push_back(next_partial_tag(port));
    pool_uses[port].push_back(0);
  endfunction

  // a partial reply to one of a few open keys of the port
  function automatic int queue_random_partial(int port, int allowed);
    int pick;
    int serial;
    logic [31:0] mask;
    partial_key entry;
    if (pool_tag[port].size() < 3 || rnd.chance(15))
      open_key(port, allowed);
    if (pool_tag[port].size() > 6)
      retire_key(port, 0);
    pick = rnd.below(pool_tag[port].size());
    entry = sb.key(port, pool_cluster[port][pick], 11'(pool_tag[port][pick]));
    for (int attempt = 0; attempt < 12; attempt++) begin
      mask = random_mask();
      if (entry.mask_safe(mask)) begin
        serial = queue_partial(port, pool_cluster[port][pick], pool_tag[port][pick], mask);
        pool_uses[port][pick]++;
        if (pool_uses[port][pick] >= 6)
          retire_key(port, pick);
        return serial;
      end
    end
    retire_key(port, pick);
    open_key(port, allowed);
    pick = pool_tag[port].size() - 1;
    pool_uses[port][pick]++;
    return queue_partial(port, pool_cluster[port][pick], pool_tag[port][pick], random_mask());
  endfunction

  function automatic void queue_config(int port, int address, int value);
    hit_packet_t packet;
    packet.header = {2'(KIND_CONFIG), 3'(rnd.next()), 7'b0, 4'(address)};
    packet.data = rnd.wide();
    packet.data[7:0] = 8'(value);
    packet.mask = rnd.next();
    packet.serial = take_serial(1);
    packet.action = ACT_CONFIG;
    packet.reply = -1;
    hit_queue[port].push_back(packet);
  endfunction

  // a reserved kind or a read reply without bytes: taken and discarded
  function automatic void queue_dropped(int port, bit reserved);
    hit_packet_t packet;
    packet.header = make_header(reserved ? KIND_RESERVED : KIND_READ, rnd.below(CLUSTERS), rnd.below(2048));
    packet.data = rnd.wide();
    packet.mask = reserved ? rnd.next() : '0;
    packet.serial = take_serial(1);
    packet.action = ACT_DROP;
    packet.reply = -1;
    hit_queue[port].push_back(packet);
  endfunction

  // the header kind of a fill is ignored, so it is random
  function automatic int queue_fill(int port, int cluster);
    fill_packet_t packet;
    packet.header = {2'(rnd.next()), 3'(cluster), 11'(2 * ((fill_tag_next[port] * 211 + 7 * port) % 512) + rnd.below(2))};
    fill_tag_next[port] = (fill_tag_next[port] + 1) % 512;
    packet.data = {rnd.wide(), rnd.wide()};
    packet.serial = take_serial(2);
    fill_queue[port].push_back(packet);
    return packet.serial;
  endfunction

  function automatic void queue_mixed(int port, int count, int allowed, int percent_ack, int percent_partial,
                                      int percent_dropped, int percent_fill);
    int roll;
    for (int i = 0; i < count; i++) begin
      roll = rnd.below(100);
      if (roll < percent_ack)
        void'(queue_ack(port, random_cluster(allowed)));
      else if (roll < percent_ack + percent_partial)
        void'(queue_random_partial(port, allowed));
      else if (roll < percent_ack + percent_partial + percent_dropped)
        queue_dropped(port, rnd.chance(50));
      else
        void'(queue_full(port, random_cluster(allowed)));
      if (rnd.chance(percent_fill))
        void'(queue_fill(port, random_cluster(allowed)));
    end
  endfunction

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_x);
  endtask

  task automatic wait_until_edge(int at);
    while (cycle < at)
      @(posedge clk_x);
  endtask

  function automatic bit port_idle(int port);
    return hit_queue[port].size() == 0 && !hit_valid[port] && fill_queue[port].size() == 0 && !fill_valid[port];
  endfunction

  function automatic bit all_idle();
    for (int p = 0; p < PORTS; p++)
      if (!port_idle(p))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_port_sent(int port, int limit);
    int start;
    start = cycle;
    while (!port_idle(port) && cycle - start < limit)
      @(posedge clk_x);
    if (!port_idle(port))
      fail($sformatf("port %0d: packets still unsent after %0d cycles", port, limit));
  endtask

  task automatic wait_taken(int serial, int limit);
    int start;
    start = cycle;
    while (!take_edge.exists(serial) && cycle - start < limit)
      @(posedge clk_x);
    if (!take_edge.exists(serial))
      fail($sformatf("packet %0d not taken within %0d cycles", serial, limit));
  endtask

  task automatic wait_returned(int serial, int limit);
    int start;
    start = cycle;
    while (!sb.launch_of.exists(serial) && cycle - start < limit)
      @(posedge clk_x);
    if (!sb.launch_of.exists(serial))
      fail($sformatf("packet %0d (taken at edge %0d) not returned within %0d cycles",
                     serial, taken_at(serial), limit));
  endtask

  task automatic wait_arrivals(int port, int cluster, int count, int limit);
    int start;
    start = cycle;
    while (arrivals[port][cluster] < count && cycle - start < limit)
      @(posedge clk_x);
    if (arrivals[port][cluster] < count)
      fail($sformatf("port %0d: %0d items reached cluster %0d, expected %0d", port, arrivals[port][cluster],
                     cluster, count));
  endtask

  task automatic drain(int limit);
    int start;
    start = cycle;
    while ((!all_idle() || sb.waiting(1'b0) > 0) && cycle - start < limit && errors < ERROR_LIMIT)
      @(posedge clk_x);
    if (!all_idle())
      fail("packets still unsent at the end");
    if (sb.waiting(1'b0) > 0) begin
      fail($sformatf("%0d items taken but not returned %0d cycles later", sb.waiting(1'b0), cycle - start));
      sb.list_missing(10);
    end
  endtask

  // credits still queued from earlier traffic are returned first
  task automatic hold_credits(int cluster);
    int start;
    start = cycle;
    while (crd_queue_port[cluster].size() > 0 && cycle - start < 200)
      @(posedge clk_x);
    crd_hold[cluster] = 1'b1;
  endtask

  // Hold the cluster's credits, offer more items than the limit and count
  // how many get through.
  task automatic count_case(int port, int cluster, int expected);
    int arrived;
    hold_credits(cluster);
    arrived = arrivals[port][cluster];
    for (int i = 0; i < expected + 2; i++)
      void'(queue_full(port, cluster));
    wait_arrivals(port, cluster, arrived + expected, 200);
    wait_cycles(40);
    if (arrivals[port][cluster] - arrived != expected)
      fail($sformatf("port %0d: %0d items reached cluster %0d against a limit of %0d", port,
                     arrivals[port][cluster] - arrived, cluster, expected));
    crd_hold[cluster] = 1'b0;
  endtask

  function automatic real rate(int first, int last);
    int count;
    count = 0;
    foreach (launches[i])
      if (launches[i] >= first && launches[i] < last)
        count++;
    return (count * real'(SECTOR_BYTES)) / ((last - first) * period_ns);
  endfunction

  // An item refused at the allocator can be passed only by the items of its
  // port and cluster that were picked before the refusal was known.
  function automatic void check_order(string what, int serials[$], int limit = OVERTAKE_LIMIT);
    int worst;
    int count;
    worst = 0;
    for (int i = 0; i < serials.size(); i++) begin
      count = 0;
      for (int j = i + 1; j < serials.size(); j++)
        if (launch(serials[j]) >= 0 && launch(serials[j]) < launch(serials[i]))
          count++;
      if (count > worst)
        worst = count;
    end
    if (worst > limit) begin
      fail($sformatf("%s: an item was passed by %0d younger items of its port and cluster", what, worst));
      if (trace)
        foreach (serials[i])
          $display("    item %0d taken at edge %0d left at edge %0d", serials[i], taken_at(serials[i]),
                   launch(serials[i]));
    end
  endfunction

  // The slices keep hit_valid high, so the first hit after a release is
  // taken at the first clk_s edge with hit_ready high. It must come back
  // like any other.
  task automatic note_first_hits(int release_edge);
    wait_until_edge(release_edge + 60);
    for (int p = 0; p < PORTS; p++)
      if (first_take[p] >= 0)
        $display("  port %0d: first hit after the release at edge %0d taken at edge %0d", p, release_edge,
                 first_take[p]);
  endtask

  // A lone sector is timed out from the cycle that begins open_timeout
  // cycles after the one of its decision. It arrives at the packer as a full
  // reply taken open_timeout cycles after it would, whose last beat leaves 11
  // or 12 cycles after its take.
  function automatic void check_timeout(int serial, int timeout);
    int cycles;
    cycles = launch(serial) + 1 - taken_at(serial);
    if (cycles < timeout + 11 || cycles > timeout + 12)
      fail($sformatf("a lone partial reply came back %0d cycles after it was taken, open_timeout %0d",
                     cycles, timeout));
  endfunction

  // run start and end

  task automatic power_on();
    div_pulses.push_back(8);
    wait_until_edge(23);
    judging = 1'b1;
    wait_until_edge(39);
    hold_x = 1'b0;
    hold_s = 1'b0;
    hold_f = 1'b0;
    wait_until_edge(70);
  endtask

  function automatic bit settled();
    for (int c = 0; c < CLUSTERS; c++)
      if (crd_queue_port[c].size() > 0)
        return 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (mc_credits[p] != FILL_DEPTH)
        return 1'b0;
    return credits.total() == 0;
  endfunction

  task automatic finish_run();
    int start;
    for (int c = 0; c < CLUSTERS; c++)
      crd_hold[c] = 1'b0;
    start = cycle;
    while (!settled() && cycle - start < 300)
      @(posedge clk_x);
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++)
      if (mc_credits[p] != FILL_DEPTH)
        fail($sformatf("port %0d: the memory controller ends with %0d fill credits, expected %0d", p,
                       mc_credits[p], FILL_DEPTH));
    if (credits.total() != 0)
      fail($sformatf("%0d credits never returned", credits.total()));
    // Full replies and fill sectors reach the entries in the order they are
    // taken, and so do acknowledgements. The two kinds are checked apart
    // because the pick prefers the kind sent in the previous slot and an aged
    // entry of either kind goes first. Partial sectors are left out, since
    // their turn is that of the decision or timeout that closes them.
    for (int i = 0; i < PORTS*CLUSTERS*2; i++)
      check_order($sformatf("%s from port %0d to cluster %0d", i % 2 ? "acknowledgements" : "full and fill sectors",
                            i / 2 / CLUSTERS, i / 2 % CLUSTERS), taken_order[i]);
    conclude();
  endtask

  function automatic void conclude();
    int total_hits;
    int total_fills;
    if (concluded)
      return;
    concluded = 1'b1;
    total_hits = 0;
    total_fills = 0;
    for (int p = 0; p < PORTS; p++) begin
      total_hits += hits_taken[p];
      total_fills += fills_sent[p];
    end
    $display("  %0d hits and %0d fills taken, %0d items returned", total_hits, total_fills, sb.returned_items);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("bench failed");
    end
    $finish;
  endfunction

  always @(posedge clk_x)
    if (started && !concluded && (errors >= ERROR_LIMIT || cycle >= watchdog_limit)) begin
      if (cycle >= watchdog_limit)
        fail($sformatf("watchdog: test %s still running at edge %0d", test_name, cycle));
      conclude();
    end

  // tests

  task automatic test_smoke();
    int first[PORTS];
    int second[PORTS];
    int tag;
    for (int p = 0; p < PORTS; p++) begin
      hit_idle_percent[p] = 20;
      void'(queue_full(p, p));
      void'(queue_full(p, (p + 1) % CLUSTERS));
      void'(queue_ack(p, (p + 2) % CLUSTERS));
      void'(queue_ack(p, (p + 3) % CLUSTERS));
      tag = next_partial_tag(p);
      first[p] = queue_partial(p, (p + 4) % CLUSTERS, tag, 32'h0000_00ff);
      second[p] = queue_partial(p, (p + 4) % CLUSTERS, tag, 32'h00ff_0000);
      queue_dropped(p, 1'b0);
      queue_dropped(p, 1'b1);
      queue_config(p, 12, 0);
      queue_config(p, 15, 0);
      queue_config(p, (p + 5) % CLUSTERS, CREDIT_LIMIT_RESET);
      void'(queue_fill(p, (p + 6) % CLUSTERS));
      void'(queue_full(p, (p + 7) % CLUSTERS));
    end
    drain(2000);
    for (int p = 0; p < PORTS; p++)
      if (launch(first[p]) != launch(second[p]))
        fail($sformatf("port %0d: two partial replies to one open sector came back apart", p));
  endtask

  task automatic test_workload();
    int first;
    int last;
    real gbps;
    for (int c = 0; c < CLUSTERS; c++)
      crd_delay[c] = 6;
    for (int i = 0; i < 360; i++)
      for (int p = 0; p < PORTS; p++)
        void'(queue_full(p, (p + i) % CLUSTERS));
    drain(3000);
    first = launches[0] + 40;
    last = launches[launches.size() - 1] - 40;
    if ((last - first) % 2 != 0)
      last--;
    gbps = rate(first, last);
    $display("FIGURE throughput_gbps %0.2f", gbps);
    $display("  steady part from edge %0d to %0d", first, last);
    if (gbps < THROUGHPUT_LIMIT)
      fail($sformatf("sustained return %0.2f GB/s, below %0.1f", gbps, THROUGHPUT_LIMIT));
  endtask

  // A clk_x reset alone, released one cycle off the last release, moves the
  // slot phase against clk_s.
  task automatic shift_slot_phase();
    int previous;
    previous = x_release;
    hold_x = 1'b1;
    wait_cycles(24);
    while ((cycle + 1 - previous) % 2 == 0)
      @(posedge clk_x);
    hold_x = 1'b0;
    wait_cycles(40);
  endtask

  task automatic measure_credit(int port, int cluster, inout int worst);
    int serials[10];
    int arrived;
    int at;
    int cycles;
    hold_credits(cluster);
    arrived = arrivals[port][cluster];
    for (int i = 0; i < 10; i++)
      serials[i] = queue_full(port, cluster);
    wait_arrivals(port, cluster, arrived + CREDIT_LIMIT_RESET, 200);
    wait_taken(serials[9], 100);
    wait_cycles(20);
    for (int phase = 0; phase < 2; phase++) begin
      at = cycle + 4;
      if (at % 2 != phase)
        at++;
      crd_force[cluster] = at;
      wait_returned(serials[8 + phase], 60);
      cycles = launch(serials[8 + phase]) - 4 - at;
      $display("  credit to port %0d at edge %0d: latency %0d cycles", port, at, cycles);
      if (cycles < 3 || cycles > 4)
        fail($sformatf("a credit returned at edge %0d was used by the slot ending %0d cycles later, not 3 or 4",
                       at, cycles));
      if (cycles > worst)
        worst = cycles;
      wait_cycles(4);
    end
    crd_force[cluster] = -1;
    crd_hold[cluster] = 1'b0;
  endtask

  task automatic test_latency();
    int worst_hit;
    int worst_credit;
    int serial;
    int cycles;
    worst_hit = 0;
    worst_credit = 0;
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        shift_slot_phase();
      for (int p = 0; p < PORTS; p++) begin
        serial = queue_full(p, (p + 3 + round) % CLUSTERS);
        wait_returned(serial, 100);
        cycles = launch(serial) + 1 - taken_at(serial);
        $display("  hit on port %0d taken at edge %0d: last beat %0d cycles later", p, taken_at(serial), cycles);
        if (cycles > worst_hit)
          worst_hit = cycles;
        wait_cycles(4);
      end
      measure_credit(round == 0 ? 1 : 6, round == 0 ? 3 : 0, worst_credit);
    end
    $display("FIGURE hit_latency_cycles %0d", worst_hit);
    $display("FIGURE credit_latency_cycles %0d", worst_credit);
    if (worst_hit > HIT_LATENCY_LIMIT)
      fail($sformatf("hit latency %0d cycles, above %0d", worst_hit, HIT_LATENCY_LIMIT));
    if (worst_credit > CREDIT_LATENCY_LIMIT)
      fail($sformatf("credit latency %0d cycles, above %0d", worst_credit, CREDIT_LATENCY_LIMIT));
    drain(500);
  endtask

  task automatic test_random();
    int first;
    int last;
    int cluster;
    real gbps;
    int streams[PORTS*CLUSTERS][$];
    for (int c = 0; c < CLUSTERS; c++) begin
      crd_delay[c] = rnd.range(3, 12);
      crd_jitter[c] = 4;
    end
    for (int i = 0; i < 240; i++)
      for (int p = 0; p < PORTS; p++) begin
        cluster = rnd.below(CLUSTERS);
        streams[p*CLUSTERS + cluster].push_back(queue_full(p, cluster));
      end
    drain(6000);
    for (int s = 0; s < PORTS*CLUSTERS; s++)
      check_order($sformatf("port %0d to cluster %0d", s / CLUSTERS, s % CLUSTERS), streams[s]);
    first = launches[0] + 40;
    last = last_hit_take[0];
    for (int p = 1; p < PORTS; p++)
      if (last_hit_take[p] < last)
        last = last_hit_take[p];
    if (last - first < 100)
      last = launches[launches.size() - 1];
    if ((last - first) % 2 != 0)
      last--;
    gbps = rate(first, last);
    $display("FIGURE random_throughput_gbps %0.2f", gbps);
    $display("  steady part from edge %0d to %0d", first, last);
  endtask

  task automatic test_partial();
    int tags[CLUSTERS];
    int serial_a;
    int serial_b;
    int serial_c;
    int serial_d;
    int tag;
    int lone[2];
    int again[2];
    // interleaved replies to eight sectors on every port at full rate
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 8; k++)
        tags[k] = next_partial_tag(p);
      for (int r = 0; r < 4; r++)
        for (int k = 0; k < 8; k++)
          void'(queue_partial(p, (p + k) % CLUSTERS, tags[k], 32'h0000_00ff << (8 * r)));
    end
    watch_ready = 1'b1;
    for (int p = 0; p < PORTS; p++)
      wait_port_sent(p, 400);
    watch_ready = 1'b0;
    drain(1000);

    // the tag byte at every byte position, with each tag bit both ways
    for (int pass = 0; pass < 2; pass++) begin
      for (int b = 0; b < SECTOR_BYTES; b++)
        for (int p = 0; p < PORTS; p++) begin
          logic [7:0] tag_byte;
          logic [31:0] mask;
          tag_byte = 8'h5a ^ 8'(29 * b) ^ 8'(7 * p);
          if (pass == 1)
            tag_byte = ~tag_byte;
          mask = 32'((64'd1 << b) - 64'd1) | (rnd.next() & ~32'((64'd2 << b) - 64'd1));
          if (mask == '0)
            mask = 32'h8000_0000;
          void'(queue_partial(p, (b + pass) % CLUSTERS, {tag_byte, 3'(rnd.next())}, mask));
        end
      drain(1000);
    end

    // overlapping bytes in one sector: the later reply wins
    tag = next_partial_tag(3);
    serial_a = queue_partial(3, 2, tag, 32'h0000_00ff);
    serial_b = queue_partial(3, 2, tag, 32'h0000_0ff0);
    serial_c = queue_partial(3, 2, tag, 32'h0000_ff00);
    drain(200);
    if (launch(serial_a) != launch(serial_b) || launch(serial_b) != launch(serial_c))
      fail("three overlapping replies to one open sector came back apart");

    // two halves complete a sector, which leaves as a full sector
    tag = next_partial_tag(3);
    serial_a = queue_partial(3, 4, tag, 32'h0000_ffff);
    serial_b = queue_partial(3, 4, tag, 32'hffff_0000);
    drain(200);
    if (launch(serial_a) != launch(serial_b) || !returned_full(serial_b))
      fail("two replies that fill a sector did not come back as one full sector");

    // a full reply and an acknowledgement with the key of an open sector bypass it
    tag = next_partial_tag(4);
    serial_a = queue_partial(4, 1, tag, 32'h0000_000f);
    serial_b = queue_full(4, 1, tag);
    serial_c = queue_ack(4, 1, tag);
    serial_d = queue_partial(4, 1, tag, 32'h0000_0f00);
    drain(200);
    if (launch(serial_a) != launch(serial_d))
      fail("a full reply or an acknowledgement split an open sector");
    if (launch(serial_b) == launch(serial_a) || launch(serial_c) == launch(serial_a))
      fail("a full reply or an acknowledgement merged into an open sector");

    // Replies to A, B, A again and five more keys: whatever OPEN_SECTORS is,
    // B is then the least recently merged sector and is displaced first.
    begin
      int recent;
      int displaced;
      int others[5];
      tag = next_partial_tag(2);
      recent = queue_partial(2, 0, tag, 32'h0000_0003);
      displaced = queue_partial(2, 1, next_partial_tag(2), 32'h0000_0003);
      serial_a = queue_partial(2, 0, tag, 32'h0000_0030);
      for (int k = 0; k < 5; k++)
        others[k] = queue_partial(2, 2 + k, next_partial_tag(2), 32'h0000_0003);
      drain(300);
      if (launch(displaced) >= launch(recent) || launch(recent) != launch(serial_a))
        fail("the sector displaced first was not the least recently merged one");
      foreach (others[k])
        if (launch(others[k]) <= launch(displaced))
          fail("the sector displaced first was not the least recently merged one");
    end

    // a lone reply closes on its timeout, and a later reply opens a new sector
    for (int i = 0; i < 2; i++) begin
      tag = next_partial_tag(5 + i);
      lone[i] = queue_partial(5 + i, 6, tag, random_mask());
      wait_returned(lone[i], 100);
      check_timeout(lone[i], cfg_open_timeout[5 + i]);
      again[i] = queue_partial(5 + i, 6, tag, random_mask());
      wait_returned(again[i], 100);
      if (launch(again[i]) == launch(lone[i]))
        fail("a reply after its sector closed did not open a new one");
    end

    // random overlapping replies mixed with full sectors, fills and acknowledgements
    for (int p = 0; p < PORTS; p++) begin
      hit_idle_percent[p] = 25;
      queue_mixed(p, 80, ALL_CLUSTERS, 5, 70, 3, 10);
    end
    drain(3000);
  endtask

  task automatic lower_limit_case(int port, int cluster);
    int arrived;
    hold_credits(cluster);
    arrived = arrivals[port][cluster];
    for (int i = 0; i < CREDIT_LIMIT_RESET; i++)
      void'(queue_full(port, cluster));
    wait_arrivals(port, cluster, arrived + CREDIT_LIMIT_RESET, 200);
    queue_config(port, cluster, 2);
    for (int i = 0; i < 6; i++)
      void'(queue_full(port, cluster));
    wait_port_sent(port, 100);
    wait_cycles(40);
    if (arrivals[port][cluster] != arrived + CREDIT_LIMIT_RESET)
      fail("an item left while its count was above the lowered limit");
    // seven returns bring the count from 8 to 1, under the new limit of 2
    for (int i = 0; i < 7; i++) begin
      crd_force[cluster] = cycle + 2;
      wait_cycles(16);
    end
    wait_cycles(30);
    if (arrivals[port][cluster] != arrived + CREDIT_LIMIT_RESET + 1)
      fail($sformatf("%0d items left once the count was under the lowered limit, expected 1",
                     arrivals[port][cluster] - arrived - CREDIT_LIMIT_RESET));
    queue_config(port, cluster, CREDIT_LIMIT_RESET);
    crd_force[cluster] = -1;
    crd_hold[cluster] = 1'b0;
  endtask

  task automatic spurious_case(int port, int cluster);
    int start;
    start = cycle;
    while (crd_queue_port[cluster].size() > 0 && cycle - start < 200)
      @(posedge clk_x);
    wait_cycles(10);
    crd_spurious_port[cluster] = port;
    crd_spurious[cluster] = cycle + 2;
    wait_cycles(3);
    crd_spurious[cluster] = cycle + 2;
    wait_cycles(3);
    count_case(port, cluster, CREDIT_LIMIT_RESET);
  endtask

  task automatic timeout_case(int port);
    int serial;
    int lone;
    queue_config(port, REG_OPEN_TIMEOUT, 8);
    wait_port_sent(port, 50);
    wait_cycles(10);
    serial = queue_partial(port, 0, next_partial_tag(port), random_mask());
    wait_returned(serial, 100);
    check_timeout(serial, 8);
    queue_config(port, REG_OPEN_TIMEOUT, 0);
    wait_port_sent(port, 50);
    wait_cycles(10);
    lone = queue_partial(port, 0, next_partial_tag(port), random_mask());
    wait_cycles(150);
    if (launch(lone) >= 0)
      fail("a partial sector closed although open_timeout is 0");
    // seven more sectors displace it whatever OPEN_SECTORS is
    for (int k = 0; k < 7; k++)
      void'(queue_partial(port, 0, next_partial_tag(port), random_mask()));
    wait_port_sent(port, 100);
    wait_returned(lone, 60);
    queue_config(port, REG_OPEN_TIMEOUT, OPEN_TIMEOUT_RESET);
  endtask

  // Every port builds a backlog of reads to its own cluster from hits and
  // fills, with an acknowledgement right behind the first read. Once aged it
  // goes next, after one bubble slot. With aging off, acknowledgements at
  // several depths wait until no read is eligible.
  int age_plan[PORTS];

  task automatic age_round();
    int reads[PORTS][$];
    int acks[PORTS][$];
    int later;
    int cycles;
    for (int p = 0; p < PORTS; p++)
      queue_config(p, REG_AGE_THRESHOLD, age_plan[p]);
    for (int p = 0; p < PORTS; p++)
      wait_port_sent(p, 50);
    wait_cycles(10);
    for (int c = 0; c < CLUSTERS; c++)
      crd_delay[c] = 2;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 150; i++) begin
        if (i == 1 || (age_plan[p] == 0 && i % 25 == 0 && i > 0))
          acks[p].push_back(queue_ack(p, p));
        else if (i % 25 == 0 && i > 0)
          void'(queue_ack(p, p));
        reads[p].push_back(queue_full(p, p));
      end
    for (int i = 0; i < 75; i++)
      for (int p = 0; p < PORTS; p++)
        void'(queue_fill(p, p));
    drain(2000);
    for (int p = 0; p < PORTS; p++) begin
      later = 0;
      foreach (reads[p][i])
        if (launch(reads[p][i]) > launch(acks[p][0]))
          later++;
      cycles = launch(acks[p][0]) - taken_at(acks[p][0]);
      $display("  port %0d, age threshold %0d: acknowledgement left %0d cycles after it was taken, %0d reads after it",
               p, age_plan[p], cycles, later);
      if (age_plan[p] == 0) begin
        foreach (acks[p][k])
          foreach (reads[p][i])
            if (taken_at(reads[p][i]) <= launch(acks[p][k]) - 40 && launch(reads[p][i]) > launch(acks[p][k]))
              fail($sformatf("port %0d: with aging off an acknowledgement went ahead of a read taken at edge %0d",
                             p, taken_at(reads[p][i])));
      end else if (cycles < AGE_TICK_CYCLES * age_plan[p] + 8 || cycles > AGE_TICK_CYCLES * age_plan[p] + 22 ||
                   later == 0) begin
        fail($sformatf("port %0d: an acknowledgement behind reads left %0d cycles after it was taken, age threshold %0d",
                       p, cycles, age_plan[p]));
      end
    end
    for (int p = 0; p < PORTS; p++)
      queue_config(p, REG_AGE_THRESHOLD, AGE_THRESHOLD_RESET);
  endtask

  // Each port holds reads for one cluster and acknowledgements for another
  // at limits of 0, with aging off, then opens the acknowledgements' cluster
  // first. The first slot takes the oldest eligible item, an acknowledgement,
  // and the rest follow as the same kind before any read may go.
  task automatic ack_run_case(int first_port);
    int reads[PORTS][$];
    int acks[PORTS][$];
    int last_ack;
    for (int p = first_port; p < first_port + 4; p++) begin
      queue_config(p, REG_AGE_THRESHOLD, 0);
      queue_config(p, 2 * (p - first_port), 0);
      queue_config(p, 2 * (p - first_port) + 1, 0);
      for (int i = 0; i < 115; i++) begin
        reads[p].push_back(queue_full(p, 2 * (p - first_port) + 1));
        if (i % 30 == 29)
          acks[p].push_back(queue_ack(p, 2 * (p - first_port)));
      end
      while (acks[p].size() < CREDIT_LIMIT_RESET)
        acks[p].push_back(queue_ack(p, 2 * (p - first_port)));
    end
    for (int p = first_port; p < first_port + 4; p++)
      wait_port_sent(p, 400);
    wait_cycles(20);
    for (int p = first_port; p < first_port + 4; p++) begin
      queue_config(p, 2 * (p - first_port), CREDIT_LIMIT_RESET);
      queue_config(p, 2 * (p - first_port) + 1, CREDIT_LIMIT_RESET);
    end
    drain(1500);
    for (int p = first_port; p < first_port + 4; p++) begin
      last_ack = -1;
      foreach (acks[p][k])
        if (launch(acks[p][k]) > last_ack)
          last_ack = launch(acks[p][k]);
      foreach (reads[p][i])
        if (launch(reads[p][i]) >= 0 && launch(reads[p][i]) < last_ack)
          fail($sformatf("port %0d: a read left at edge %0d among acknowledgements that were eligible first",
                         p, launch(reads[p][i])));
      queue_config(p, REG_AGE_THRESHOLD, AGE_THRESHOLD_RESET);
    end
  endtask

  // Wait for the first of two items to return to a cluster that gets one
  // credit, and name the one that went first.
  task automatic expect_first(int first, int second, string what);
    int start;
    start = cycle;
    while (launch(first) < 0 && launch(second) < 0 && cycle - start < 80)
      @(posedge clk_x);
    if (launch(first) < 0 && launch(second) < 0)
      fail($sformatf("%s: neither item returned", what));
    else if (launch(first) < 0)
      fail($sformatf("%s: item %0d taken at edge %0d left at edge %0d ahead of item %0d taken at edge %0d",
                     what, second, taken_at(second), launch(second), first, taken_at(first)));
  endtask

  // With aging at 4 ticks and a credit limit of 1, the port keeps two or
  // three fresh reads for its own cluster beside blockers for a cluster at
  // a limit of 0, and releases one credit at a time:
  // - before the older read can be aged, so the older one must go first;
  // - after the younger read must be aged, so the older one, aged too,
  //   must go first.
  // One more blocker per round moves the reads through the rows of both
  // banks, while the blockers around them are far older.
  localparam int AGE_SWEEP_THRESHOLD = 4;
  localparam int AGE_SWEEP_ROUNDS = ENTRIES - 3;

  task automatic age_sweep_port(int port);
    int blocked;
    int plug;
    int older;
    int middle;
    int younger;
    blocked = (port + 1) % CLUSTERS;
    queue_config(port, blocked, 0);
    queue_config(port, port, 1);
    queue_config(port, REG_AGE_THRESHOLD, AGE_SWEEP_THRESHOLD);
    wait_port_sent(port, 60);
    wait_cycles(10);
    hold_credits(port);
    plug = queue_full(port, port);
    wait_returned(plug, 60);
    for (int round = 0; round < AGE_SWEEP_ROUNDS; round++) begin
      void'(queue_full(port, blocked));
      older = queue_full(port, port);
      middle = queue_full(port, port);
      wait_taken(middle, 60);
      crd_force[port] = taken_at(middle) + 10;
      expect_first(older, middle, $sformatf("port %0d, round %0d, before aging", port, round));
      younger = queue_full(port, port);
      wait_taken(younger, 60);
      crd_force[port] = taken_at(younger) + 4 + AGE_TICK_CYCLES * AGE_SWEEP_THRESHOLD + 6;
      expect_first(middle, younger, $sformatf("port %0d, round %0d, after aging", port, round));
      crd_force[port] = cycle + 2;
      wait_returned(younger, 40);
      wait_returned(older, 1);
      wait_returned(middle, 1);
      if (errors >= ERROR_LIMIT)
        break;
    end
  endtask

  task automatic age_sweep_case();
    for (int c = 0; c < CLUSTERS; c++)
      crd_delay[c] = 2;
    fork
      age_sweep_port(0);
      age_sweep_port(1);
      age_sweep_port(2);
      age_sweep_port(3);
      age_sweep_port(4);
      age_sweep_port(5);
      age_sweep_port(6);
      age_sweep_port(7);
    join
    // the blockers are let go only once every port has finished, because
    // they would take the credits of the next port's own cluster
    for (int p = 0; p < PORTS; p++) begin
      crd_force[p] = -1;
      crd_hold[p] = 1'b0;
      queue_config(p, (p + 1) % CLUSTERS, CREDIT_LIMIT_RESET);
      queue_config(p, p, CREDIT_LIMIT_RESET);
      queue_config(p, REG_AGE_THRESHOLD, AGE_THRESHOLD_RESET);
    end
    drain(3000);
  endtask

  // An entry ages once the ticks since its write reach age_threshold,
  // whatever the threshold was while it waited. Each port holds an older
  // item and a younger one for a cluster at a limit of 0, sets the threshold
  // and opens the cluster: the older one must leave first. Where aging was
  // off, the older item has by then waited between 256 and 520 ticks and
  // the younger one is aged.
  task automatic age_wrap_port(int port, int waiting_threshold, int gap, int turn_on, int threshold, bit acks);
    int cluster;
    int older;
    int younger;
    cluster = (port + 5) % CLUSTERS;
    queue_config(port, REG_AGE_THRESHOLD, waiting_threshold);
    queue_config(port, cluster, 0);
    wait_port_sent(port, 50);
    wait_cycles(10);
    older = acks ? queue_ack(port, cluster) : queue_full(port, cluster);
    wait_taken(older, 50);
    wait_until_edge(taken_at(older) + gap);
    younger = acks ? queue_ack(port, cluster) : queue_full(port, cluster);
    wait_taken(younger, 50);
    wait_until_edge(taken_at(older) + turn_on);
    queue_config(port, REG_AGE_THRESHOLD, threshold);
    wait_cycles(20);
    queue_config(port, cluster, CREDIT_LIMIT_RESET);
    wait_returned(older, 100);
    wait_returned(younger, 100);
    $display("  port %0d, age threshold %0d then %0d: items taken at edges %0d and %0d left at edges %0d and %0d",
             port, waiting_threshold, threshold, taken_at(older), taken_at(younger), launch(older), launch(younger));
    if (launch(older) >= 0 && launch(younger) >= 0 && launch(younger) < launch(older))
      fail($sformatf("port %0d: of two aged entries the younger left first, %0d ticks after its write",
                     port, (launch(younger) - taken_at(younger)) / AGE_TICK_CYCLES));
    queue_config(port, REG_AGE_THRESHOLD, AGE_THRESHOLD_RESET);
  endtask

  // An acknowledgement for a stopped cluster waits behind a stream of reads
  // that keeps a backlog of about 60 entries, and its cluster restarts
  // mid-stream. With aging off it must wait until no read is eligible, even
  // after 255 ticks. Aging turned on while it waits counts from its write,
  // so it goes next once age_threshold ticks have passed, and not before.
  localparam int STREAM_BACKLOG = 60;
  localparam int STREAM_THRESHOLD = 64;

  task automatic age_stream_port(int port, bit aging_on);
    int ack_cluster;
    int read_cluster;
    int ack;
    int reads[$];
    int later;
    int cycles;
    ack_cluster = (port + 1) % CLUSTERS;
    read_cluster = (port + 2) % CLUSTERS;
    queue_config(port, REG_AGE_THRESHOLD, 0);
    queue_config(port, ack_cluster, 0);
    queue_config(port, read_cluster, 0);
    wait_port_sent(port, 50);
    wait_cycles(10);
    ack = queue_ack(port, ack_cluster);
    wait_taken(ack, 50);
    if (!aging_on)
      wait_until_edge(taken_at(ack) + AGE_TICK_CYCLES * 275);
    for (int i = 0; i < STREAM_BACKLOG; i++)
      reads.push_back(queue_full(port, read_cluster));
    queue_config(port, read_cluster, CREDIT_LIMIT_RESET);
    if (aging_on)
      queue_config(port, REG_AGE_THRESHOLD, STREAM_THRESHOLD);
    queue_config(port, ack_cluster, CREDIT_LIMIT_RESET);
    for (int i = 0; i < 4 * STREAM_BACKLOG; i++)
      reads.push_back(queue_full(port, read_cluster));
    wait_returned(ack, 1200);
    later = 0;
    foreach (reads[i])
      if (launch(reads[i]) < 0 || launch(reads[i]) > launch(ack))
        later++;
    cycles = launch(ack) - taken_at(ack);
    $display("  port %0d, age threshold %0d: acknowledgement left %0d cycles after it was taken, %0d reads after it",
             port, aging_on ? STREAM_THRESHOLD : 0, cycles, later);
    if (aging_on) begin
      if (cycles < AGE_TICK_CYCLES * STREAM_THRESHOLD + 8 || cycles > AGE_TICK_CYCLES * STREAM_THRESHOLD + 22 ||
          later == 0)
        fail($sformatf("port %0d: an acknowledgement written while aging was off left %0d cycles after it was taken, age threshold %0d",
                       port, cycles, STREAM_THRESHOLD));
    end else begin
      later = 0;
      foreach (reads[i])
        if (taken_at(reads[i]) >= 0 && taken_at(reads[i]) <= launch(ack) - 40 &&
            (launch(reads[i]) < 0 || launch(reads[i]) > launch(ack)))
          later++;
      if (later > 0)
        fail($sformatf("port %0d: with aging off an acknowledgement that waited %0d ticks went ahead of %0d reads that had waited 40 cycles",
                       port, cycles / AGE_TICK_CYCLES, later));
    end
    queue_config(port, REG_AGE_THRESHOLD, AGE_THRESHOLD_RESET);
  endtask

  task automatic age_wrap_case();
    fork
      age_wrap_port(0, 0, 800, 1200, 64, 1'b0);
      age_wrap_port(1, 0, 720, 1300, 128, 1'b0);
      age_wrap_port(2, 0, 360, 1200, 200, 1'b0);
      age_wrap_port(3, 0, 800, 1060, 32, 1'b0);
      age_wrap_port(4, 0, 1700, 2060, 16, 1'b0);
      age_wrap_port(5, 255, 800, 1200, 64, 1'b0);
      age_wrap_port(6, 200, 200, 700, 64, 1'b0);
      age_wrap_port(7, 0, 800, 1200, 64, 1'b1);
    join
    drain(500);
    for (int c = 0; c < CLUSTERS; c++)
      crd_delay[c] = 2;
    fork
      age_stream_port(1, 1'b0);
      age_stream_port(4, 1'b1);
    join
    drain(1000);
  endtask

  task automatic test_config();
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 10; i++)
        void'(queue_fill(p, rnd.below(CLUSTERS)));
      for (int i = 0; i < 20; i++)
        void'(queue_full(p, rnd.below(CLUSTERS)));
    end
    drain(2000);
    fork
      lower_limit_case(2, 5);
      spurious_case(3, 6);
      timeout_case(4);
    join
    drain(2000);
    // thresholds of single bits on every port, and aging off on two
    age_plan = '{1, 2, 4, 8, 16, 32, 0, 24};
    age_round();
    age_plan = '{8, 16, 32, 1, 2, 4, 6, 0};
    age_round();
    ack_run_case(0);
    ack_run_case(4);
    drain(2000);
    age_sweep_case();
    age_wrap_case();
  endtask

  // Every port holds its own cluster's credits until its entries are all
  // occupied, with aging off, then streams through the full table. Each
  // freed entry is written again at once, so every entry's rank is used
  // while the other entries hold older and younger items, and every item
  // must leave in the order it was taken.
  task automatic full_table_case();
    int streams[PORTS][$];
    int taken_early[PORTS];
    int arrived[PORTS];
    for (int p = 0; p < PORTS; p++)
      queue_config(p, REG_AGE_THRESHOLD, 0);
    for (int p = 0; p < PORTS; p++)
      wait_port_sent(p, 50);
    wait_cycles(10);
    for (int c = 0; c < CLUSTERS; c++) begin
      hold_credits(c);
      crd_delay[c] = 2;
    end
    for (int p = 0; p < PORTS; p++) begin
      taken_early[p] = hits_taken[p];
      arrived[p] = arrivals[p][p];
      for (int i = 0; i < CREDIT_LIMIT_RESET + 2 * ENTRIES; i++)
        streams[p].push_back(queue_full(p, p));
    end
    wait_cycles(2 * (CREDIT_LIMIT_RESET + ENTRIES) + 80);
    for (int p = 0; p < PORTS; p++) begin
      taken_early[p] = hits_taken[p] - taken_early[p];
      if (arrivals[p][p] != arrived[p] + CREDIT_LIMIT_RESET)
        fail($sformatf("port %0d: %0d items reached its cluster while the credits were held", p,
                       arrivals[p][p] - arrived[p]));
    end
    for (int c = 0; c < CLUSTERS; c++)
      crd_hold[c] = 1'b0;
    drain(3000);
    for (int p = 0; p < PORTS; p++) begin
      $display("  port %0d: %0d items taken before the credits came back", p, taken_early[p]);
      if (taken_early[p] < CREDIT_LIMIT_RESET + ENTRIES)
        fail($sformatf("bench: port %0d took %0d items, too few to occupy every entry", p, taken_early[p]));
      check_order($sformatf("port %0d through a full table", p), streams[p], 0);
      queue_config(p, REG_AGE_THRESHOLD, AGE_THRESHOLD_RESET);
    end
  endtask

  // One more starved entry, then a lone probe that is written, sent and
  // freed with no other write between, so that over the sweep the probe
  // passes through every entry.
  task automatic sweep_port(int port);
    int probe;
    for (int i = 0; i < ENTRIES - 1; i++) begin
      void'(queue_full(port, port));
      probe = queue_full(port, (port + 1 + i % 7) % CLUSTERS);
      wait_returned(probe, 200);
    end
  endtask

  // Every port ends the sweep with 127 entries for its own cluster at a
  // credit limit of 0, so one bank is full of them, then streams items
  // through the last entry, whose bank is read in every slot that sends.
  // A full table serves a stopped cluster as under a limit of 1, so each
  // cluster first keeps the credit of one item from its port.
  task automatic bank_full_case();
    int streams[PORTS][$];
    int arrived[PORTS];
    int kept[PORTS];
    for (int p = 0; p < PORTS; p++) begin
      crd_keep_port[p] = p;
      kept[p] = queue_full(p, p);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_returned(kept[p], 100);
      arrived[p] = arrivals[p][p];
      queue_config(p, p, 0);
    end
    fork
      sweep_port(0);
      sweep_port(1);
      sweep_port(2);
      sweep_port(3);
      sweep_port(4);
      sweep_port(5);
      sweep_port(6);
      sweep_port(7);
    join
    for (int p = 0; p < PORTS; p++)
      wait_port_sent(p, 600);
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 16; i++) begin
        streams[p].push_back(queue_full(p, (p + 1 + i % 7) % CLUSTERS));
        if (i % 8 == 3)
          streams[p].push_back(queue_ack(p, (p + 2) % CLUSTERS));
      end
    for (int p = 0; p < PORTS; p++)
      foreach (streams[p][i])
        wait_returned(streams[p][i], 800);
    for (int p = 0; p < PORTS; p++) begin
      if (arrivals[p][p] != arrived[p])
        fail($sformatf("port %0d: an item left for a cluster whose credit limit is 0 and count 1", p));
      queue_config(p, p, CREDIT_LIMIT_RESET);
      give_kept(p);
    end
    for (int c = 0; c < CLUSTERS; c++)
      crd_delay[c] = 2;
    drain(2000);
  endtask

  task automatic aged_ack_case();
    int targets[6];
    int stream[$];
    int arrived;
    int ack;
    int at;
    int waiting_reads;
    targets = '{0, 1, 2, 3, 5, 6};
    hold_credits(7);
    arrived = arrivals[5][7];
    for (int i = 0; i < CREDIT_LIMIT_RESET; i++)
      void'(queue_full(5, 7));
    wait_arrivals(5, 7, arrived + CREDIT_LIMIT_RESET, 300);
    ack = queue_ack(5, 7);
    wait_taken(ack, 100);
    for (int i = 0; i < 150; i++)
      stream.push_back(queue_full(5, targets[i % 6]));
    for (int i = 0; i < 40; i++)
      void'(queue_fill(5, targets[i % 6]));
    wait_until_edge(taken_at(ack) + AGE_TICK_CYCLES * cfg_age_threshold[5] + 34);
    at = cycle + 2;
    crd_force[7] = at;
    wait_returned(ack, 60);
    waiting_reads = 0;
    foreach (stream[i])
      if (launch(stream[i]) < 0 || launch(stream[i]) > launch(ack))
        waiting_reads++;
    $display("  aged acknowledgement left %0d cycles after its credit, %0d reads still waiting",
             launch(ack) - at, waiting_reads);
    if (launch(ack) - at > 12)
      fail($sformatf("an aged acknowledgement left %0d cycles after its credit came back", launch(ack) - at));
    if (waiting_reads == 0)
      fail("bench: no read was waiting when the aged acknowledgement left");
    crd_force[7] = -1;
    crd_hold[7] = 1'b0;
  endtask

  task automatic aged_order_case();
    int targets[6];
    int arrived;
    int older;
    int younger;
    targets = '{0, 1, 2, 3, 5, 6};
    queue_config(6, REG_AGE_THRESHOLD, 8);
    hold_credits(4);
    arrived = arrivals[6][4];
    for (int i = 0; i < CREDIT_LIMIT_RESET; i++)
      void'(queue_full(6, 4));
    wait_arrivals(6, 4, arrived + CREDIT_LIMIT_RESET, 300);
    older = queue_full(6, 4);
    wait_taken(older, 100);
    // 260 arrivals between the two, more than an 8-bit stamp can order
    for (int i = 0; i < 150; i++)
      void'(queue_full(6, targets[i % 6]));
    for (int i = 0; i < 55; i++)
      void'(queue_fill(6, targets[i % 6]));
    wait_port_sent(6, 1200);
    younger = queue_full(6, 4);
    wait_taken(younger, 100);
    wait_cycles(60);
    crd_force[4] = cycle + 2;
    wait_returned(older, 40);
    if (launch(younger) >= 0 && launch(younger) <= launch(older))
      fail("of two aged entries the younger one left first");
    // the younger one also waits behind the older aged entries of the stream
    wait_cycles(10);
    crd_force[4] = cycle + 2;
    wait_returned(younger, 600);
    $display("  entries %0d and %0d, taken at edges %0d and %0d, left at edges %0d and %0d",
             older, younger, taken_at(older), taken_at(younger), launch(older), launch(younger));
    crd_force[4] = -1;
    crd_hold[4] = 1'b0;
    queue_config(6, REG_AGE_THRESHOLD, AGE_THRESHOLD_RESET);
  endtask

  // Each port stops one cluster and offers it more items than there are
  // entries, then the packet that restarts it, in the slice's order. While
  // the table is full the stopped cluster takes one item at a time, so the
  // port keeps taking hits until it reaches that packet. The ports differ in
  // the kind of item: full replies, acknowledgements, full replies with
  // fills, and partial replies that each open a sector of their own.
  localparam int STOPPED_ITEMS = 140;

  task automatic stopped_port(int port);
    int cluster;
    int arrived;
    int restart;
    int early;
    cluster = (port + 3) % CLUSTERS;
    queue_config(port, cluster, 0);
    wait_port_sent(port, 50);
    wait_cycles(10);
    arrived = arrivals[port][cluster];
    for (int i = 0; i < STOPPED_ITEMS; i++)
      case (port % 4)
        0: void'(queue_full(port, cluster));
        1: void'(queue_ack(port, cluster));
        2: if (i % 7 == 3)
             void'(queue_fill(port, cluster));
           else
             void'(queue_full(port, cluster));
        default: void'(queue_partial(port, cluster, next_partial_tag(port), random_mask()));
      endcase
    restart = next_serial;
    queue_config(port, cluster, CREDIT_LIMIT_RESET);
    wait_taken(restart, 2000);
    early = arrivals[port][cluster] - arrived;
    $display("  port %0d: %0d of %0d items for stopped cluster %0d left before the restart was taken at edge %0d",
             port, early, STOPPED_ITEMS, cluster, taken_at(restart));
    if (take_edge.exists(restart) && early == 0)
      fail($sformatf("bench: port %0d: no item left for its stopped cluster, so the table never filled", port));
  endtask

  task automatic stopped_case();
    for (int c = 0; c < CLUSTERS; c++)
      crd_delay[c] = 6;
    fork
      stopped_port(0);
      stopped_port(1);
      stopped_port(2);
      stopped_port(3);
      stopped_port(4);
      stopped_port(5);
      stopped_port(6);
      stopped_port(7);
    join
    drain(2000);
  endtask

  // One port fills every entry with full replies for a slow cluster at a
  // credit limit of 1, whose credits come back 12 to 16 cycles after beat 1,
  // and keeps offering them. Two fills for a cluster with free credits then
  // arrive while the port is closed most of the time. They go ahead of every
  // reply taken after them, so they come back as soon as the few replies
  // taken before them have been written.
  localparam int ORDER_REPLIES = 400;

  // The slow cluster frees an entry at most every 25 cycles (credit 16
  // cycles after beat 1, a slot ending up to 4 cycles later, beat 0 at P+4).
  // Up to three hits taken no later than a fill can still wait in the port
  // (capture register, reply register and packer output), so sector 0 of
  // the first fill takes the fourth entry freed after its take, within 100
  // cycles, and leaves 9 cycles later. Each later sector takes the entry of
  // the one before it and leaves 10 cycles after it, or 12 behind an item of
  // the slow cluster, so the last beat of the second fill is back within
  // 100 + 9 + 3 * 12 + 1 = 146 cycles of the first fill's take. The limit
  // adds a cycle for each sector whose write waits behind a read of its bank.
  localparam int FILL_RETURN_LIMIT = 150;

  // A partial reply for the quick cluster is taken among the slow replies
  // while the port is still open, and its sector times out once the table
  // is full. A full reply for the quick cluster follows the timeout.
  localparam int TIMEOUT_REPLY_INDEX = 100;
  localparam int ORDER_TIMEOUT = 120;

  // The timed-out sector arrives at the edge that begins its first timed-out
  // cycle, behind at most three hits that arrived no later (packer output,
  // reply register and capture register). It takes the fourth entry freed
  // after that edge, within 4 * 25 cycles, and its last beat follows 10
  // cycles after the free as for the first fill above, or 11 if its write
  // waits behind a read of its bank, so it is back within 100 + 11 cycles.
  localparam int SECTOR_RETURN_LIMIT = 111;

  // With the slow cluster's credits held, the port stays closed. A credit
  // that frees an entry and empties the reply path reopens it, and it then
  // takes hits at two consecutive clk_s edges. The latency from such a credit
  // to the first of them is measured once, and a later reopening is timed so
  // that a fill for the quick cluster is taken at the edge of the first hit
  // and a full reply for that cluster is the second.
  localparam int SETTLE_CYCLES = 60;
  localparam int CREDIT_GAP = 50;

  task automatic fill_order_case(int port, int slow, int quick);
    int replies[$];
    int fills[2];
    int partial;
    int later;
    int older;
    int tied_fill;
    int tied_reply;
    int reopen_latency;
    int measured_edge;
    int credit_edge;
    int hits_before;
    int due;
    int full_edge;
    int taken;
    int arrived;
    int start;
    int open_edges;
    int cycles;
    int passed;
    hit_packet_t restart;
    crd_delay[slow] = 11;
    crd_jitter[slow] = 4;
    crd_delay[quick] = 0;
    queue_config(port, slow, 1);
    queue_config(port, REG_OPEN_TIMEOUT, ORDER_TIMEOUT);
    wait_port_sent(port, 50);
    wait_cycles(10);
    taken = hits_taken[port];
    arrived = arrivals[port][slow];
    for (int i = 0; i < ORDER_REPLIES; i++) begin
      if (i == TIMEOUT_REPLY_INDEX)
        partial = queue_partial(port, quick, next_partial_tag(port), random_mask());
      replies.push_back(queue_full(port, slow));
    end

    // the table fills once the port has taken ENTRIES more replies than came back
    start = cycle;
    while (hits_taken[port] - taken - (arrivals[port][slow] - arrived) < ENTRIES && cycle - start < 1000)
      @(posedge clk_x);
    full_edge = cycle;

    // The port took the two replies behind the partial reply at the next two
    // clk_s edges, so the reply was decided in the cycle after its take.
    due = taken_at(partial) + 1 + ORDER_TIMEOUT;
    if (taken_at(partial) < 0 || taken_at(replies[TIMEOUT_REPLY_INDEX + 1]) != taken_at(partial) + 4)
      fail($sformatf("bench: port %0d was not open around the partial reply taken at edge %0d", port,
                     taken_at(partial)));
    if (due < full_edge + 16)
      fail($sformatf("bench: port %0d: the sector timed out at edge %0d, before the table was full at edge %0d",
                     port, due, full_edge));
    wait_until_edge(due);
    later = queue_full(port, quick);
    restart = hit_queue[port].pop_back();
    hit_queue[port].push_front(restart);

    wait_until_edge(full_edge + 100);
    open_edges = hits_taken[port];
    wait_cycles(200);
    open_edges = hits_taken[port] - open_edges;
    if (4 * open_edges > 100 || hit_queue[port].size() == 0)
      fail($sformatf("bench: port %0d took hits at %0d of 100 clk_s edges and has %0d replies left, so its table was not full",
                     port, open_edges, hit_queue[port].size()));

    // a full reply for the quick cluster, taken just before the fills
    older = queue_full(port, quick);
    restart = hit_queue[port].pop_back();
    hit_queue[port].push_front(restart);
    wait_taken(older, 100);
    fills[0] = queue_fill(port, quick);
    fills[1] = queue_fill(port, quick);
    wait_taken(fills[1], 40);
    start = cycle;
    while (launch(fills[1] + 1) < 0 && cycle - start < FILL_RETURN_LIMIT + 20)
      @(posedge clk_x);

    // latency of a reopening
    crd_hold[slow] = 1'b1;
    wait_cycles(SETTLE_CYCLES);
    reopen_latency = -1;
    for (int attempt = 0; attempt < 4 && reopen_latency < 0; attempt++) begin
      hits_before = hits_taken[port];
      measured_edge = cycle + 2;
      crd_force[slow] = measured_edge;
      start = cycle;
      while (hits_taken[port] == hits_before && cycle - start < CREDIT_GAP)
        @(posedge clk_x);
      if (hits_taken[port] > hits_before)
        reopen_latency = last_hit_take[port] - measured_edge;
      wait_until_edge(start + CREDIT_GAP);
    end
    if (reopen_latency < 0)
      fail($sformatf("bench: port %0d never reopened on a credit of cluster %0d", port, slow));

    // The reopening took two hits, so the next credit leaves the port closed
    // and the one after it reopens the port.
    crd_force[slow] = cycle + 2;
    wait_cycles(CREDIT_GAP);
    credit_edge = cycle + 2;
    while ((credit_edge - measured_edge) % 2 != 0 || !f_edge(credit_edge + reopen_latency))
      credit_edge++;
    tied_reply = queue_full(port, quick);
    restart = hit_queue[port].pop_back();
    hit_queue[port].push_front(restart);
    crd_force[slow] = credit_edge;
    wait_until_edge(credit_edge + reopen_latency - 4);
    tied_fill = queue_fill(port, quick);
    wait_taken(tied_reply, CREDIT_GAP);
    crd_hold[slow] = 1'b0;

    // the replies still queued go at the reset limit
    queue_config(port, REG_OPEN_TIMEOUT, OPEN_TIMEOUT_RESET);
    queue_config(port, slow, CREDIT_LIMIT_RESET);
    restart = hit_queue[port].pop_back();
    hit_queue[port].push_front(restart);
    crd_delay[slow] = 2;
    crd_jitter[slow] = 0;
    drain(3000);

    // A reply taken after a fill is written after both its sectors. The
    // quick cluster has credits and no other port sends to it, so they are
    // eligible from their write and can be passed only by older aged
    // entries. No such reply may come back first.
    foreach (fills[k]) begin
      cycles = launch(fills[k] + 1) + 1 - taken_at(fills[k]);
      passed = 0;
      foreach (replies[i])
        if (taken_at(replies[i]) > taken_at(fills[k]) && launch(replies[i]) >= 0 &&
            (launch(replies[i]) < launch(fills[k] + 1) || launch(fills[k] + 1) < 0))
          passed++;
      $display("  port %0d: fill for cluster %0d taken at edge %0d, last beat %0d cycles later, %0d replies taken after it came back first",
               port, quick, taken_at(fills[k]), cycles, passed);
      if (launch(fills[k] + 1) < 0)
        fail($sformatf("port %0d: a fill taken at edge %0d with its table full never came back", port,
                       taken_at(fills[k])));
      else if (cycles > FILL_RETURN_LIMIT)
        fail($sformatf("port %0d: a fill taken at edge %0d with its table full came back %0d cycles later, above %0d",
                       port, taken_at(fills[k]), cycles, FILL_RETURN_LIMIT));
      if (passed > 0)
        fail($sformatf("port %0d: %0d replies for cluster %0d taken after the fill taken at edge %0d came back before it",
                       port, passed, slow, taken_at(fills[k])));
    end

    // The reply taken at the clk_s edge after the fill that met the reopening
    // is written after both its sectors, and both are for the quick cluster.
    $display("  port %0d: fill for cluster %0d taken at edge %0d, last beat at edge %0d; full reply taken at edge %0d came back at edge %0d",
             port, quick, taken_at(tied_fill), launch(tied_fill + 1) + 1, taken_at(tied_reply), launch(tied_reply));
    if (taken_at(tied_reply) != taken_at(tied_fill) + 2)
      fail($sformatf("bench: port %0d took the reply for cluster %0d at edge %0d, not at the clk_s edge after the fill at edge %0d",
                     port, quick, taken_at(tied_reply), taken_at(tied_fill)));
    if (launch(tied_fill + 1) < 0 || launch(tied_reply) < 0)
      fail($sformatf("port %0d: the fill taken at edge %0d or the full reply taken at edge %0d never came back", port,
                     taken_at(tied_fill), taken_at(tied_reply)));
    else if (launch(tied_reply) < launch(tied_fill + 1))
      fail($sformatf("port %0d: a full reply for cluster %0d taken at edge %0d came back before the fill taken at edge %0d",
                     port, quick, taken_at(tied_reply), taken_at(tied_fill)));

    // A full reply taken before a fill is written before its sectors, and
    // both are for the quick cluster, so the reply must come back first.
    $display("  port %0d: full reply for cluster %0d taken at edge %0d, came back at edge %0d, first fill sector at edge %0d",
             port, quick, taken_at(older), launch(older), launch(fills[0]));
    if (launch(older) < 0)
      fail($sformatf("port %0d: a full reply taken at edge %0d with its table full never came back", port,
                     taken_at(older)));
    foreach (fills[k])
      if (launch(fills[k]) >= 0 && launch(older) > launch(fills[k]))
        fail($sformatf("port %0d: a fill taken at edge %0d came back before the full reply for cluster %0d taken at edge %0d",
                       port, taken_at(fills[k]), quick, taken_at(older)));

    // A hit taken after the timeout is written after the sector, which is
    // eligible from its write, so no such hit may come back first.
    cycles = launch(partial) + 1 - due;
    passed = 0;
    replies.push_back(later);
    replies.push_back(older);
    foreach (replies[i])
      if (taken_at(replies[i]) > due && launch(replies[i]) >= 0 &&
          (launch(replies[i]) < launch(partial) || launch(partial) < 0))
        passed++;
    $display("  port %0d: sector for cluster %0d timed out at edge %0d, last beat %0d cycles later, %0d hits taken after the timeout came back first",
             port, quick, due, cycles, passed);
    if (launch(partial) < 0)
      fail($sformatf("port %0d: a sector that timed out at edge %0d with its table full never came back", port, due));
    else if (launch(partial) < due || cycles > SECTOR_RETURN_LIMIT)
      fail($sformatf("port %0d: a sector that timed out at edge %0d with its table full came back %0d cycles later, outside 1 to %0d",
                     port, due, cycles, SECTOR_RETURN_LIMIT));
    if (passed > 0)
      fail($sformatf("port %0d: %0d hits taken after the timeout at edge %0d came back before its sector", port, passed,
                     due));
  endtask

  task automatic test_starve();
    full_table_case();
    bank_full_case();
    fork
      aged_ack_case();
      aged_order_case();
    join
    drain(2000);
    stopped_case();
    // Two rounds of four ports. The clusters of a round are disjoint, so no
    // allocator sees two ports and each port keeps the timing of a port alone.
    fork
      fill_order_case(2, 3, 4);
      fill_order_case(3, 1, 6);
      fill_order_case(4, 0, 7);
      fill_order_case(5, 2, 5);
    join
    fork
      fill_order_case(0, 6, 1);
      fill_order_case(1, 7, 0);
      fill_order_case(6, 4, 3);
      fill_order_case(7, 5, 2);
    join
  endtask

  // Each of seven rivals sends one item timed to meet a request of the
  // victim's item, after the victim was granted last. A refused item is
  // eligible again at P+5, so it asks again eight cycles after its last request.
  task automatic seven_rivals(int victim, int cluster);
    int winner;
    int replayed;
    int rivals[$];
    int cycles;
    for (int p = 0; p < PORTS; p++)
      if (p != victim)
        rivals.push_back(p);
    winner = queue_full(victim, cluster);
    wait_returned(winner, 100);
    wait_cycles(10);
    replayed = queue_full(victim, cluster);
    void'(queue_full(rivals[0], cluster));
    wait_taken(replayed, 20);
    for (int r = 1; r < rivals.size(); r++) begin
      wait_until_edge(taken_at(replayed) + 8 * r - 2);
      void'(queue_full(rivals[r], cluster));
    end
    wait_returned(replayed, 200);
    cycles = launch(replayed) + 1 - taken_at(replayed);
    $display("  item of port %0d against seven rivals left %0d cycles after it was taken", victim, cycles);
    if (cycles > HIT_LATENCY_LIMIT + 7 * 8)
      fail($sformatf("a refused item of port %0d waited %0d cycles against seven rivals", victim, cycles));
    drain(500);
  endtask

  // The victim was granted last on the shared cluster, so its
  // acknowledgement is refused when the rival's item asks in the same
  // cycle. Reads to another cluster follow, and a read for the shared
  // cluster arrives after the refusal is known. Reads go first by kind, but
  // that read must wait until the acknowledgement is replayed and granted.
  // One more blocker per round moves the items through the entries.
  localparam int REFUSED_ROUNDS = ENTRIES - 10;

  task automatic refused_ack_rounds(int victim, int rival, int shared, int other);
    int blocked;
    int blocker;
    int ack;
    int rival_item;
    int late_read;
    blocked = (shared + 2) % CLUSTERS;
    queue_config(victim, blocked, 0);
    late_read = queue_full(victim, shared);
    wait_returned(late_read, 100);
    for (int round = 0; round < REFUSED_ROUNDS; round++) begin
      blocker = queue_full(victim, blocked);
      wait_taken(blocker, 40);
      ack = queue_ack(victim, shared);
      rival_item = queue_full(rival, shared);
      for (int i = 0; i < 4; i++)
        void'(queue_full(victim, other));
      late_read = queue_full(victim, shared);
      for (int i = 0; i < 2; i++)
        void'(queue_full(victim, other));
      wait_returned(ack, 200);
      wait_returned(late_read, 200);
      if (launch(rival_item) < 0 || launch(ack) < launch(rival_item) + 8)
        fail($sformatf("bench: port %0d, round %0d: the acknowledgement was not refused", victim, round));
      else if (launch(late_read) < launch(ack))
        fail($sformatf("port %0d, round %0d: a read for cluster %0d taken at edge %0d left at edge %0d, ahead of the refused acknowledgement taken at edge %0d",
                       victim, round, shared, taken_at(late_read), launch(late_read), taken_at(ack)));
      if (errors >= ERROR_LIMIT)
        break;
    end
  endtask

  // The victim was granted last on the cluster, so both rivals are ahead of
  // it. Its two items ask in consecutive slots, each in the same cycle as one
  // rival's item, and both are refused. Only one refused item of a port and
  // cluster may be in flight: the second may be picked only in a slot that
  // begins after the answer to the first, at least three slots after it.
  localparam int REPLAY_GAP_CYCLES = 6;

  task automatic double_refusal(int victim, int cluster, int spacer);
    int primer;
    int older;
    int younger;
    int first_rival_item;
    int second_rival_item;
    primer = queue_full(victim, cluster);
    wait_returned(primer, 100);
    older = queue_full(victim, cluster);
    younger = queue_full(victim, cluster);
    first_rival_item = queue_full((victim + 1) % PORTS, cluster);
    void'(queue_full((victim + 2) % PORTS, spacer));
    second_rival_item = queue_full((victim + 2) % PORTS, cluster);
    wait_returned(older, 200);
    wait_returned(younger, 200);
    wait_returned(first_rival_item, 200);
    wait_returned(second_rival_item, 200);
    if (launch(older) < 0 || launch(younger) < 0)
      return;
    if (launch(older) < launch(first_rival_item) || launch(younger) < launch(second_rival_item))
      fail($sformatf("bench: port %0d, cluster %0d: the two items were not both refused", victim, cluster));
    else if (launch(younger) < launch(older) + REPLAY_GAP_CYCLES)
      fail($sformatf("port %0d, cluster %0d: refused items replayed at edges %0d and %0d, the second while the first was in flight",
                     victim, cluster, launch(older), launch(younger)));
  endtask

  // every port against every cluster, two victims at a time on clusters
  // four apart
  task automatic replay_sweep();
    for (int offset = 0; offset < CLUSTERS; offset++)
      for (int victim = 0; victim < PORTS / 2; victim++) begin
        fork
          double_refusal(victim, (victim + offset) % CLUSTERS, (victim + offset + 2) % CLUSTERS);
          double_refusal(victim + 4, (victim + offset + 4) % CLUSTERS, (victim + offset + 6) % CLUSTERS);
        join
        if (errors >= ERROR_LIMIT)
          return;
      end
  endtask

  task automatic test_contend();
    int streams[PORTS][$];
    int victim;
    int rival;
    int cluster;
    // two groups of four ports, each on one cluster
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < PORTS; p++)
        streams[p].push_back(queue_full(p, p < 4 ? 0 : 4));
    drain(3000);
    for (int p = 0; p < PORTS; p++) begin
      check_order($sformatf("port %0d in a group of four", p), streams[p]);
      streams[p].delete();
    end

    // The counterexample of the replay rule: in each pair one port streams
    // while the other asks every other slot, in both roles and alignments.
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 4; k++) begin
        victim = 2 * k + round % 2;
        rival = 2 * k + 1 - round % 2;
        cluster = 2 * k + 1;
        hit_stride[rival] = 2;
        hit_stride_phase[rival] = round / 2;
        for (int i = 0; i < 40; i++)
          streams[victim].push_back(queue_full(victim, cluster));
        for (int i = 0; i < 20; i++)
          streams[rival].push_back(queue_full(rival, cluster));
      end
      drain(2000);
      for (int p = 0; p < PORTS; p++) begin
        check_order($sformatf("port %0d against a rival every other slot", p), streams[p]);
        streams[p].delete();
        hit_stride[p] = 1;
        hit_stride_phase[p] = 0;
      end
    end

    seven_rivals(0, 1);
    seven_rivals(7, 6);

    // With a limit of one, items to one cluster leave in arrival order
    // while the items around them are freed out of order.
    for (int c = 0; c < CLUSTERS; c++)
      crd_delay[c] = 2;
    for (int p = 0; p < PORTS; p++)
      queue_config(p, p, 1);
    for (int p = 0; p < PORTS; p++)
      wait_port_sent(p, 50);
    wait_cycles(10);
    for (int i = 0; i < 30; i++)
      for (int p = 0; p < PORTS; p++) begin
        streams[p].push_back(queue_full(p, p));
        void'(queue_full(p, (p + 1 + rnd.below(CLUSTERS - 1)) % CLUSTERS));
        void'(queue_full(p, (p + 1 + rnd.below(CLUSTERS - 1)) % CLUSTERS));
        if (i % 3 == 0)
          void'(queue_fill(p, (p + 1 + rnd.below(CLUSTERS - 1)) % CLUSTERS));
      end
    drain(4000);
    for (int p = 0; p < PORTS; p++) begin
      check_order($sformatf("port %0d to its own cluster at a limit of one", p), streams[p], 0);
      queue_config(p, p, CREDIT_LIMIT_RESET);
    end
    drain(200);

    fork
      refused_ack_rounds(0, 1, 0, 1);
      refused_ack_rounds(2, 3, 2, 3);
      refused_ack_rounds(4, 5, 4, 5);
      refused_ack_rounds(6, 7, 6, 7);
    join
    for (int p = 0; p < PORTS; p += 2)
      queue_config(p, (p + 2) % CLUSTERS, CREDIT_LIMIT_RESET);
    drain(2000);

    replay_sweep();
    drain(500);
  endtask

  task automatic wrong_div_pulse(int offset);
    int at;
    at = cycle + 3;
    while ((at - div_edge) % 4 != offset)
      at++;
    div_pulses.push_back(at);
    $display("  div_sync pulse at edge %0d, %0d edges off the clk_f phase", at, offset);
  endtask

  task automatic test_divsync();
    for (int p = 0; p < PORTS; p++)
      queue_mixed(p, 150, ALL_CLUSTERS, 15, 25, 5, 45);
    wait_cycles(100);
    wrong_div_pulse(1);
    wait_cycles(120);
    wrong_div_pulse(2);
    wait_cycles(120);
    wrong_div_pulse(3);
    drain(3000);
  endtask

  // Eight clk_x resets in full sectors from every port that keep every
  // cluster port busy, asserted at each clk_x edge of the clk_f period and
  // against both slot phases. The release of each round sets the slot phase
  // of the next. Every item that starts must arrive whole.
  localparam int RESET_ROUNDS = 8;

  task automatic return_reset_case();
    int spread[PORTS];
    int first_parity;
    int last_start;
    int last_busy;
    int tail;
    int previous;
    for (int c = 0; c < CLUSTERS; c++)
      crd_delay[c] = 6;
    for (int p = 0; p < PORTS; p++)
      spread[p] = 0;
    first_parity = (x_release - div_edge) % 2;
    last_start = -1;
    last_busy = -1;
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      for (int p = 0; p < PORTS; p++)
        while (hit_queue[p].size() < 100) begin
          void'(queue_full(p, (p + spread[p]) % CLUSTERS));
          spread[p]++;
        end
      wait_cycles(60);
      while ((cycle + 1 - div_edge) % 4 != round % 4)
        @(posedge clk_x);
      tail = reset_tail_items;
      previous = x_release;
      hold_x = 1'b1;
      wait_cycles(16 + round % 3);
      while ((cycle + 1 - div_edge) % 2 != (first_parity + (round + 1) / 4) % 2)
        @(posedge clk_x);
      hold_x = 1'b0;
      $display("  clk_x reset at edge %0d, slot phase %0d: %0d items completed in it, last beat 0 at its edge %0d, last beat at %0d",
               x_assert, (x_assert - previous) % 2, reset_tail_items - tail, reset_last_start, reset_last_busy);
      if (reset_tail_items == tail)
        fail($sformatf("bench: no item was completed in the clk_x reset at edge %0d", x_assert));
      if (reset_last_start > last_start)
        last_start = reset_last_start;
      if (reset_last_busy > last_busy)
        last_busy = reset_last_busy;
    end
    for (int p = 0; p < PORTS; p++)
      hit_queue[p].delete();
    drain(1000);
    $display("  over %0d resets: last beat 0 at edge %0d of the reset, last non-zero beat at edge %0d",
             RESET_ROUNDS, last_start, last_busy);
  endtask

  task automatic test_reset_x();
    // settings that the reset must return to their reset values
    queue_config(0, REG_OPEN_TIMEOUT, 0);
    queue_config(1, 2, 3);
    for (int p = 0; p < PORTS; p++) begin
      wait_port_sent(p, 50);
      queue_mixed(p, 120, ALL_CLUSTERS, 10, 20, 5, 15);
    end
    // two ports keep their fill credits to spend during the reset
    fill_pause[3] = 1'b1;
    fill_pause[6] = 1'b1;
    crd_hold[4] = 1'b1;
    crd_hold[5] = 1'b1;
    wait_cycles(80 + rnd.below(20));
    if (mc_credits[3] != FILL_DEPTH || mc_credits[6] != FILL_DEPTH)
      fail("bench: ports 3 and 6 do not hold both fill credits before the reset");
    hold_x = 1'b1;
    wait_cycles(2);
    void'(queue_fill(3, 2));
    void'(queue_fill(3, 5));
    void'(queue_fill(6, 1));
    void'(queue_fill(6, 7));
    wait_until_edge(x_assert + 12);
    wrong_div_pulse(1);
    wait_until_edge(x_assert + 16);
    fill_pause[3] = 1'b0;
    fill_pause[6] = 1'b0;
    crd_hold[4] = 1'b0;
    crd_hold[5] = 1'b0;
    wait_until_edge(x_assert + 39);
    // a credit in the first cycle after the release, at a count of zero, is ignored
    crd_spurious_port[7] = 2;
    crd_spurious[7] = cycle + 1;
    hold_x = 1'b0;
    note_first_hits(cycle + 1);
    drain(4000);
    count_case(1, 2, CREDIT_LIMIT_RESET);
    count_case(2, 7, CREDIT_LIMIT_RESET);
    count_case(4, 4, CREDIT_LIMIT_RESET);
    begin
      int serial;
      serial = queue_partial(0, 1, next_partial_tag(0), random_mask());
      wait_returned(serial, 100);
      check_timeout(serial, OPEN_TIMEOUT_RESET);
    end
    return_reset_case();
  endtask

  // Items from port 2 to cluster 1 wait on its credits while the reset runs.
  // A credit returned in the first cycle after the release lets the next one go.
  int first_serials[10];

  task automatic first_credit_case();
    hold_credits(1);
    for (int i = 0; i < 10; i++)
      first_serials[i] = queue_full(2, 1);
  endtask

  task automatic check_first_credit(int at);
    wait_returned(first_serials[8], 40);
    if (launch(first_serials[8]) - 4 - at > CREDIT_LATENCY_LIMIT)
      fail($sformatf("a credit returned in the first cycle after the release took %0d cycles",
                     launch(first_serials[8]) - 4 - at));
    crd_force[1] = -1;
    crd_hold[1] = 1'b0;
  endtask

  // A clk_s reset alone, asserted on a clk_x edge of the given clk_s phase
  // while every port is open, so that each port must close hit_ready through
  // its own synchronizer within the closing time, and open again after the
  // release while its slice keeps hit_valid high.
  task automatic s_reset_round(int phase, int length);
    int start;
    start = cycle;
    while ((hit_ready !== '1 || (cycle + 1 - div_edge) % 2 != phase) && cycle - start < 100)
      @(posedge clk_x);
    if (hit_ready !== '1)
      fail($sformatf("bench: hit_ready %b, not every port open before the clk_s reset", hit_ready));
    hold_s = 1'b1;
    wait_cycles(length);
    hold_s = 1'b0;
    wait_cycles(REOPEN_CYCLES + 1);
  endtask

  task automatic test_reset_s();
    int at;
    queue_config(4, 6, 2);
    wait_port_sent(4, 50);
    first_credit_case();
    for (int p = 0; p < PORTS; p++)
      if (p != 2)
        queue_mixed(p, 100, BUT_CLUSTER_1, 10, 20, 5, 15);
    wait_cycles(60 + rnd.below(20));
    hold_s = 1'b1;
    // s_assert is taken when the pin falls, at the next falling edge
    wait_cycles(1);
    wait_until_edge(s_assert + 29);
    at = cycle + 1;
    crd_force[1] = at;
    hold_s = 1'b0;
    note_first_hits(at);
    check_first_credit(at);
    drain(4000);
    count_case(4, 6, 2);
    queue_config(4, 6, CREDIT_LIMIT_RESET);

    // four more clk_s resets in a stream of hits on every port, at both
    // phases of clk_s and with the shortest hold and longer ones
    for (int p = 0; p < PORTS; p++)
      queue_mixed(p, 140, ALL_CLUSTERS, 10, 20, 5, 10);
    wait_cycles(30);
    for (int round = 0; round < 4; round++)
      s_reset_round(round % 2, 16 + round);
    drain(3000);
  endtask

  task automatic test_reset_f();
    int at;
    int hits_before;
    int hits_during;
    first_credit_case();
    for (int p = 0; p < PORTS; p++) begin
      if (p != 2)
        queue_mixed(p, 100, BUT_CLUSTER_1, 10, 20, 5, 0);
      for (int i = 0; i < 16; i++)
        void'(queue_fill(p, p == 2 ? 0 : random_cluster(BUT_CLUSTER_1)));
    end
    wait_cycles(60 + rnd.below(20));
    hold_f = 1'b1;
    wait_cycles(1);
    hits_before = 0;
    foreach (hits_taken[p])
      hits_before += hits_taken[p];
    wait_until_edge(f_assert + 29);
    hits_during = -hits_before;
    foreach (hits_taken[p])
      hits_during += hits_taken[p];
    if (hits_during == 0)
      fail("no hit was taken during a clk_f reset");
    at = cycle + 1;
    crd_force[1] = at;
    hold_f = 1'b0;
    check_first_credit(at);
    drain(4000);

    // Three more clk_f resets at each clk_x edge of the clk_f period, while
    // the fill buffer drains a sector at a time into a full entry table, so
    // that some fills leave the buffer in the cycles after the reset and the
    // credits that they free must be held back within the closing time.
    // Each port gets its own credit delay, so the ports drain out of step.
    for (int c = 0; c < CLUSTERS; c++)
      crd_delay[c] = 40 + 9 * c;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 100; i++)
        void'(queue_full(p, p));
      for (int i = 0; i < 80; i++)
        void'(queue_fill(p, p));
    end
    wait_cycles(400);
    for (int round = 0; round < 12; round++) begin
      while ((cycle + 1 - div_edge) % 4 != round % 4)
        @(posedge clk_x);
      hold_f = 1'b1;
      wait_cycles(20 + round);
      hold_f = 1'b0;
      wait_cycles(GRANT_CYCLES + 4);
    end
    for (int c = 0; c < CLUSTERS; c++)
      crd_delay[c] = 2;
    drain(6000);
  endtask

  // main

  initial begin
    int hash;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    hash = 0;
    for (int i = 0; i < test_name.len(); i++)
      hash = hash * 31 + int'(test_name[i]);
    rnd = new(seed * 7919 + hash);
    sb = new;
    credits = new;
    init_state();
    started = 1'b1;
    power_on();
    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "partial": test_partial();
      "config": test_config();
      "starve": test_starve();
      "contend": test_contend();
      "divsync": test_divsync();
      "reset_x": test_reset_x();
      "reset_s": test_reset_s();
      "reset_f": test_reset_f();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
