-- the return path cycle by cycle: two partitions on one slot phase, one
-- cluster, the two-cycle pick with its credit bypass, the read and answer
-- pipeline (P to P+5), the least-recently-granted allocator, the beat-1
-- refusal, and the credit loop through the north pin register

const
  ENTRIES: 2;
  LIMIT: 2;
  ALIGNED: true;
  REPLAY_RULE: true;

type
  port_t: 0..1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..LIMIT;
  entry_state_t: enum { free, waiting, in_flight };

  entry_rec: record
    state: entry_state_t;
    generation: boolean;
    refusals: 0..3;
  end;

  stage_rec: record
    valid: boolean;
    entry: entry_t;
    generation: boolean;
  end;

  answer_rec: record
    valid: boolean;
    grant: boolean;
    entry: entry_t;
  end;

var
  entries: array [port_t] of array [entry_t] of entry_rec;
  older: array [port_t] of entry_t;
  count: array [port_t] of count_t;
  slot_second: array [port_t] of boolean;
  first_cycle_pick: array [port_t] of stage_rec;
  read_request: array [port_t] of stage_rec;
  sram_read: array [port_t] of stage_rec;
  read_reg: array [port_t] of stage_rec;
  top_answer: array [port_t] of answer_rec;
  port_answer: array [port_t] of answer_rec;
  beat1_busy: boolean;
  last_granted: port_t;
  cluster_buffer: array [port_t] of 0..LIMIT;
  credit_pin: array [port_t] of boolean;
  credit_input: array [port_t] of boolean;
  seen_generation: array [port_t] of array [entry_t] of boolean;

procedure clear_stage(var stage: stage_rec);
begin
  stage.valid := false;
  undefine stage.entry;
  undefine stage.generation;
end;

procedure clear_answer(var answer: answer_rec);
begin
  answer.valid := false;
  undefine answer.grant;
  undefine answer.entry;
end;

-- while a port holds a refused entry for the cluster, only its oldest
-- refused entry may be picked for it, and only while no refused entry is in
-- flight; without this the port's own younger items overtake it at the
-- allocator and it can lose to the same rival for ever
function replay_blocks(p: port_t; e: entry_t): boolean;
begin
  return exists f: entry_t do entries[p][f].refusals > 0 end
         & (entries[p][e].refusals = 0
            | exists f: entry_t do entries[p][f].refusals > 0
                                   & entries[p][f].state = in_flight end);
end;

function eligible(p: port_t; e: entry_t; credit_now: boolean): boolean;
begin
  return entries[p][e].state = waiting
         & count[p] - (credit_now ? 1 : 0) < LIMIT
         & (!REPLAY_RULE | !replay_blocks(p, e))
         & !(first_cycle_pick[p].valid & first_cycle_pick[p].entry = e);
end;

startstate
  for p: port_t do
    for e: entry_t do
      entries[p][e].state := free;
      entries[p][e].generation := false;
      entries[p][e].refusals := 0;
      seen_generation[p][e] := false;
    end;
    older[p] := 0;
    count[p] := 0;
    clear_stage(first_cycle_pick[p]);
    clear_stage(read_request[p]);
    clear_stage(sram_read[p]);
    clear_stage(read_reg[p]);
    clear_answer(top_answer[p]);
    clear_answer(port_answer[p]);
    cluster_buffer[p] := 0;
    credit_pin[p] := false;
    credit_input[p] := false;
  end;
  slot_second[0] := false;
  slot_second[1] := !ALIGNED;
  beat1_busy := false;
  last_granted := 1;
endstartstate

