const
  NDESC: 2;
  NRB: 2;
  NALLOC: 3;
  NLAYER: 2;
  ENGINE_DEPTH: 2;
  DRAIN_CLOCKS: 100;

  -- safeguards, each switched off in turn by run.sh
  LIVE_CLEARED_AT_OPENING: true;
  LAST_JOB_CLEARED_AT_OPENING: true;
  CLOSE_IN_ENTRY_ORDER: true;
  STATE_FROM_ONE_CLOCK: true;
  SCAN_TO_END_AFTER_CLOSE: true;
  PACKER_STALL: true;
  JOB_REGISTER_IN_SCANNED: true;
  PACKER_IN_RELEASE: true;
  PROGRESS_FOLLOWS_REQUEST: true;

type
  Desc: 0..NDESC-1;
  Pointer: 0..2*NDESC-1;
  Layer: 0..NLAYER-1;
  User: 0..1;
  Alloc: 0..NALLOC-1;
  Position: 0..NRB;
  Pairs: 0..2;
  Index: 0..1;
  Grant: 0..2;
  Step: 0..5;
  RecordClock: 0..NLAYER;

  State: enum { RECEIVING, RECEIVED, DROPPED };
  Seen: enum { UNSEEN, SEEN_RECEIVED, SEEN_DROPPED };
  TokenKind: enum { T_NONE, T_ALLOC, T_END };
  Phase: enum { R_IDLE, R_RECORDS, R_EVAL, R_ALLOC, R_END, R_CLOSE, R_DRAIN };
  Action: enum { A_NONE, A_GOOD, A_CLOSE };
  Input: enum { IN_NONE, IN_CLOSE, IN_OPEN, IN_OPEN_DROP, IN_OPEN_LOST, IN_OPEN_LOST_DROP,
                IN_GOOD_PART, IN_GOOD_END, IN_LAYER, IN_LAYER_DROP,
                IN_CUT, IN_GOOD_PART_CUT, IN_GOOD_END_CUT };

  -- received, dropped and window are the decide step's test bits
  Token: record
    kind: TokenKind;
    d: Desc;
    a: Alloc;
    received: boolean;
    dropped: boolean;
    window: boolean;
  end;

  Job: record
    valid: boolean;
    d: Desc;
    a: Alloc;
    done: Pairs;
  end;

  -- issued, written and seen are checker fields: jobs issued, pairs written and the
  -- state announced in a header, all in the current use
  Descriptor: record
    used: boolean;
    visible: boolean;
    window: boolean;
    lost: boolean;
    received: array [Layer] of Position;
    dropped: array [Layer] of boolean;
    ended: boolean;
    output: boolean;
    issued: array [Alloc] of boolean;
    written: array [Alloc] of Pairs;
    seen: array [Alloc] of Seen;
  end;

  Core: record
    desc: array [Desc] of Descriptor;
    free: array [Desc] of boolean;

    -- opening order
    ring: array [Desc] of Desc;
    head: Pointer;
    tail: Pointer;

    -- ingest
    open: boolean;
    in_desc: Desc;
    in_layer: Layer;
    in_started: boolean;
    action: Action;
    action_desc: Desc;
    action_layer: Layer;
    action_position: Position;

    -- packer
    pack_ptr: Pointer;
    select_step: Step;
    step2: Token;
    step3: Token;
    step4: Token;
    job: Job;

    -- engines and write port
    engine: array [0..ENGINE_DEPTH-1] of Job;
    engine_count: 0..ENGINE_DEPTH;
    last: array [Desc] of record
      valid: boolean;
      a: Alloc;
    end;
    live: record
      valid: boolean;
      d: Desc;
      a: Alloc;
      count: Pairs;
    end;

    -- readout
    read_ptr: Pointer;
    phase: Phase;
    user: User;
    records: RecordClock;
    formed: array [Index] of State;
    index: Index;
    pairs: Pairs;
    progress_valid: boolean;
    progress: Pairs;
    progress_for: Alloc;
  end;

var
  c: Core;

-- allocation table: layer 0 has user 0 at RB 1 and user 1 at RB 0, one RB each, and
-- layer 1 has user 0 at RBs 0 and 1. allocations are numbered in (layer, user) order.

