const
  ENTRIES: 2;
  CONTEXTS: 2;
  CODEBLOCKS: 2;
  RING: 3;
  CREDITS: 2;
  -- false takes the bypass whenever the slot matches, the first version of the scramble stage
  BYPASS_COMPARES_CONTEXT: true;

type
  slot_t: 0..ENTRIES-1;
  ctx_t: 0..CONTEXTS-1;
  count_t: 0..CODEBLOCKS;
  words_t: 0..2;
  action_t: enum { Idle, Push, Recall, Assign, Rearm };

  entry_t: record
    valid: boolean;
    filling: boolean;
    ctx: ctx_t;
    r: count_t;
    saved: count_t;
  end;

  block_t: record
    slot: slot_t;
    ctx: ctx_t;
    r: count_t;
    written: words_t;
  end;

var
  -- context table (r and scrambler state of contexts no lane holds)
  table_r: array [ctx_t] of count_t;
  table_saved: array [ctx_t] of count_t;
  assigned: array [ctx_t] of count_t;

  cache: array [slot_t] of entry_t;

  -- loaded codeblocks waiting for select
  loaded: array [0..1] of block_t;
  load_count: 0..2;

  -- select and interleave write
  sel_busy: boolean;

  -- interleaver ring, oldest first; the select stage writes the newest
  ring: array [0..RING-1] of block_t;
  ring_count: 0..RING;

  -- scramble stage
  scr_busy: boolean;
  scr: block_t;
  scr_state: count_t;
  scr_left: words_t;
  scr_registers: count_t;
  last_valid: boolean;
  last_slot: slot_t;
  last_ctx: ctx_t;
  save_valid: boolean;
  save_slot: slot_t;
  save_state: count_t;

  credit: 0..CREDITS;

  -- ghost state for the checks
  scrambled: array [ctx_t] of count_t;
  delivered: array [ctx_t] of count_t;

function length(c: ctx_t): words_t;
begin
  return c + 1;
end;

function ring_used(): 0..RING*2;
var used: 0..RING*2;
begin
  used := 0;
  for i: 0..RING-1 do
    if i < ring_count then
      used := used + length(ring[i].ctx);
    end;
  end;
  return used;
end;

function in_use(e: slot_t): boolean;
begin
  return exists i: 0..1 do i < load_count & loaded[i].slot = e end
    | exists i: 0..RING-1 do i < ring_count & ring[i].slot = e end
    | scr_busy & scr.slot = e
    | save_valid & save_slot = e;
end;

function held(c: ctx_t): boolean;
begin
  return exists e: slot_t do cache[e].valid & cache[e].ctx = c end;
end;

procedure write_back(e: slot_t);
begin
  assert cache[e].r = cache[e].saved "entry written back with r and scrambler state apart";
  table_r[cache[e].ctx] := cache[e].r;
  table_saved[cache[e].ctx] := cache[e].saved;
  cache[e].valid := false;
  cache[e].filling := false;
  undefine cache[e].ctx;
  undefine cache[e].r;
  undefine cache[e].saved;
end;

startstate
begin
  for c: ctx_t do
    table_r[c] := 0;
    table_saved[c] := 0;
    assigned[c] := 0;
    scrambled[c] := 0;
    delivered[c] := 0;
  end;
  for e: slot_t do
    cache[e].valid := false;
    cache[e].filling := false;
    undefine cache[e].ctx;
    undefine cache[e].r;
    undefine cache[e].saved;
  end;
  undefine loaded;
  load_count := 0;
  sel_busy := false;
  undefine ring;
  ring_count := 0;
  scr_busy := false;
  undefine scr;
  undefine scr_state;
  undefine scr_left;
  undefine scr_registers;
  last_valid := false;
  undefine last_slot;
  undefine last_ctx;
  save_valid := false;
  undefine save_slot;
  undefine save_state;
  credit := CREDITS;
end;

