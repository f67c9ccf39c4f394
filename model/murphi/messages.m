const
  LANES: 2;
  CONTEXTS: 2;
  CODEBLOCKS: 2;
  WRITES: 2;
  QUEUE: 2;
  -- true gives the lane the choice of victim, the first version of the protocol
  LANE_CHOOSES_VICTIM: false;

type
  lane_t: 0..LANES-1;
  ctx_t: 0..CONTEXTS-1;
  count_t: 0..CODEBLOCKS;
  dir_state_t: enum { Free, Owned, Back, Written };

  entry_t: record
    valid: boolean;
    ctx: ctx_t;
    r: count_t;
  end;

  message_t: record
    push: boolean;
    recall: boolean;
    ctx: ctx_t;
    r: count_t;
    victim_valid: boolean;
    victim: ctx_t;
  end;

  writeback_t: record
    valid: boolean;
    ctx: ctx_t;
    r: count_t;
    done: boolean;
  end;

  block_t: record
    ctx: ctx_t;
    r: count_t;
  end;

var
  -- context table and armed bits
  table_r: array [ctx_t] of count_t;
  table_done: array [ctx_t] of boolean;
  armed: array [ctx_t] of boolean;

  -- directory
  state: array [ctx_t] of dir_state_t;
  owner: array [ctx_t] of lane_t;
  remaining: array [ctx_t] of count_t;
  inflight: array [ctx_t] of 0..CODEBLOCKS;
  tag: array [lane_t] of entry_t;

  -- lanes
  slot: array [lane_t] of entry_t;
  inbox: array [lane_t] of message_t;
  inbox_full: array [lane_t] of boolean;
  outbox: array [lane_t] of writeback_t;
  queue: array [lane_t] of array [0..QUEUE-1] of ctx_t;
  queued: array [lane_t] of 0..QUEUE;

  -- packer
  staged: array [lane_t] of array [0..QUEUE-1] of block_t;
  stage_count: array [lane_t] of 0..QUEUE;

  -- encoder budget and ghost state for the checks
  sent: array [ctx_t] of 0..CODEBLOCKS+1;
  writes_left: array [ctx_t] of 0..WRITES;
  scrambled: array [ctx_t] of count_t;
  delivered: array [ctx_t] of count_t;

procedure enqueue(l: lane_t; c: ctx_t);
begin
  queue[l][queued[l]] := c;
  queued[l] := queued[l] + 1;
end;

procedure dequeue(l: lane_t);
begin
  for i: 0..QUEUE-1 do
    if i + 1 < queued[l] then
      queue[l][i] := queue[l][i+1];
    else
      undefine queue[l][i];
    end;
  end;
  queued[l] := queued[l] - 1;
end;

procedure assign(l: lane_t; c: ctx_t);
begin
  assert remaining[c] > 0 "assign with no codeblock left";
  remaining[c] := remaining[c] - 1;
  inflight[c] := inflight[c] + 1;
  if remaining[c] = 0 then
    armed[c] := false;
  end;
  enqueue(l, c);
end;

procedure release(c: ctx_t);
begin
  if state[c] = Written & inflight[c] = 0 then
    state[c] := Free;
    undefine owner[c];
    undefine remaining[c];
  end;
end;

function holders(c: ctx_t): 0..LANES;
var count: 0..LANES;
begin
  count := 0;
  for l: lane_t do
    if slot[l].valid & slot[l].ctx = c then
      count := count + 1;
    end;
  end;
  return count;
end;

startstate
begin
  for c: ctx_t do
    table_r[c] := 0;
    table_done[c] := false;
    armed[c] := false;
    state[c] := Free;
    undefine owner[c];
    undefine remaining[c];
    inflight[c] := 0;
    sent[c] := CODEBLOCKS + 1;
    writes_left[c] := WRITES;
    scrambled[c] := 0;
    delivered[c] := 0;
  end;
  for l: lane_t do
    tag[l].valid := false;
    undefine tag[l].ctx;
    undefine tag[l].r;
    slot[l].valid := false;
    undefine slot[l].ctx;
    undefine slot[l].r;
    undefine inbox[l];
    inbox_full[l] := false;
    outbox[l].valid := false;
    undefine outbox[l].ctx;
    undefine outbox[l].r;
    undefine outbox[l].done;
    undefine queue[l];
    queued[l] := 0;
    undefine staged[l];
    stage_count[l] := 0;
  end;
