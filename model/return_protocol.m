-- read return protocol between two partitions, the top's read registers and
-- allocator, and one cluster: reads, grants, refusals, replay, credits and
-- the clk_x reset, as messages in any order

const
  PORTS: 2;
  ENTRIES: 2;
  LIMIT: 1;

type
  port_t: 0..PORTS-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..LIMIT;
  entry_state_t: enum { free, waiting, in_flight };
  answer_t: enum { none, grant, refuse };

  entry_rec: record
    state: entry_state_t;
    generation: boolean;
  end;

  read_rec: record
    full: boolean;
    entry: entry_t;
    generation: boolean;
  end;

  answer_rec: record
    kind: answer_t;
    entry: entry_t;
  end;

var
  entries: array [port_t] of array [entry_t] of entry_rec;
  count: array [port_t] of count_t;
  read_reg: array [port_t] of read_rec;
  answer: array [port_t] of answer_rec;
  cluster_buffer: array [port_t] of 0..LIMIT;
  credit_wire: array [port_t] of 0..LIMIT;
  delivered: array [port_t] of array [entry_t] of boolean;
  seen_generation: array [port_t] of array [entry_t] of boolean;
  top_in_reset: boolean;
  port_in_reset: boolean;
  resets_left: 0..1;

procedure clear_port(p: port_t);
begin
  for e: entry_t do
    entries[p][e].state := free;
    delivered[p][e] := false;
  end;
  count[p] := 0;
end;

procedure clear_top(p: port_t);
begin
  read_reg[p].full := false;
  undefine read_reg[p].entry;
  undefine read_reg[p].generation;
  answer[p].kind := none;
  undefine answer[p].entry;
  credit_wire[p] := 0;
  cluster_buffer[p] := 0;
end;

function in_flight_count(p: port_t): 0..ENTRIES;
var total: 0..ENTRIES;
begin
  total := 0;
  for e: entry_t do
    if entries[p][e].state = in_flight then
      total := total + 1;
    end;
  end;
  return total;
end;

startstate
  for p: port_t do
    for e: entry_t do
      entries[p][e].generation := false;
      seen_generation[p][e] := false;
    end;
    clear_port(p);
    clear_top(p);
  end;
  top_in_reset := false;
  port_in_reset := false;
  resets_left := 1;
endstartstate

-- a reply is written to a free entry; the generation bit tells a new item
-- from a replayed one
ruleset p: port_t; e: entry_t do
  rule "write entry"
    !port_in_reset & entries[p][e].state = free
  ==>
  begin
    entries[p][e].state := waiting;
    entries[p][e].generation := !entries[p][e].generation;
    delivered[p][e] := false;
  endrule;
endruleset;

-- pick: one read per port at a time, under the cluster's credit
ruleset p: port_t; e: entry_t do
  rule "pick"
    !port_in_reset & entries[p][e].state = waiting & count[p] < LIMIT
    & !read_reg[p].full & answer[p].kind = none
  ==>
  begin
    entries[p][e].state := in_flight;
    count[p] := count[p] + 1;
    if !top_in_reset then
      read_reg[p].full := true;
      read_reg[p].entry := e;
      read_reg[p].generation := entries[p][e].generation;
    end;
  endrule;
endruleset;

-- allocation: any one requester wins, every other is refused
ruleset winner: port_t do
  rule "allocate"
    !top_in_reset & read_reg[winner].full
  ==>
  begin
    for p: port_t do
      if read_reg[p].full then
        answer[p].entry := read_reg[p].entry;
        if p = winner then
          answer[p].kind := grant;
          assert cluster_buffer[p] < LIMIT "cluster buffer overflow";
          cluster_buffer[p] := cluster_buffer[p] + 1;
          assert seen_generation[p][read_reg[p].entry] != read_reg[p].generation "item delivered twice";
          seen_generation[p][read_reg[p].entry] := read_reg[p].generation;
        else
          answer[p].kind := refuse;
        end;
        read_reg[p].full := false;
        undefine read_reg[p].entry;
        undefine read_reg[p].generation;
      end;
    end;
  endrule;
endruleset;

-- the partition takes the answer
ruleset p: port_t do
  rule "take answer"
    !port_in_reset & answer[p].kind != none
  ==>
  var e: entry_t;
  begin
    e := answer[p].entry;
    assert entries[p][e].state = in_flight "answer for an entry that is not in flight";
    if answer[p].kind = grant then
      entries[p][e].state := free;
      delivered[p][e] := true;
    else
      entries[p][e].state := waiting;
      assert count[p] > 0 "refusal with no credit spent";
      count[p] := count[p] - 1;
    end;
    answer[p].kind := none;
    undefine answer[p].entry;
  endrule;
endruleset;

-- the cluster drains its buffer and returns a credit
ruleset p: port_t do
  rule "cluster drains"
    !top_in_reset & cluster_buffer[p] > 0 & credit_wire[p] < LIMIT
  ==>
  begin
    cluster_buffer[p] := cluster_buffer[p] - 1;
    credit_wire[p] := credit_wire[p] + 1;
  endrule;
endruleset;

ruleset p: port_t do
  rule "credit returns"
    !top_in_reset & !port_in_reset & credit_wire[p] > 0
  ==>
  begin
    credit_wire[p] := credit_wire[p] - 1;
    assert count[p] > 0 "credit returned while nothing is outstanding";
    count[p] := count[p] - 1;
  endrule;
endruleset;

-- clk_x reset: the top and the clusters enter it first, the partitions
-- follow once their hit port has closed; the top also leaves it first.
-- one reset per run, so that it cannot stand in for progress
rule "top enters reset"
  !top_in_reset & !port_in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  top_in_reset := true;
  for p: port_t do
    clear_top(p);
  end;
endrule;

rule "partitions enter reset"
  top_in_reset & !port_in_reset
==>
begin
  port_in_reset := true;
  for p: port_t do
    clear_port(p);
  end;
endrule;

rule "top leaves reset"
  top_in_reset & port_in_reset
==>
begin
  top_in_reset := false;
endrule;

rule "partitions leave reset"
  !top_in_reset & port_in_reset
==>
begin
  port_in_reset := false;
  for p: port_t do
    for e: entry_t do
      seen_generation[p][e] := entries[p][e].generation;
    end;
  end;
endrule;

invariant "outstanding within the limit"
  forall p: port_t do
    count[p] <= LIMIT
  end;

invariant "every outstanding item is accounted for"
  top_in_reset | port_in_reset |
  forall p: port_t do
    count[p] = in_flight_count(p) - (answer[p].kind = grant ? 1 : 0)
               + cluster_buffer[p] + credit_wire[p]
  end;

invariant "an answer names an entry in flight"
  port_in_reset |
  forall p: port_t do
    answer[p].kind = none | entries[p][answer[p].entry].state = in_flight
  end;

liveness "port 0 can drain its entries"
  forall e: entry_t do entries[0][e].state = free end;