function alloc_layer(a: Alloc): Layer;
begin
  if a = 2 then
    return 1;
  end;
  return 0;
end;

function alloc_end(a: Alloc): Position;
begin
  if a = 1 then
    return 1;
  end;
  return 2;
end;

function alloc_size(a: Alloc): Pairs;
begin
  if a = 2 then
    return 2;
  end;
  return 1;
end;

function user_allocs(u: User): Pairs;
begin
  if u = 0 then
    return 2;
  end;
  return 1;
end;

function user_alloc(u: User; i: Index): Alloc;
begin
  if u = 1 then
    return 1;
  elsif i = 0 then
    return 0;
  end;
  return 2;
end;

-- the select step's clocks for one descriptor: the descriptor and its first row, each
-- allocation, the next layer's row, and the end
function step_alloc(s: Step): Alloc;
begin
  switch s
  case 1:
    return 0;
  case 2:
    return 1;
  case 4:
    return 2;
  end;
  error "select step without an allocation";
end;

function slot(p: Pointer): Desc;
begin
  return p % NDESC;
end;

function next_pointer(p: Pointer): Pointer;
begin
  return (p + 1) % (2 * NDESC);
end;

function in_flight(p: Pointer; var o: Core): boolean;
begin
  return p != o.tail & o.desc[o.ring[slot(p)]].used & o.desc[o.ring[slot(p)]].visible;
end;

-- derived state

function state(var o: Core; d: Desc; a: Alloc): State;
var l: Layer;
begin
  l := alloc_layer(a);
  if o.desc[d].dropped[l] then
    return DROPPED;
  end;
  if alloc_end(a) <= o.desc[d].received[l] then
    return RECEIVED;
  end;
  if !o.desc[d].window then
    return DROPPED;
  end;
  return RECEIVING;
end;

procedure test_bits(var o: Core; var t: Token);
begin
  t.received := alloc_end(t.a) <= o.desc[t.d].received[alloc_layer(t.a)];
  t.dropped := o.desc[t.d].dropped[alloc_layer(t.a)];
  t.window := o.desc[t.d].window;
end;

function decided(var o: Core; t: Token): State;
var window: boolean;
begin
  window := t.window;
  if !STATE_FROM_ONE_CLOCK then
    window := o.desc[t.d].window;
  end;
  if t.dropped then
    return DROPPED;
  end;
  if t.received then
    return RECEIVED;
  end;
  if !window then
    return DROPPED;
  end;
  return RECEIVING;
end;

function progress_of(var o: Core; d: Desc; a: Alloc): Pairs;
begin
  if o.last[d].valid then
    if a <= o.last[d].a then
      return alloc_size(a);
    end;
  end;
  if o.live.valid then
    if o.live.d = d & o.live.a = a then
      return o.live.count;
    end;
  end;
  return 0;
end;

function scanned(var o: Core; d: Desc): boolean;
begin
  if !o.desc[d].ended then
    return false;
  end;
  if JOB_REGISTER_IN_SCANNED & o.job.valid then
    return o.job.d != d;
  end;
  return true;
end;

function releasable(var o: Core; d: Desc): boolean;
begin
  return o.desc[d].used & o.desc[d].output & !o.desc[d].window &
         (!PACKER_IN_RELEASE | scanned(o, d));
end;

procedure clear_token(var t: Token);
begin
  undefine t;
  t.kind := T_NONE;
end;

procedure clear_job(var j: Job);
begin
  undefine j;
  j.valid := false;
end;

-- opening