end;

-- apb
ruleset c: ctx_t do
  rule "apb write"
    writes_left[c] > 0 & state[c] = Free
  ==>
  begin
    table_r[c] := 0;
    table_done[c] := false;
    armed[c] := true;
    writes_left[c] := writes_left[c] - 1;
    sent[c] := 0;
    scrambled[c] := 0;
    delivered[c] := 0;
  end;

  rule "apb disarm"
    armed[c] & state[c] = Free
  ==>
  begin
    armed[c] := false;
  end;
end;

-- distributor: drop, hit, or miss with a push
ruleset c: ctx_t do
  rule "drop"
    sent[c] <= CODEBLOCKS & !armed[c]
  ==>
  begin
    sent[c] := sent[c] + 1;
  end;

  rule "assign to owner"
    sent[c] <= CODEBLOCKS & armed[c] & state[c] = Owned & queued[owner[c]] < QUEUE
  ==>
  begin
    -- without a push the lane must already hold the entry
    assert LANE_CHOOSES_VICTIM | tag[owner[c]].valid & tag[owner[c]].ctx = c "hit expected";
    sent[c] := sent[c] + 1;
    assign(owner[c], c);
  end;
end;

ruleset c: ctx_t; l: lane_t do
  rule "assign with push"
    sent[c] <= CODEBLOCKS & armed[c] & state[c] = Free & queued[l] < QUEUE & !inbox_full[l]
    & (LANE_CHOOSES_VICTIM | !tag[l].valid | inflight[tag[l].ctx] = 0 & state[tag[l].ctx] = Owned
       & remaining[tag[l].ctx] > 0)
  ==>
  begin
    inbox[l].push := true;
    inbox[l].recall := false;
    inbox[l].ctx := c;
    inbox[l].r := table_r[c];
    inbox[l].victim_valid := tag[l].valid;
    if tag[l].valid then
      inbox[l].victim := tag[l].ctx;
      if !LANE_CHOOSES_VICTIM then
        state[tag[l].ctx] := Back;
      end;
    else
      undefine inbox[l].victim;
    end;
    inbox_full[l] := true;

    state[c] := Owned;
    owner[c] := l;
    remaining[c] := CODEBLOCKS - table_r[c];
    tag[l].valid := true;
    tag[l].ctx := c;
    sent[c] := sent[c] + 1;
    assign(l, c);
  end;

  -- a context with no codeblock left to assign is written back by its lane at the codeword end,
  -- so it is never recalled or chosen as a victim
  rule "recall"
    state[c] = Owned & owner[c] = l & inflight[c] = 0 & remaining[c] > 0 & !inbox_full[l]
  ==>
  begin
    inbox[l].push := false;
    inbox[l].recall := true;
    inbox[l].ctx := c;
    undefine inbox[l].r;
    undefine inbox[l].victim_valid;
    undefine inbox[l].victim;
    inbox_full[l] := true;
    state[c] := Back;
  end;
end;