-- one clock cycle: the stages move together and the top does at most one thing
ruleset action: action_t; e: slot_t; c: ctx_t; credit_back: boolean do
  rule "cycle"
    (action = Idle -> e = 0 & c = 0)
    & (action = Push -> !held(c) & !cache[e].valid & !in_use(e) & assigned[c] < CODEBLOCKS)
    & (action = Recall -> c = 0 & cache[e].valid & !cache[e].filling & !in_use(e)
                          & assigned[cache[e].ctx] < CODEBLOCKS)
    & (action = Assign -> cache[e].valid & cache[e].ctx = c & load_count < 2 & assigned[c] < CODEBLOCKS)
    & (action = Rearm -> e = 0 & !held(c) & table_r[c] = CODEBLOCKS)
    & (credit_back -> credit < CREDITS)
  ==>
  var start_slot: slot_t;
  begin
    -- scramble stage starts the oldest fully written codeblock
    if !scr_busy & ring_count > 0 & ring[0].written = length(ring[0].ctx) & !(sel_busy & ring_count = 1) then
      scr := ring[0];
      scr_busy := true;
      scr_left := length(scr.ctx);
      if scr.r = 0 then
        scr_state := 0;
      elsif last_valid & last_slot = scr.slot & (!BYPASS_COMPARES_CONTEXT | last_ctx = scr.ctx) then
        scr_state := scr_registers;
      else
        scr_state := cache[scr.slot].saved;
      end;
      assert scr_state = scrambled[scr.ctx] & scr_state = scr.r "scrambler state does not continue";
      for i: 0..RING-1 do
        if i + 1 < ring_count then
          ring[i] := ring[i+1];
        else
          undefine ring[i];
        end;
      end;
      ring_count := ring_count - 1;
    end;

    -- saved state lands in the entry one cycle after the last word
    if save_valid then
      cache[save_slot].saved := save_state;
      if save_state = CODEBLOCKS then
        write_back(save_slot);
      end;
      save_valid := false;
      undefine save_slot;
      undefine save_state;
    end;

    -- scramble stage sends one word per credit
    if scr_busy & credit > 0 then
      credit := credit - 1;
      scr_left := scr_left - 1;
      if scr_left = 0 then
        assert scr.r = delivered[scr.ctx] "context output out of order";
        delivered[scr.ctx] := delivered[scr.ctx] + 1;
        scrambled[scr.ctx] := scr_state + 1;
        save_valid := true;
        save_slot := scr.slot;
        save_state := scr_state + 1;
        last_valid := true;
        scr_registers := scr_state + 1;
        last_slot := scr.slot;
        last_ctx := scr.ctx;
        scr_busy := false;
        undefine scr;
        undefine scr_state;
        undefine scr_left;
      end;
    end;

    -- select writes one word a cycle into the ring
    if sel_busy then
      ring[ring_count-1].written := ring[ring_count-1].written + 1;
      if ring[ring_count-1].written = length(ring[ring_count-1].ctx) then
        sel_busy := false;
      end;
    elsif load_count > 0 then
      start_slot := loaded[0].slot;
      -- stall while the entry is being filled or the ring is full
      if cache[start_slot].valid & !cache[start_slot].filling & ring_count < RING
         & ring_used() + length(loaded[0].ctx) <= RING then
        assert cache[start_slot].ctx = loaded[0].ctx "select reads another context's entry";
        ring[ring_count] := loaded[0];
        ring[ring_count].r := cache[start_slot].r;
        ring[ring_count].written := 0;
        ring_count := ring_count + 1;
        cache[start_slot].r := cache[start_slot].r + 1;
        sel_busy := true;
        loaded[0] := loaded[1];
        undefine loaded[1];
        load_count := load_count - 1;
      end;
    end;

    -- entry fill takes one cycle after the push
    for f: slot_t do
      if cache[f].filling then
        cache[f].filling := false;
      end;
    end;

    switch action
    case Push:
      cache[e].valid := true;
      cache[e].filling := true;
      cache[e].ctx := c;
      cache[e].r := table_r[c];
      cache[e].saved := table_saved[c];
    case Recall:
      write_back(e);
    case Assign:
      loaded[load_count].slot := e;
      loaded[load_count].ctx := c;
      undefine loaded[load_count].r;
      undefine loaded[load_count].written;
      load_count := load_count + 1;
      assigned[c] := assigned[c] + 1;
    case Rearm:
      table_r[c] := 0;
      table_saved[c] := 0;
      assigned[c] := 0;
      scrambled[c] := 0;
      delivered[c] := 0;
    endswitch;

    if credit_back then
      credit := credit + 1;
    end;
  end;
end;

invariant "single entry per context"
  forall c: ctx_t do
    forall e: slot_t do
      forall f: slot_t do
        e != f & cache[e].valid & cache[f].valid -> cache[e].ctx != cache[f].ctx
      end
    end
  end;