procedure open_descriptor(var o: Core; d: Desc; lost: boolean; drop_first: boolean);
begin
  assert "opened while in use" !o.desc[d].used & !c.desc[d].used;
  assert "opened while the packer holds it"
    (o.step2.kind = T_NONE | o.step2.d != d) & (o.step3.kind = T_NONE | o.step3.d != d) &
    (o.step4.kind = T_NONE | o.step4.d != d) & (!o.job.valid | o.job.d != d) &
    (o.pack_ptr = o.tail | o.ring[slot(o.pack_ptr)] != d | o.select_step = 0);
  assert "opened while the engines hold it"
    forall i: 0..ENGINE_DEPTH-1 do i >= o.engine_count | o.engine[i].d != d end;
  assert "opened while the readout holds it"
    o.phase = R_IDLE | o.read_ptr = o.tail | o.ring[slot(o.read_ptr)] != d;

  c.desc[d].used := true;
  c.desc[d].visible := false;
  c.desc[d].window := !lost;
  c.desc[d].lost := lost;
  for l: Layer do
    c.desc[d].received[l] := 0;
    c.desc[d].dropped[l] := false;
  end;
  c.desc[d].dropped[0] := drop_first & !lost;
  c.desc[d].ended := false;
  c.desc[d].output := false;
  for a: Alloc do
    c.desc[d].issued[a] := false;
    c.desc[d].written[a] := 0;
    c.desc[d].seen[a] := UNSEEN;
  end;

  if LAST_JOB_CLEARED_AT_OPENING then
    undefine c.last[d];
    c.last[d].valid := false;
  end;
  if LIVE_CLEARED_AT_OPENING & o.live.valid then
    if o.live.d = d then
      cover "live register cleared at an opening" true;
      undefine c.live;
      c.live.valid := false;
    end;
  end;

  c.free[d] := false;
  c.ring[slot(c.tail)] := d;
  c.tail := next_pointer(c.tail);
end;

function lowest_free(var o: Core; skip: boolean): Desc;
var found: boolean;
begin
  found := false;
  for d: Desc do
    if o.free[d] then
      if !skip | found then
        return d;
      end;
      found := true;
    end;
  end;
  error "no free descriptor";
end;

function free_count(var o: Core): 0..NDESC;
var n: 0..NDESC;
begin
  n := 0;
  for d: Desc do
    if o.free[d] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure close_window(d: Desc);
begin
  c.desc[d].window := false;
  if c.open & c.in_desc = d then
    c.open := false;
    undefine c.in_desc;
    undefine c.in_layer;
    undefine c.in_started;
  end;
end;

-- one core clock: every unit reads the registers of the clock before (o) and writes
-- those of the next (c)

procedure clock(input: Input; take: boolean; write: boolean; grant: Grant);
var o: Core;
    d: Desc;
    a: Alloc;
    t: Token;
    s: State;
    advance: boolean;
    loaded: boolean;
    taken: boolean;
    usable: Pairs;
    k: Pairs;
    l: Layer;