-- one clk_x edge; the inputs of the cycle are the rule's parameters: a new
-- reply for each port and a credit returned by the cluster for each port
ruleset arrive0: boolean; arrive1: boolean; drain0: boolean; drain1: boolean do
  rule "clock"
    (!drain0 | cluster_buffer[0] > 0) & (!drain1 | cluster_buffer[1] > 0)
  ==>
  var
    next_count: array [port_t] of count_t;
    requests: array [port_t] of boolean;
    winner: port_t;
    any_request: boolean;
    e: entry_t;
    picked: stage_rec;
    found: boolean;
    arrive: boolean;
    drain: boolean;
  begin
    -- allocator: requests from read registers loaded at the last edge
    for p: port_t do
      requests[p] := read_reg[p].valid;
    end;
    any_request := requests[0] | requests[1];
    if requests[0] & requests[1] then
      winner := (last_granted = 0) ? 1 : 0;
    elsif requests[0] then
      winner := 0;
    else
      winner := 1;
    end;

    -- partition side of every port
    for p: port_t do
      arrive := (p = 0) ? arrive0 : arrive1;
      drain := (p = 1) ? drain1 : drain0;
      next_count[p] := count[p];

      -- answer taken at P+5
      if port_answer[p].valid then
        e := port_answer[p].entry;
        assert entries[p][e].state = in_flight "answer for an entry that is not in flight";
        if port_answer[p].grant then
          entries[p][e].state := free;
          entries[p][e].refusals := 0;
          if older[p] = e then
            older[p] := (e = 0) ? 1 : 0;
          end;
        else
          entries[p][e].state := waiting;
          assert !ALIGNED | entries[p][e].refusals < 2 "refused three times with one rival";
          if entries[p][e].refusals < 3 then
            entries[p][e].refusals := entries[p][e].refusals + 1;
          end;
          assert next_count[p] > 0 "refusal with no credit spent";
          next_count[p] := next_count[p] - 1;
        end;
      end;

      -- credit in the input register
      if credit_input[p] then
        assert next_count[p] > 0 "credit returned while nothing is outstanding";
        next_count[p] := next_count[p] - 1;
      end;

      -- pick: the first cycle chooses, the second loads the read request
      clear_stage(read_request[p]);
      if slot_second[p] then
        if first_cycle_pick[p].valid then
          read_request[p] := first_cycle_pick[p];
          entries[p][first_cycle_pick[p].entry].state := in_flight;
          assert next_count[p] < LIMIT "pick over the credit limit";
          next_count[p] := next_count[p] + 1;
        end;
        clear_stage(first_cycle_pick[p]);
      else
        found := false;
        clear_stage(picked);
        if eligible(p, older[p], credit_input[p]) then
          found := true;
          picked.entry := older[p];
        elsif eligible(p, (older[p] = 0) ? 1 : 0, credit_input[p]) then
          found := true;
          picked.entry := (older[p] = 0) ? 1 : 0;
        end;
        if found then
          picked.valid := true;
          picked.generation := entries[p][picked.entry].generation;
        end;
        first_cycle_pick[p] := picked;
      end;
      slot_second[p] := !slot_second[p];

      -- a new reply takes a free entry
      if arrive then
        found := false;
        for f: entry_t do
          if !found & entries[p][f].state = free then
            found := true;
            entries[p][f].state := waiting;
            entries[p][f].generation := !entries[p][f].generation;
            if entries[p][(f = 0) ? 1 : 0].state = free then
              older[p] := f;
            end;
          end;
        end;
      end;

      count[p] := next_count[p];

      -- answer pipeline: top register at P+3, partition input at P+4
      port_answer[p] := top_answer[p];
      clear_answer(top_answer[p]);
      if requests[p] then
        top_answer[p].valid := true;
        top_answer[p].entry := read_reg[p].entry;
        top_answer[p].grant := (p = winner) & !beat1_busy;
        if top_answer[p].grant then
          assert seen_generation[p][read_reg[p].entry] != read_reg[p].generation "item delivered twice";
          seen_generation[p][read_reg[p].entry] := read_reg[p].generation;
          assert cluster_buffer[p] < LIMIT "cluster buffer overflow";
          cluster_buffer[p] := cluster_buffer[p] + 1;
        end;
      end;

      -- read pipeline: SRAM at P+1, read register at P+2
      read_reg[p] := sram_read[p];
      sram_read[p] := read_request[p];

      -- credit loop: pin register at C, partition input at C+1
      credit_input[p] := credit_pin[p];
      credit_pin[p] := drain;
      if drain then
        cluster_buffer[p] := cluster_buffer[p] - 1;
      end;
    end;

    if any_request & !beat1_busy then
      last_granted := winner;
      beat1_busy := true;
    else
      beat1_busy := false;
    end;
  endrule;
endruleset;

invariant "outstanding within the limit"
  forall p: port_t do count[p] <= LIMIT end;

invariant "cluster buffer within the limit"
  forall p: port_t do cluster_buffer[p] <= LIMIT end;
