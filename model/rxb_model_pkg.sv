package rxb_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // sizes
  localparam int PORTS = 8;
  localparam int CLUSTERS = 8;
  localparam int ENTRIES = 128;
  localparam int FILL_DEPTH = 2;
  localparam int SECTOR_BYTES = 32;
  localparam int AGE_TICK_CYCLES = 4;

  // header kinds
  localparam int KIND_READ = 0;
  localparam int KIND_ACK = 1;
  localparam int KIND_CONFIG = 2;
  localparam int KIND_RESERVED = 3;

  // configuration registers
  localparam int REG_AGE_THRESHOLD = 8;
  localparam int REG_OPEN_TIMEOUT = 9;
  localparam int CREDIT_LIMIT_RESET = 8;
  localparam int AGE_THRESHOLD_RESET = 64;
  localparam int OPEN_TIMEOUT_RESET = 32;

  // A limit write is used by picks that begin three cycles after the packet
  // is moved into clk_x. Arrivals up to this many cycles after the take may
  // still have been picked under the old limit.
  localparam int CONFIG_SETTLE_CYCLES = 16;

  // what the model does with a hit packet when the slice sees it taken
  localparam int ACT_FULL = 0;
  localparam int ACT_ACK = 1;
  localparam int ACT_PARTIAL = 2;
  localparam int ACT_CONFIG = 3;
  localparam int ACT_DROP = 4;

  typedef struct {
    logic [15:0] header;
    logic [255:0] data;
    logic [31:0] mask;
    int serial;
    int action;
    int reply;
  } hit_packet_t;

  typedef struct {
    logic [15:0] header;
    logic [511:0] data;
    int serial;
  } fill_packet_t;

  typedef struct {
    int port;
    int cluster;
    bit full;
    logic [10:0] tag;
    logic [31:0] mask;
    logic [255:0] data;
  } return_item_t;

  typedef struct packed {
    logic [19:0] side1;
    logic [127:0] data1;
    logic [19:0] side0;
    logic [127:0] data0;
  } beats_t;

  // packet formats

  function automatic logic [15:0] make_header(int kind, int cluster, int tag);
    return {2'(kind), 3'(cluster), 11'(tag)};
  endfunction

  function automatic logic [10:0] fill_tag(logic [10:0] tag, int sector);
    return {tag[10:1], 1'(sector)};
  endfunction

  function automatic int header_cluster(logic [15:0] header);
    return int'(header[13:11]);
  endfunction

  function automatic logic [10:0] header_tag(logic [15:0] header);
    return header[10:0];
  endfunction

  // return format

  function automatic int lowest_clear_byte(logic [31:0] mask);
    for (int b = 0; b < SECTOR_BYTES; b++)
      if (!mask[b])
        return b;
    return -1;
  endfunction

  function automatic beats_t encode(return_item_t item);
    beats_t beats;
    logic [255:0] data;
    int slot;
    data = '0;
    if (item.full) begin
      data = item.data;
    end else begin
      for (int b = 0; b < SECTOR_BYTES; b++)
        if (item.mask[b])
          data[8*b +: 8] = item.data[8*b +: 8];
      slot = lowest_clear_byte(item.mask);
      if (slot >= 0)
        data[8*slot +: 8] = item.tag[10:3];
    end
    beats.data0 = data[127:0];
    beats.data1 = data[255:128];
    if (item.full) begin
      beats.side0 = {4'b0, item.tag, 3'(item.port), 1'b1, 1'b1};
      beats.side1 = '0;
    end else begin
      beats.side0 = {item.mask[14:0], 3'(item.port), 1'b0, 1'b1};
      beats.side1 = {item.tag[2:0], item.mask[31:15]};
    end
    return beats;
  endfunction

  function automatic return_item_t decode(int cluster, beats_t beats);
    return_item_t item;
    int slot;
    item.cluster = cluster;
    item.port = int'(beats.side0[4:2]);
    item.full = beats.side0[1];
    item.data = {beats.data1, beats.data0};
    if (item.full) begin
      item.mask = '1;
      item.tag = beats.side0[15:5];
    end else begin
      item.mask = {beats.side1[16:0], beats.side0[19:5]};
      slot = lowest_clear_byte(item.mask);
      item.tag[2:0] = beats.side1[19:17];
      item.tag[10:3] = (slot >= 0) ? item.data[8*slot +: 8] : 8'h00;
    end
    return item;
  endfunction

  // Decoding and encoding again must give the beats back. That covers the
  // zero bytes, the tag byte, the zero beat 1 of a full sector and its
  // unused tag bits.
  function automatic string format_error(return_item_t item, beats_t beats);
    beats_t expected;
    if ($isunknown(beats))
      return "unknown bits in the beats";
    if (!item.full && item.mask == '1)
      return "sector with every byte carried but the full flag clear";
    expected = encode(item);
    if (expected.side0 !== beats.side0)
      return $sformatf("beat 0 sideband %05h, expected %05h", beats.side0, expected.side0);
    if (expected.side1 !== beats.side1)
      return $sformatf("beat 1 sideband %05h, expected %05h", beats.side1, expected.side1);
    if (expected.data0 !== beats.data0 || expected.data1 !== beats.data1)
      return $sformatf("bytes outside the mask are not zero apart from the tag byte: %064h",
                       {beats.data1, beats.data0});
    return "";
  endfunction

  function automatic string item_text(return_item_t item);
    if (item.full)
      return $sformatf("full sector port %0d cluster %0d tag %03h", item.port, item.cluster, item.tag);
    if (item.mask == '0)
      return $sformatf("acknowledgement port %0d cluster %0d tag %03h", item.port, item.cluster, item.tag);
    return $sformatf("partial sector port %0d cluster %0d tag %03h mask %08h",
                     item.port, item.cluster, item.tag, item.mask);
  endfunction

  // random numbers, the same in every simulator

  class rxb_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'h9e37_79b9 ^ 32'(seed);
      if (state == 0)
        state = 32'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int count);
      logic [31:0] value;
      value = next();
      return int'(value % 32'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // Partial replies of one (port, cluster, tag). Byte b of reply i carries
  // seed + 29*i + 7*b, so a returned byte names the reply that wrote it.
  // The sender keeps one byte of every reply that is not yet returned clear
  // of later replies, so every reply of a returned sector shows in its bytes.

  class partial_key;
    int port;
    int cluster;
    logic [10:0] tag;
    logic [7:0] seed;
    logic [31:0] masks[$];
    logic [255:0] datas[$];
    logic [31:0] visible[$];
    int serials[$];
    bit taken[$];
    bit returned[$];
    bit lossable[$];
    int taken_edge[$];

    function new(int key_port, int key_cluster, logic [10:0] key_tag, logic [7:0] key_seed);
      port = key_port;
      cluster = key_cluster;
      tag = key_tag;
      seed = key_seed;
    endfunction

    function bit mask_safe(logic [31:0] mask);
      if (mask == '0 || mask == '1)
        return 0;
      for (int i = 0; i < masks.size(); i++)
        if (!returned[i] && (visible[i] & ~mask) == '0)
          return 0;
      return 1;
    endfunction

    function int add(logic [31:0] mask, int serial, logic [255:0] filler);
      int index;
      logic [255:0] data;
      index = masks.size();
      data = filler;
      for (int b = 0; b < SECTOR_BYTES; b++)
        if (mask[b])
          data[8*b +: 8] = seed + 8'(29 * index) + 8'(7 * b);
      for (int i = 0; i < index; i++)
        visible[i] = visible[i] & ~mask;
      masks.push_back(mask);
      datas.push_back(data);
      visible.push_back(mask);
      serials.push_back(serial);
      taken.push_back(1'b0);
      returned.push_back(1'b0);
      lossable.push_back(1'b0);
      taken_edge.push_back(-1);
      return index;
    endfunction

    function void take(int index, int at, bit may_be_lost);
      taken[index] = 1'b1;
      taken_edge[index] = at;
      lossable[index] = may_be_lost;
    endfunction

    // A returned sector is a run of consecutive replies that are taken and
    // not yet returned. Its mask is their union and each byte holds the
    // latest reply that carries it.
    function string match(logic [31:0] mask, logic [255:0] data, output int first, output int last);
      int source;
      int latest;
      logic [31:0] union_mask;
      first = masks.size();
      last = -1;
      for (int b = 0; b < SECTOR_BYTES; b++) begin
        if (!mask[b])
          continue;
        source = -1;
        for (int i = 0; i < masks.size(); i++)
          if (taken[i] && !returned[i] && masks[i][b] && datas[i][8*b +: 8] === data[8*b +: 8])
            source = i;
        if (source < 0)
          return $sformatf("byte %0d (%02h) was never sent or was returned before", b, data[8*b +: 8]);
        if (source < first)
          first = source;
        if (source > last)
          last = source;
      end
      if (last < 0)
        return "no byte carried";
      union_mask = '0;
      for (int i = first; i <= last; i++) begin
        if (!taken[i] || returned[i])
          return $sformatf("replies %0d to %0d were not merged in order", first, last);
        union_mask = union_mask | masks[i];
      end
      if (union_mask != mask)
        return $sformatf("mask %08h, but replies %0d to %0d carry %08h", mask, first, last, union_mask);
      for (int b = 0; b < SECTOR_BYTES; b++) begin
        if (!mask[b])
          continue;
        latest = -1;
        for (int i = first; i <= last; i++)
          if (masks[i][b])
            latest = i;
        if (datas[latest][8*b +: 8] !== data[8*b +: 8])
          return $sformatf("byte %0d holds an earlier reply than reply %0d", b, latest);
      end
      for (int i = first; i <= last; i++)
        returned[i] = 1'b1;
      return "";
    endfunction

    function int waiting(bit count_lossable);
      int count;
      count = 0;
      for (int i = 0; i < masks.size(); i++)
        if (taken[i] && !returned[i] && (count_lossable || !lossable[i]))
          count++;
      return count;
    endfunction
  endclass

  class expect_item;
    int serial;
    int port;
    int cluster;
    logic [10:0] tag;
    logic [255:0] data;
    int taken_edge;
    bit lossable;
    bit fill;
    int fill_order;
  endclass

  // scoreboard

  class rxb_scoreboard;
    expect_item fulls[PORTS*CLUSTERS][$];
    expect_item acks[PORTS*CLUSTERS][$];
    partial_key keys[int];
    int launch_of[int];
    bit full_of[int];
    int returned_items;
    int replies_returned;

    function new();
      returned_items = 0;
    endfunction

    function int key_id(int port, int cluster, logic [10:0] tag);
      return (port << 14) | (cluster << 11) | int'(tag);
    endfunction

    function partial_key key(int port, int cluster, logic [10:0] tag);
      int id;
      id = key_id(port, cluster, tag);
      if (!keys.exists(id))
        keys[id] = new(port, cluster, tag, 8'(id * 37 + 11));
      return keys[id];
    endfunction

    function void expect_full(int serial, int port, int cluster, logic [10:0] tag, logic [255:0] data,
                              int at, bit may_be_lost, bit fill, int fill_order);
      expect_item item;
      item = new;
      item.serial = serial;
      item.port = port;
      item.cluster = cluster;
      item.tag = tag;
      item.data = data;
      item.taken_edge = at;
      item.lossable = may_be_lost;
      item.fill = fill;
      item.fill_order = fill_order;
      fulls[port*CLUSTERS + cluster].push_back(item);
    endfunction

    function void expect_ack(int serial, int port, int cluster, logic [10:0] tag, int at, bit may_be_lost);
      expect_item item;
      item = new;
      item.serial = serial;
      item.port = port;
      item.cluster = cluster;
      item.tag = tag;
      item.data = '0;
      item.taken_edge = at;
      item.lossable = may_be_lost;
      item.fill = 1'b0;
      item.fill_order = -1;
      acks[port*CLUSTERS + cluster].push_back(item);
    endfunction

    function void note(int serial, int launch, bit full);
      launch_of[serial] = launch;
      full_of[serial] = full;
    endfunction

    function string check(return_item_t item, int launch);
      int slot;
      int id;
      int first;
      int last;
      string message;
      partial_key entry;
      slot = item.port * CLUSTERS + item.cluster;
      id = key_id(item.port, item.cluster, item.tag);
      returned_items++;
      replies_returned = 1;
      if (item.full) begin
        for (int i = 0; i < fulls[slot].size(); i++)
          if (fulls[slot][i].tag == item.tag && fulls[slot][i].data === item.data) begin
            note(fulls[slot][i].serial, launch, 1'b1);
            fulls[slot].delete(i);
            return "";
          end
        if (!keys.exists(id))
          return "matches no sector that was sent or it was returned before";
      end else if (item.mask == '0) begin
        for (int i = 0; i < acks[slot].size(); i++)
          if (acks[slot][i].tag == item.tag) begin
            note(acks[slot][i].serial, launch, 1'b0);
            acks[slot].delete(i);
            return "";
          end
        return "matches no acknowledgement that was sent or it was returned before";
      end else if (!keys.exists(id)) begin
        return "matches no partial reply that was sent";
      end
      entry = keys[id];
      message = entry.match(item.mask, item.data, first, last);
      if (message != "")
        return message;
      for (int i = first; i <= last; i++)
        note(entry.serials[i], launch, item.full);
      replies_returned = last - first + 1;
      return "";
    endfunction

    // everything not yet returned may be lost (a clk_x reset)
    function void all_may_be_lost();
      partial_key entry;
      for (int s = 0; s < PORTS*CLUSTERS; s++) begin
        for (int i = 0; i < fulls[s].size(); i++)
          fulls[s][i].lossable = 1'b1;
        for (int i = 0; i < acks[s].size(); i++)
          acks[s][i].lossable = 1'b1;
      end
      foreach (keys[id]) begin
        entry = keys[id];
        for (int i = 0; i < entry.masks.size(); i++)
          if (entry.taken[i] && !entry.returned[i])
            entry.lossable[i] = 1'b1;
      end
    endfunction

    // fills of one port from the given order on may still be in the fill buffer
    function void fills_may_be_lost(int port, int from_order);
      for (int c = 0; c < CLUSTERS; c++)
        for (int i = 0; i < fulls[port*CLUSTERS + c].size(); i++)
          if (fulls[port*CLUSTERS + c][i].fill && fulls[port*CLUSTERS + c][i].fill_order >= from_order)
            fulls[port*CLUSTERS + c][i].lossable = 1'b1;
    endfunction

    function int waiting(bit count_lossable);
      int count;
      count = 0;
      for (int s = 0; s < PORTS*CLUSTERS; s++) begin
        for (int i = 0; i < fulls[s].size(); i++)
          if (count_lossable || !fulls[s][i].lossable)
            count++;
        for (int i = 0; i < acks[s].size(); i++)
          if (count_lossable || !acks[s][i].lossable)
            count++;
      end
      foreach (keys[id])
        count += keys[id].waiting(count_lossable);
      return count;
    endfunction

    function void list_missing(int limit);
      int shown;
      partial_key entry;
      shown = 0;
      for (int s = 0; s < PORTS*CLUSTERS; s++) begin
        for (int i = 0; i < fulls[s].size(); i++)
          if (!fulls[s][i].lossable && shown < limit) begin
            $display("  missing %s sector: serial %0d port %0d cluster %0d tag %03h taken at edge %0d",
                     fulls[s][i].fill ? "fill" : "full", fulls[s][i].serial, fulls[s][i].port,
                     fulls[s][i].cluster, fulls[s][i].tag, fulls[s][i].taken_edge);
            shown++;
          end
        for (int i = 0; i < acks[s].size(); i++)
          if (!acks[s][i].lossable && shown < limit) begin
            $display("  missing acknowledgement: serial %0d port %0d cluster %0d tag %03h taken at edge %0d",
                     acks[s][i].serial, acks[s][i].port, acks[s][i].cluster, acks[s][i].tag,
                     acks[s][i].taken_edge);
            shown++;
          end
      end
      foreach (keys[id]) begin
        entry = keys[id];
        for (int i = 0; i < entry.masks.size(); i++)
          if (entry.taken[i] && !entry.returned[i] && !entry.lossable[i] && shown < limit) begin
            $display("  missing partial reply: serial %0d port %0d cluster %0d tag %03h mask %08h taken at edge %0d",
                     entry.serials[i], entry.port, entry.cluster, entry.tag, entry.masks[i],
                     entry.taken_edge[i]);
            shown++;
          end
      end
    endfunction
  endclass

  // Credit accounting as the clusters see it. A cluster never holds more
  // than its port has picked, so its count after an arrival must be within
  // the limit.
  //
  // While all entries of a partition are taken, a cluster at a limit of 0 is
  // picked as under a limit of 1. The entries are not visible at the pins, so
  // they are bounded from above by the replies and fill sectors that the port
  // took, less the replies that left PICK_WINDOW or more cycles before the
  // item judged, which was picked four cycles before it left.
  localparam int PICK_WINDOW = 8;

  class credit_model;
    int count[PORTS][CLUSTERS];
    int limit_before[PORTS][CLUSTERS];
    int limit_after[PORTS][CLUSTERS];
    int change_edge[PORTS][CLUSTERS];
    int held[PORTS];
    int recent[PORTS][$];

    function new();
      clear();
      restart_entries(0);
    endfunction

    function void clear();
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < CLUSTERS; c++) begin
          count[p][c] = 0;
          limit_before[p][c] = CREDIT_LIMIT_RESET;
          limit_after[p][c] = CREDIT_LIMIT_RESET;
          change_edge[p][c] = -1000000;
        end
    endfunction

    function void restart_entries(int kept);
      for (int p = 0; p < PORTS; p++) begin
        held[p] = kept;
        recent[p].delete();
      end
    endfunction

    function void take(int port, int entries);
      held[port] += entries;
    endfunction

    function int entries_bound(int port, int at);
      int bound;
      bound = held[port];
      foreach (recent[port][i])
        if (recent[port][i] > at - PICK_WINDOW)
          bound++;
      return bound;
    endfunction

    function int allowed(int port, int cluster, int at);
      if (at >= change_edge[port][cluster] + CONFIG_SETTLE_CYCLES)
        return limit_after[port][cluster];
      if (limit_before[port][cluster] > limit_after[port][cluster])
        return limit_before[port][cluster];
      return limit_after[port][cluster];
    endfunction

    function void set_limit(int port, int cluster, int value, int at);
      limit_before[port][cluster] = allowed(port, cluster, at);
      limit_after[port][cluster] = value;
      change_edge[port][cluster] = at;
    endfunction

    // an item that carries several merged replies frees one entry for each
    function string arrive(int port, int cluster, int at, int replies);
      int limit;
      limit = allowed(port, cluster, at);
      if (limit == 0 && entries_bound(port, at) >= ENTRIES)
        limit = 1;
      held[port] -= replies;
      while (recent[port].size() > 0 && recent[port][0] <= at - PICK_WINDOW)
        void'(recent[port].pop_front());
      for (int i = 0; i < replies; i++)
        recent[port].push_back(at);
      count[port][cluster]++;
      if (count[port][cluster] > limit)
        return $sformatf("port %0d has %0d items out to cluster %0d, limit %0d",
                         port, count[port][cluster], cluster, limit);
      return "";
    endfunction

    function void give_back(int port, int cluster);
      if (count[port][cluster] > 0)
        count[port][cluster]--;
    endfunction

    function int total();
      int sum;
      sum = 0;
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < CLUSTERS; c++)
          sum += count[p][c];
      return sum;
    endfunction
  endclass

endpackage