begin
  o := c;

  for e: Desc do
    if o.desc[e].used then
      c.desc[e].visible := true;
    end;
    c.free[e] := !o.desc[e].used;
  end;

  -- engines take the job register
  taken := take & o.job.valid & o.engine_count < ENGINE_DEPTH;

  -- packer decide step
  advance := true;
  loaded := false;
  t := o.step4;
  switch t.kind
  case T_ALLOC:
    assert "packer decides on a free descriptor" o.desc[t.d].used;
    s := decided(o, t);
    switch s
    case RECEIVED:
      assert "packer issues an allocation not received" state(o, t.d, t.a) = RECEIVED;
      if !o.job.valid | taken then
        assert "allocation issued twice in one use" !o.desc[t.d].issued[t.a];
        c.desc[t.d].issued[t.a] := true;
        c.job.valid := true;
        c.job.d := t.d;
        c.job.a := t.a;
        c.job.done := 0;
        loaded := true;
        cover "job follows a taken job" o.job.valid;
      else
        cover "job register full stalls the scan" true;
        advance := false;
      end;
    case RECEIVING:
      cover "packer holds a received allocation" exists b: Alloc do
        b > t.a & state(o, t.d, b) = RECEIVED end;
      advance := false;
    end;
  case T_END:
    assert "packer leaves a free descriptor" o.desc[t.d].used;
    c.desc[t.d].ended := true;
  end;
  if !advance & PACKER_STALL then
    test_bits(o, c.step4);
  else
    -- packer select, record and test steps
    c.step4 := o.step3;
    if o.step3.kind = T_ALLOC then
      test_bits(o, c.step4);
    end;
    c.step3 := o.step2;
    clear_token(c.step2);
    if in_flight(o.pack_ptr, o) then
      d := o.ring[slot(o.pack_ptr)];
      if o.select_step = 5 then
        c.step2.kind := T_END;
        c.step2.d := d;
        c.pack_ptr := next_pointer(o.pack_ptr);
        c.select_step := 0;
      elsif o.select_step = 0 & o.desc[d].lost then
        cover "lost symbol left at once" true;
        c.select_step := 5;
      elsif o.select_step = 0 | o.select_step = 3 then
        c.select_step := o.select_step + 1;
      elsif !SCAN_TO_END_AFTER_CLOSE & !o.desc[d].window &
            state(o, d, step_alloc(o.select_step)) = DROPPED then
        c.select_step := 5;
      else
        c.step2.kind := T_ALLOC;
        c.step2.d := d;
        c.step2.a := step_alloc(o.select_step);
        c.select_step := o.select_step + 1;
      end;
    end;
  end;

  -- job register
  if taken & !loaded then
    clear_job(c.job);
  end;

  -- engines and write port
  if write & o.engine_count > 0 then
    alias j: o.engine[0] do
      k := j.done + 1;
      assert "engine writes a free descriptor" o.desc[j.d].used;
      assert "pair written twice" o.desc[j.d].written[j.a] = j.done;
      c.desc[j.d].written[j.a] := k;
      c.live.valid := true;
      c.live.d := j.d;
      c.live.a := j.a;
      c.live.count := k;
      if k = alloc_size(j.a) then
        c.last[j.d].valid := true;
        c.last[j.d].a := j.a;
        for i := 0 to ENGINE_DEPTH - 2 do
          c.engine[i] := c.engine[i + 1];
        end;
        clear_job(c.engine[ENGINE_DEPTH - 1]);
        c.engine_count := c.engine_count - 1;
      else
        c.engine[0].done := k;
      end;
    end;
  end;
  if taken then
    c.engine[c.engine_count] := o.job;
    c.engine_count := c.engine_count + 1;
  end;

  -- readout
  undefine c.progress;
  undefine c.progress_for;
  c.progress_valid := false;
  if o.phase != R_IDLE then
    d := o.ring[slot(o.read_ptr)];
  end;
  switch o.phase
  case R_IDLE:
    if in_flight(o.read_ptr, o) then
      c.phase := R_RECORDS;
      c.user := 0;
      c.records := 0;
    end;

  -- records of the user's layers, one a clock, and their fields in the clock after
  case R_RECORDS:
    if o.records = NLAYER then
      c.phase := R_EVAL;
      undefine c.records;
    else
      c.records := o.records + 1;
    end;

  -- states formed in registers, and the header from them once all are final
  case R_EVAL:
    if !isundefined(o.formed[0]) &
       forall i: Index do i >= user_allocs(o.user) | o.formed[i] != RECEIVING end then
      for i: Index do
        if i < user_allocs(o.user) then
          a := user_alloc(o.user, i);
          if o.formed[i] = RECEIVED then
            c.desc[d].seen[a] := SEEN_RECEIVED;
          else
            c.desc[d].seen[a] := SEEN_DROPPED;
          end;
        end;
      end;
      undefine c.formed;
      c.phase := R_ALLOC;
      c.index := 0;
      c.pairs := 0;
    else
      for i: Index do
        if i < user_allocs(o.user) then
          c.formed[i] := state(o, d, user_alloc(o.user, i));
        end;
      end;
      cover "header waits for a final state" !isundefined(o.formed[0]) &
        exists i: Index do i < user_allocs(o.user) & o.formed[i] = RECEIVED end;
    end;

  -- READ or ZERO command, then transpose requests up to the registered progress
  case R_ALLOC:
    a := user_alloc(o.user, o.index);
    c.progress_valid := true;
    c.progress := progress_of(o, d, a);
    c.progress_for := a;
    if o.desc[d].seen[a] = SEEN_RECEIVED then
      usable := 0;
      if o.progress_valid then
        if !PROGRESS_FOLLOWS_REQUEST | o.progress_for = a then
          usable := o.progress;
        end;
      end;
      assert "readout progress above the pairs written" usable <= o.desc[d].written[a];
      cover "readout waits for the engines" usable = o.pairs;
      k := grant;
      if o.pairs + k > usable then
        if usable > o.pairs then
          k := usable - o.pairs;
        else
          k := 0;
        end;
      end;
      c.pairs := o.pairs + k;
    else
      c.pairs := alloc_size(a);
    end;
    if c.pairs = alloc_size(a) then
      if o.index + 1 < user_allocs(o.user) then
        c.index := o.index + 1;
        c.pairs := 0;
      else
        c.phase := R_END;
        undefine c.index;
        undefine c.pairs;
      end;
    end;

  case R_END:
    if o.user = 0 then
      c.phase := R_RECORDS;
      c.user := 1;
      c.records := 0;
    else
      c.phase := R_CLOSE;
      undefine c.user;
    end;

  -- SYMBOL_END once the window has closed
  case R_CLOSE:
    if !o.desc[d].window then
      c.phase := R_DRAIN;
    end;

  case R_DRAIN:
    c.desc[d].output := true;
    c.read_ptr := next_pointer(o.read_ptr);
    c.phase := R_IDLE;
  end;

  -- ingest action stage: receive positions and closes, in entry order
  switch o.action
  case A_GOOD:
    d := o.action_desc;
    l := o.action_layer;
    assert "receive position written to a free descriptor" o.desc[d].used;
    c.desc[d].received[l] := o.action_position;
    if o.open & o.in_desc = d & o.action_position = NRB then
      if l = NLAYER - 1 then
        close_window(d);
      else
        c.in_layer := l + 1;
        c.in_started := false;
      end;
    end;
  case A_CLOSE:
    close_window(o.action_desc);
  end;
  c.action := A_NONE;
  undefine c.action_desc;
  undefine c.action_layer;
  undefine c.action_position;

  -- ingest decisions
  switch input
  case IN_OPEN, IN_OPEN_DROP, IN_OPEN_LOST, IN_OPEN_LOST_DROP:
    if o.open then
      close_window(o.in_desc);
    end;
    if input = IN_OPEN_LOST | input = IN_OPEN_LOST_DROP then
      cover "lost symbol" true;
      open_descriptor(o, lowest_free(o, false), true, false);
      d := lowest_free(o, true);
    else
      d := lowest_free(o, false);
    end;
    open_descriptor(o, d, false, input = IN_OPEN_DROP | input = IN_OPEN_LOST_DROP);
    c.open := true;
    c.in_desc := d;
    c.in_layer := 0;
    c.in_started := true;
  case IN_GOOD_PART, IN_GOOD_END, IN_GOOD_PART_CUT, IN_GOOD_END_CUT:
    c.action := A_GOOD;
    c.action_desc := o.in_desc;
    c.action_layer := o.in_layer;
    if input = IN_GOOD_PART | input = IN_GOOD_PART_CUT then
      c.action_position := NRB - 1;
    else
      c.action_position := NRB;
    end;
  case IN_LAYER, IN_LAYER_DROP:
    c.desc[o.in_desc].dropped[o.in_layer] := input = IN_LAYER_DROP;
    c.in_started := true;
  case IN_CLOSE:
    c.action := A_CLOSE;
    c.action_desc := o.in_desc;
    c.open := false;
    undefine c.in_desc;
    undefine c.in_layer;
    undefine c.in_started;
  end;

  -- a close by the rx reset level or the time-out taken outside entry order
  if input = IN_CUT | input = IN_GOOD_PART_CUT | input = IN_GOOD_END_CUT then
    close_window(o.in_desc);
  end;

  -- release
  if o.head != o.tail then
    d := o.ring[slot(o.head)];
    if releasable(o, d) then
      for a: Alloc do
        assert "allocation not issued exactly once in its use"
          o.desc[d].issued[a] = (state(o, d, a) = RECEIVED);
      end;
      undefine c.desc[d];
      c.desc[d].used := false;
      c.head := next_pointer(o.head);
    end;
    for e: Desc do
      if e != d then
        assert "release out of opening order" !releasable(o, e) | releasable(o, d);
      end;
    end;
  end;