-- lane
ruleset l: lane_t do
  rule "lane takes push"
    inbox_full[l] & inbox[l].push & !outbox[l].valid
    & (!LANE_CHOOSES_VICTIM | !slot[l].valid | queued[l] = 0 | queue[l][0] != slot[l].ctx)
  ==>
  begin
    if !LANE_CHOOSES_VICTIM then
      assert slot[l].valid = inbox[l].victim_valid "push names no victim for a full slot";
      if slot[l].valid then
        assert slot[l].ctx = inbox[l].victim "push names the wrong victim";
      end;
    end;
    if slot[l].valid then
      outbox[l].valid := true;
      outbox[l].ctx := slot[l].ctx;
      outbox[l].r := slot[l].r;
      outbox[l].done := false;
    end;
    slot[l].valid := true;
    slot[l].ctx := inbox[l].ctx;
    slot[l].r := inbox[l].r;
    undefine inbox[l];
    inbox_full[l] := false;
  end;

  rule "lane takes recall"
    inbox_full[l] & inbox[l].recall & !outbox[l].valid
  ==>
  begin
    assert slot[l].valid & slot[l].ctx = inbox[l].ctx "recall of an entry the lane does not hold";
    assert queued[l] = 0 | queue[l][0] != slot[l].ctx "recall of an entry in use";
    outbox[l].valid := true;
    outbox[l].ctx := slot[l].ctx;
    outbox[l].r := slot[l].r;
    outbox[l].done := false;
    slot[l].valid := false;
    undefine slot[l].ctx;
    undefine slot[l].r;
    undefine inbox[l];
    inbox_full[l] := false;
  end;

  -- select and scramble one codeblock; the slot must hold its entry
  rule "lane runs codeblock"
    queued[l] > 0 & slot[l].valid & slot[l].ctx = queue[l][0] & stage_count[l] < QUEUE
    & (slot[l].r + 1 < CODEBLOCKS | !outbox[l].valid)
  ==>
  var c: ctx_t;
  begin
    c := queue[l][0];
    assert slot[l].r = scrambled[c] "scrambler state does not continue";
    assert state[c] = Owned & owner[c] = l "codeblock of an entry the lane does not own";
    scrambled[c] := scrambled[c] + 1;
    staged[l][stage_count[l]].ctx := c;
    staged[l][stage_count[l]].r := slot[l].r;
    stage_count[l] := stage_count[l] + 1;
    slot[l].r := slot[l].r + 1;
    dequeue(l);
    if slot[l].r = CODEBLOCKS then
      outbox[l].valid := true;
      outbox[l].ctx := c;
      outbox[l].r := slot[l].r;
      outbox[l].done := true;
      slot[l].valid := false;
      undefine slot[l].ctx;
      undefine slot[l].r;
    end;
  end;

  rule "write-back reaches table"
    outbox[l].valid
  ==>
  var c: ctx_t;
  begin
    c := outbox[l].ctx;
    if LANE_CHOOSES_VICTIM & state[c] = Owned & !outbox[l].done then
      state[c] := Back;
    end;
    assert outbox[l].done & state[c] = Owned | !outbox[l].done & state[c] = Back
      "write-back that the directory does not expect";
    assert owner[c] = l "write-back from a lane that does not own the context";
    table_r[c] := outbox[l].r;
    table_done[c] := outbox[l].done;
    if tag[l].valid & tag[l].ctx = c then
      tag[l].valid := false;
      undefine tag[l].ctx;
    end;
    state[c] := Written;
    release(c);
    outbox[l].valid := false;
    undefine outbox[l].ctx;
    undefine outbox[l].r;
    undefine outbox[l].done;
  end;

  rule "packer drains"
    stage_count[l] > 0
  ==>
  var c: ctx_t;
  begin
    c := staged[l][0].ctx;
    assert staged[l][0].r = delivered[c] "context output out of order";
    delivered[c] := delivered[c] + 1;
    for i: 0..QUEUE-1 do
      if i + 1 < stage_count[l] then
        staged[l][i] := staged[l][i+1];
      else
        undefine staged[l][i];
      end;
    end;
    stage_count[l] := stage_count[l] - 1;
    assert inflight[c] > 0 "drain of a codeblock not in flight";
    inflight[c] := inflight[c] - 1;
    release(c);
  end;
end;

-- start over once everything has settled, so that a settled end is not taken for a deadlock
rule "settled"
  forall c: ctx_t do writes_left[c] = 0 & state[c] = Free & (sent[c] > CODEBLOCKS | !armed[c]) end
  & forall l: lane_t do queued[l] = 0 & stage_count[l] = 0 & !inbox_full[l] & !outbox[l].valid end
==>
begin
  for c: ctx_t do
    writes_left[c] := WRITES;
  end;
end;

invariant "single ownership"
  forall c: ctx_t do
    holders(c) <= 1
    & forall l: lane_t do
        slot[l].valid & slot[l].ctx = c -> state[c] != Free & owner[c] = l
      end
  end;

invariant "armed context has codeblocks left"
  forall c: ctx_t do
    armed[c] & state[c] = Owned -> remaining[c] > 0
  end;

invariant "directory tags match lanes"
  forall l: lane_t do
    slot[l].valid & !inbox_full[l] -> tag[l].valid & tag[l].ctx = slot[l].ctx
  end;