end;

function allowed(input: Input): boolean;
begin
  switch input
  case IN_NONE:
    return true;
  case IN_CLOSE:
    return c.action = A_NONE & c.open;
  case IN_OPEN, IN_OPEN_DROP:
    return c.action = A_NONE & free_count(c) >= 1;
  case IN_OPEN_LOST, IN_OPEN_LOST_DROP:
    return c.action = A_NONE & free_count(c) >= 2;
  case IN_GOOD_PART:
    return c.action = A_NONE & c.open & c.in_started &
           c.desc[c.in_desc].received[c.in_layer] < NRB - 1;
  case IN_GOOD_END:
    return c.action = A_NONE & c.open & c.in_started;
  case IN_LAYER, IN_LAYER_DROP:
    return c.action = A_NONE & c.open & !c.in_started;
  case IN_CUT:
    return !CLOSE_IN_ENTRY_ORDER & c.open;
  case IN_GOOD_PART_CUT:
    return !CLOSE_IN_ENTRY_ORDER & c.action = A_NONE & c.open & c.in_started &
           c.desc[c.in_desc].received[c.in_layer] < NRB - 1;
  case IN_GOOD_END_CUT:
    return !CLOSE_IN_ENTRY_ORDER & c.action = A_NONE & c.open & c.in_started;
  end;
  return false;
end;

function idle(): boolean;
begin
  return c.head = c.tail & !c.open & c.action = A_NONE & !c.job.valid &
         c.engine_count = 0 & c.step2.kind = T_NONE & c.step3.kind = T_NONE &
         c.step4.kind = T_NONE & c.phase = R_IDLE;
end;

startstate
begin
  undefine c;
  for d: Desc do
    c.desc[d].used := false;
    c.free[d] := true;
    c.last[d].valid := false;
  end;
  c.head := 0;
  c.tail := 0;
  c.open := false;
  c.action := A_NONE;
  c.pack_ptr := 0;
  c.select_step := 0;
  clear_token(c.step2);
  clear_token(c.step3);
  clear_token(c.step4);
  clear_job(c.job);
  for i: 0..ENGINE_DEPTH-1 do
    clear_job(c.engine[i]);
  end;
  c.engine_count := 0;
  c.live.valid := false;
  c.read_ptr := 0;
  c.phase := R_IDLE;
  c.progress_valid := false;
end;

-- inputs are chosen freely in every clock, within what the frame sequencer can do: one
-- decision whose action has been written before the next decision, and a close by the
-- rx reset level or the time-out only in entry order unless that safeguard is off
ruleset input: Input; engine: 0..3; grant: Grant do
  rule "core clock"
    (grant = 0 | c.phase = R_ALLOC) &
    (engine < 2 | c.engine_count > 0) &
    (engine % 2 = 0 | c.job.valid & c.engine_count < ENGINE_DEPTH) &
    allowed(input)
  ==>
  begin
    clock(input, engine % 2 = 1, engine >= 2, grant);
  end;
end;

-- from any state, with no more input and the engines and the link always ready, the
-- core must come to rest with every descriptor free
rule "input stops, core drains"
  true
==>
var n: 0..DRAIN_CLOCKS;
    input: Input;
begin
  n := 0;
  while !idle() & n < DRAIN_CLOCKS do
    input := IN_NONE;
    if c.open & c.action = A_NONE then
      input := IN_CLOSE;
    end;
    clock(input, c.job.valid & c.engine_count < ENGINE_DEPTH, c.engine_count > 0, 2);
    n := n + 1;
  end;
  assert "core does not drain" idle();
  assert "descriptor left in use" forall d: Desc do !c.desc[d].used end;
end;

invariant "lost flag changes after its header"
  forall d: Desc do
    c.desc[d].used -> forall a: Alloc do
      c.desc[d].seen[a] = UNSEEN |
      (c.desc[d].seen[a] = SEEN_RECEIVED) = (state(c, d, a) = RECEIVED) &
      (c.desc[d].seen[a] = SEEN_DROPPED) = (state(c, d, a) = DROPPED)
    end
  end;

invariant "readout takes a pair not yet written"
  c.phase = R_ALLOC ->
    c.desc[c.ring[slot(c.read_ptr)]].seen[user_alloc(c.user, c.index)] = SEEN_DROPPED |
    c.pairs <= c.desc[c.ring[slot(c.read_ptr)]].written[user_alloc(c.user, c.index)];

cover "two descriptors in flight" c.head != c.tail & next_pointer(c.head) != c.tail;
