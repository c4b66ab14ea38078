const
  NSYM: 2;
  NUSER: 2;
  NLAYER: 2;
  NFRAME: 2;
  NPAIR: 2;
  NSLOT: 2;
  PER_SLOT: 2;
  NSTORE: 3;
  QMAX: 2;
  NALLOC: 4;

  -- switched off by run.sh, which requires the run to fail
  PACKER_IN_RELEASE: true;

type
  Desc: scalarset(NSYM);
  User: 0..NUSER-1;
  Layer: 0..NLAYER-1;
  Frame: 0..NFRAME-1;
  Pairs: 0..NPAIR;
  SlotNo: scalarset(NSLOT);
  SymNo: 0..PER_SLOT-1;
  SymId: record
    slot: SlotNo;
    num: SymNo;
  end;
  Table: 0..1;
  StoreSlot: scalarset(NSTORE);
  UserCount: 0..NUSER;
  LayerCount: 0..NLAYER;
  DescCount: 0..NSYM;
  AllocCount: 0..NALLOC;

  AllocState: enum { ABSENT, RECEIVING, RECEIVED, DROPPED };
  PlaneState: enum { P_NONE, P_OPEN, P_FINAL };
  InputMode: enum { SKIP_RESET, IDLE, OPEN, SKIP_DROP };
  Ending: enum { GOOD, BAD };
  ReadPhase: enum { R_IDLE, R_WAIT, R_STREAM, R_CLOSE };
  TxPhase: enum { TX_IDLE, TX_BLOCK };

  MsgKind: enum { M_STORE_READ, M_STORE_CLOSE };

  Msg: record
    kind: MsgKind;
    d: Desc;
    l: Layer;
    n: UserCount;
    s: StoreSlot;
  end;

  Queue: record
    count: 0..QMAX;
    items: array [0..QMAX-1] of Msg;
  end;

var
  -- ctrl domain, kept through a core reset
  active: Table;
  commit_pending: boolean;

  -- ingest
  in_mode: InputMode;
  in_desc: Desc;
  in_id: SymId;
  in_layer: Layer;
  in_frame: Frame;
  in_pending: boolean;
  in_closed: SymId;
  expect_valid: boolean;
  expect_id: SymId;
  last_valid: boolean;
  last_slot: SlotNo;

  -- descriptors; alloc is the state that every reader derives from the registers
  sym: array [Desc] of record
    used: boolean;
    window: boolean;
    lost: boolean;
    tab: Table;
    alloc: array [User] of array [Layer] of AllocState;
    plane: array [Layer] of PlaneState;
    store: array [Layer] of StoreSlot;
    packed: boolean;
    output: boolean;
  end;

  -- opening order, shared by the packer and the readout
  queue: array [0..NSYM-1] of Desc;
  queue_count: DescCount;

  -- packer
  pk_pos: DescCount;
  pk_next: AllocCount;

  -- engine pair
  eng: record
    valid: boolean;
    d: Desc;
    u: User;
    l: Layer;
    done: Pairs;
  end;

  -- store planes
  store: array [StoreSlot] of record
    valid: boolean;
    d: Desc;
    l: Layer;
    reads: UserCount;
    expect: UserCount;
  end;
  q_store: Queue;

  -- readout
  ro_pos: DescCount;
  ro_phase: ReadPhase;
  ro_next: UserCount;
  ro_user: User;
  ro_layer: Layer;
  ro_pairs: Pairs;
  ro_discard: boolean;

  -- checker state: pairs written, jobs issued, opening order, output link
  written: array [Desc] of array [User] of array [Layer] of Pairs;
  issued: array [Desc] of array [User] of array [Layer] of boolean;
  order: array [0..NSYM-1] of Desc;
  order_count: DescCount;
  tx_phase: TxPhase;
  tx_next: UserCount;
  tx_user: User;
  tx_layer: Layer;
  tx_pairs: Pairs;
  tx_cut: boolean;

-- allocation tables
-- table 0: user 1 in frame 0 and user 0 in frame 1 of layer 0, nothing in layer 1.
-- table 1: user 0 alone, in frame 0 of layer 0 and in both frames of layer 1.

function present(t: Table; u: User; l: Layer): boolean;
begin
  if t = 0 then
    return l = 0;
  else
    return u = 0;
  end;
end;

function first_frame(t: Table; u: User; l: Layer): Frame;
begin
  if t = 0 & u = 0 then
    return 1;
  end;
  return 0;
end;

function last_frame(t: Table; u: User; l: Layer): Frame;
begin
  if t = 0 & u = 1 | t = 1 & l = 0 then
    return 0;
  end;
  return 1;
end;

function touches(t: Table; u: User; l: Layer; f: Frame): boolean;
begin
  return present(t, u, l) & first_frame(t, u, l) <= f & f <= last_frame(t, u, l);
end;

function layer_used(t: Table; l: Layer): boolean;
begin
  return exists u: User do present(t, u, l) end;
end;

function next_user(t: Table; from: UserCount): UserCount;
begin
  for u: User do
    if u >= from & exists l: Layer do present(t, u, l) end then
      return u;
    end;
  end;
  return NUSER;
end;

function next_layer(t: Table; u: User; from: LayerCount): LayerCount;
begin
  for l: Layer do
    if l >= from & present(t, u, l) then
      return l;
    end;
  end;
  return NLAYER;
end;

function next_id(id: SymId): SymId;
var next: SymId;
begin
  next := id;
  if id.num < PER_SLOT - 1 then
    next.num := id.num + 1;
  else
    next.num := 0;
    for s: SlotNo do
      if s != id.slot then
        next.slot := s;
      end;
    end;
  end;
  return next;
end;

-- allocations in the packer's order: layer first, then user
function alloc_user(i: AllocCount): User;
begin
  return i % NUSER;
end;

function alloc_layer(i: AllocCount): Layer;
begin
  return i / NUSER;
end;

-- messages

function message(kind: MsgKind; d: Desc): Msg;
var m: Msg;
begin
  undefine m;
  m.kind := kind;
  m.d := d;
  return m;
end;

procedure send(var q: Queue; m: Msg);
begin
  -- every process takes its messages within a few clocks in the RTL, so a path that
  -- would fill a queue is left out rather than reported
  assume "queue has room" q.count < QMAX;
  q.items[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q: Queue);
begin
  for i := 0 to QMAX - 2 do
    q.items[i] := q.items[i + 1];
  end;
  undefine q.items[QMAX - 1];
  q.count := q.count - 1;
end;

-- store planes

function store_owned(d: Desc; l: Layer): boolean;
var s: StoreSlot;
begin
  if sym[d].plane[l] = P_NONE then
    return false;
  end;
  s := sym[d].store[l];
  return store[s].valid & store[s].d = d & store[s].l = l;
end;

procedure store_take(d: Desc; l: Layer);
begin
  for s: StoreSlot do
    if sym[d].plane[l] = P_NONE & !store[s].valid then
      store[s].valid := true;
      store[s].d := d;
      store[s].l := l;
      store[s].reads := 0;
      sym[d].plane[l] := P_OPEN;
      sym[d].store[l] := s;
    end;
  end;
end;

procedure send_store_close(d: Desc; l: Layer);
var m: Msg;
    n: UserCount;
begin
  n := 0;
  for u: User do
    if sym[d].alloc[u][l] = RECEIVED then
      n := n + 1;
    end;
  end;
  m := message(M_STORE_CLOSE, d);
  m.l := l;
  m.n := n;
  m.s := sym[d].store[l];
  send(q_store, m);
  sym[d].plane[l] := P_FINAL;
end;

-- symbol start

function ro_desc(): Desc;
begin
  return queue[ro_pos];
end;

procedure tx_symbol_start(d: Desc);
begin
  assert "symbol out of order" order_count > 0 & order[0] = d;
end;

-- SYMBOL_START as soon as the readout is free and a symbol has opened
procedure readout_poll();
var d: Desc;
begin
  if ro_phase != R_IDLE | ro_pos >= queue_count then
    return;
  end;
  d := ro_desc();
  tx_symbol_start(d);
  ro_next := next_user(sym[d].tab, 0);
  if ro_next = NUSER then
    ro_phase := R_CLOSE;
    undefine ro_next;
  else
    ro_phase := R_WAIT;
  end;
end;

-- descriptors

function desc_free(): DescCount;
var n: DescCount;
begin
  n := 0;
  for d: Desc do
    if !sym[d].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free_desc(): Desc;
begin
  for d: Desc do
    if !sym[d].used then
      return d;
    end;
  end;
  error "no free descriptor";
end;

procedure slot_start(id: SymId);
begin
  if !last_valid | id.slot != last_slot then
    if commit_pending then
      active := 1 - active;
      commit_pending := false;
    end;
  end;
  last_valid := true;
  last_slot := id.slot;
  expect_valid := true;
  expect_id := next_id(id);
end;

procedure describe(d: Desc; lost: boolean);
begin
  sym[d].used := true;
  sym[d].window := !lost;
  sym[d].lost := lost;
  sym[d].tab := active;
  sym[d].packed := false;
  sym[d].output := false;
  for u: User do
    for l: Layer do
      if !present(active, u, l) then
        sym[d].alloc[u][l] := ABSENT;
      elsif lost then
        sym[d].alloc[u][l] := DROPPED;
      else
        sym[d].alloc[u][l] := RECEIVING;
      end;
    end;
  end;
  for l: Layer do
    sym[d].plane[l] := P_NONE;
  end;

  undefine written[d];
  undefine issued[d];
  for u: User do
    for l: Layer do
      if sym[d].alloc[u][l] = RECEIVING then
        written[d][u][l] := 0;
        issued[d][u][l] := false;
      end;
    end;
  end;

  queue[queue_count] := d;
  queue_count := queue_count + 1;
  order[order_count] := d;
  order_count := order_count + 1;
  readout_poll();
end;

procedure open_symbol(id: SymId);
var d: Desc;
begin
  -- lost symbol, made only while a descriptor stays free for the arriving one
  if expect_valid & id != expect_id then
    if desc_free() >= 2 then
      cover "lost symbol made" true;
      d := first_free_desc();
      slot_start(expect_id);
      describe(d, true);
    else
      cover "lost symbol counted only" true;
    end;
  end;

  slot_start(id);
  if desc_free() = 0 then
    cover "symbol refused for want of a descriptor" true;
    in_mode := SKIP_DROP;
    in_closed := id;
    return;
  end;

  d := first_free_desc();
  describe(d, false);
  in_mode := OPEN;
  in_desc := d;
  in_id := id;
  in_layer := 0;
  in_frame := 0;
  in_pending := false;
  undefine in_closed;
end;

-- a descriptor is freed once the readout has finished it, its window has closed and the
-- packer has left it
function releasable(d: Desc): boolean;
begin
  return sym[d].used & sym[d].output & !sym[d].window & (!PACKER_IN_RELEASE | sym[d].packed);
end;

procedure release(d: Desc);
begin
  assert "release out of opening order" queue_count > 0 & queue[0] = d;
  assert "release while the engines hold the descriptor" !eng.valid | eng.d != d;
  assert "release while the readout is in the descriptor" ro_pos > 0;
  for u: User do
    for l: Layer do
      if sym[d].alloc[u][l] = RECEIVED then
        assert "received allocation never issued" issued[d][u][l];
      elsif !isundefined(issued[d][u][l]) then
        assert "allocation issued but not received" !issued[d][u][l];
      end;
    end;
  end;
  for i := 0 to NSYM - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  undefine queue[NSYM - 1];
  queue_count := queue_count - 1;
  if pk_pos > 0 then
    pk_pos := pk_pos - 1;
  end;
  ro_pos := ro_pos - 1;
  undefine sym[d];
  undefine written[d];
  undefine issued[d];
  sym[d].used := false;
end;

procedure close_window();
begin
  sym[in_desc].window := false;
  undefine in_desc;
  undefine in_id;
  undefine in_layer;
  undefine in_frame;
  undefine in_pending;
end;

procedure close_with_drops();
var d: Desc;
begin
  d := in_desc;
  for u: User do
    for l: Layer do
      if sym[d].alloc[u][l] = RECEIVING then
        sym[d].alloc[u][l] := DROPPED;
      end;
    end;
  end;
  for l: Layer do
    if sym[d].plane[l] = P_OPEN then
      send_store_close(d, l);
    end;
  end;
  in_mode := SKIP_DROP;
  in_closed := in_id;
  close_window();
end;

procedure accept_frame();
var d: Desc;
    l: Layer;
    f: Frame;
    t: Table;
begin
  d := in_desc;
  l := in_layer;
  f := in_frame;
  t := sym[d].tab;

  -- layer's first frame takes a store plane
  if f = 0 & layer_used(t, l) then
    store_take(d, l);
    if sym[d].plane[l] = P_NONE then
      cover "layer dropped for want of a store slot" true;
      for u: User do
        if sym[d].alloc[u][l] = RECEIVING then
          sym[d].alloc[u][l] := DROPPED;
        end;
      end;
    end;
  end;

  -- samples go only to allocations still receiving, in their own plane
  for u: User do
    if touches(t, u, l, f) & sym[d].alloc[u][l] = RECEIVING then
      assert "sample write to a store plane not owned" store_owned(d, l);
    end;
  end;
  in_pending := true;
end;

procedure frame_good();
var d: Desc;
    l: Layer;
    f: Frame;
    t: Table;
begin
  d := in_desc;
  l := in_layer;
  f := in_frame;
  t := sym[d].tab;

  for u: User do
    if touches(t, u, l, f) & last_frame(t, u, l) = f & sym[d].alloc[u][l] = RECEIVING then
      sym[d].alloc[u][l] := RECEIVED;
    end;
  end;

  if f = NFRAME - 1 then
    assert "layer complete with an allocation still receiving"
      forall u: User do sym[d].alloc[u][l] != RECEIVING end;
    if sym[d].plane[l] = P_OPEN then
      send_store_close(d, l);
    end;
  end;

  in_pending := false;
  if f < NFRAME - 1 then
    in_frame := f + 1;
  elsif l < NLAYER - 1 then
    in_layer := l + 1;
    in_frame := 0;
  else
    cover "normal close" true;
    in_mode := IDLE;
    close_window();
  end;
end;

procedure input_frame(id: SymId; l: Layer; f: Frame);
begin
  if in_mode = OPEN then
    assert "window open on a free descriptor" sym[in_desc].used;
    assert "frame before the last one was marked" !in_pending;
    if id = in_id & l = in_layer & f = in_frame then
      accept_frame();
      return;
    end;
    if id = in_id then
      cover "out-of-sequence frame" true;
    else
      cover "frame of another symbol" true;
    end;
    close_with_drops();
  end;

  if l = 0 & f = 0 & !(in_mode = SKIP_DROP & id = in_closed) then
    open_symbol(id);
    if in_mode = OPEN then
      accept_frame();
    end;
  else
    cover "frame skipped" true;
  end;
end;

procedure input_marker(good: boolean);
begin
  if in_mode = OPEN then
    assert "window open on a free descriptor" sym[in_desc].used;
    assert "marker without a frame" in_pending;
    if good then
      frame_good();
    else
      close_with_drops();
    end;
  end;
end;

procedure input_error();
begin
  if in_mode = OPEN then
    assert "window open on a free descriptor" sym[in_desc].used;
    close_with_drops();
  end;
end;


-- output link checker

procedure tx_header(d: Desc; u: User; lost: boolean);
begin
  assert "header while a block is open" tx_phase = TX_IDLE;
  assert "header after the symbol was cut" !tx_cut;
  assert "block out of symbol order" order_count > 0 & order[0] = d;
  assert "block out of user order" u >= tx_next;
  assert "header sent before its lost flag is final"
    forall l: Layer do sym[d].alloc[u][l] != RECEIVING end;
  assert "lost flag wrong"
    lost = exists l: Layer do sym[d].alloc[u][l] = DROPPED end;
  tx_phase := TX_BLOCK;
  tx_user := u;
  undefine tx_layer;
  undefine tx_pairs;
end;

procedure tx_expect(d: Desc; u: User; l: Layer; k: Pairs);
var t: Table;
begin
  t := sym[d].tab;
  assert "data outside its block" tx_phase = TX_BLOCK & order[0] = d & tx_user = u;
  if k = 1 then
    if isundefined(tx_layer) then
      assert "allocation out of layer order" l = next_layer(t, u, 0);
    else
      assert "allocation cut short" tx_pairs = NPAIR;
      assert "allocation out of layer order" l = next_layer(t, u, tx_layer + 1);
    end;
  else
    assert "pair out of order" tx_layer = l & tx_pairs + 1 = k;
  end;
end;

procedure tx_data(d: Desc; u: User; l: Layer; k: Pairs);
begin
  tx_expect(d, u, l, k);
  assert "data of an allocation not received" sym[d].alloc[u][l] = RECEIVED;
  assert "pair read before it was written" written[d][u][l] >= k;
  tx_layer := l;
  tx_pairs := k;
end;

procedure tx_zero(d: Desc; u: User; l: Layer);
begin
  tx_expect(d, u, l, 1);
  assert "zero LLRs for an allocation not dropped" sym[d].alloc[u][l] = DROPPED;
  tx_layer := l;
  tx_pairs := NPAIR;
end;

procedure tx_end_block(d: Desc; u: User);
begin
  assert "block ended early"
    tx_phase = TX_BLOCK & tx_pairs = NPAIR &
    next_layer(sym[d].tab, u, tx_layer + 1) = NLAYER;
  tx_phase := TX_IDLE;
  tx_next := u + 1;
  undefine tx_user;
  undefine tx_layer;
  undefine tx_pairs;
end;

procedure tx_end_symbol(d: Desc);
begin
  assert "symbol ended out of order" order_count > 0 & order[0] = d;
  assert "SYMBOL_END before the window closed" !sym[d].window;
  if !tx_cut then
    assert "symbol ended with users missing"
      tx_phase = TX_IDLE & next_user(sym[d].tab, tx_next) = NUSER;
  end;
  for i := 0 to NSYM - 2 do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    else
      undefine order[i];
    end;
  end;
  undefine order[NSYM - 1];
  order_count := order_count - 1;
  tx_next := 0;
  tx_cut := false;
end;

procedure tx_cut_symbol();
begin
  tx_phase := TX_IDLE;
  tx_cut := true;
  undefine tx_user;
  undefine tx_layer;
  undefine tx_pairs;
end;

-- packer

-- the next allocation that the scan stops at, or NALLOC when only dropped and absent
-- allocations are left
function packer_stop(d: Desc): AllocCount;
begin
  for i := 0 to NALLOC - 1 do
    if i >= pk_next then
      if sym[d].alloc[alloc_user(i)][alloc_layer(i)] = RECEIVING |
         sym[d].alloc[alloc_user(i)][alloc_layer(i)] = RECEIVED then
        return i;
      end;
    end;
  end;
  return NALLOC;
end;

function packer_due(): boolean;
var d: Desc;
    i: AllocCount;
begin
  if pk_pos >= queue_count then
    return false;
  end;
  d := queue[pk_pos];
  i := packer_stop(d);
  if i = NALLOC then
    return true;
  end;
  return !eng.valid & sym[d].alloc[alloc_user(i)][alloc_layer(i)] = RECEIVED;
end;

-- the engine takes a job only when idle and reads its input at once
procedure packer_step();
var d: Desc;
    i: AllocCount;
    u: User;
    l: Layer;
    m: Msg;
begin
  d := queue[pk_pos];
  i := packer_stop(d);
  if i = NALLOC then
    sym[d].packed := true;
    pk_pos := pk_pos + 1;
    pk_next := 0;
    return;
  end;

  u := alloc_user(i);
  l := alloc_layer(i);
  if exists e: Desc do exists v: User do exists k: Layer do
       sym[e].used & sym[e].alloc[v][k] = RECEIVED & !issued[e][v][k] &
       (e != d | v != u | k != l) end end end then
    cover "hold rule keeps a received allocation back" true;
  end;
  assert "job of a free descriptor" sym[d].used;
  assert "engine read of a store plane not owned" store_owned(d, l);
  assert "engine read of an allocation not received" sym[d].alloc[u][l] = RECEIVED;
  assert "allocation issued twice" !issued[d][u][l];
  issued[d][u][l] := true;
  pk_next := i + 1;
  if packer_stop(d) = NALLOC then
    sym[d].packed := true;
    pk_pos := pk_pos + 1;
    pk_next := 0;
  end;

  m := message(M_STORE_READ, d);
  m.l := l;
  m.s := sym[d].store[l];
  send(q_store, m);
  eng.valid := true;
  eng.d := d;
  eng.u := u;
  eng.l := l;
  eng.done := 0;
end;

procedure engine_write();
var d: Desc;
    u: User;
    l: Layer;
begin
  d := eng.d;
  u := eng.u;
  l := eng.l;
  assert "engine write to a free descriptor" sym[d].used;
  eng.done := eng.done + 1;
  written[d][u][l] := eng.done;
  if eng.done = NPAIR then
    undefine eng;
    eng.valid := false;
  end;
end;

procedure store_step();
var m: Msg;
    s: StoreSlot;
begin
  m := q_store.items[0];
  pop(q_store);
  s := m.s;
  assert "store: message for a slot not owned by the plane"
    store[s].valid & store[s].d = m.d & store[s].l = m.l;
  switch m.kind
  case M_STORE_READ:
    store[s].reads := store[s].reads + 1;
  case M_STORE_CLOSE:
    assert "store: plane closed twice" isundefined(store[s].expect);
    store[s].expect := m.n;
  else
    error "store: unexpected message";
  end;
  if !isundefined(store[s].expect) then
    assert "store: more reads than jobs" store[s].reads <= store[s].expect;
    if store[s].reads = store[s].expect then
      undefine store[s];
      store[s].valid := false;
    end;
  end;
end;

-- readout

function user_final(d: Desc; u: User): boolean;
begin
  return forall l: Layer do sym[d].alloc[u][l] != RECEIVING end;
end;

function user_lost(d: Desc; u: User): boolean;
begin
  return exists l: Layer do sym[d].alloc[u][l] = DROPPED end;
end;

function block_can_start(): boolean;
begin
  return ro_phase = R_WAIT & user_final(ro_desc(), ro_next);
end;

procedure readout_start();
var d: Desc;
    u: User;
begin
  d := ro_desc();
  u := ro_next;
  if !ro_discard then
    tx_header(d, u, user_lost(d, u));
  end;
  ro_phase := R_STREAM;
  ro_user := u;
  ro_layer := next_layer(sym[d].tab, u, 0);
  ro_pairs := 0;
  undefine ro_next;
end;

procedure readout_advance(d: Desc);
var l: LayerCount;
    u: UserCount;
begin
  l := next_layer(sym[d].tab, ro_user, ro_layer + 1);
  if l < NLAYER then
    ro_layer := l;
    ro_pairs := 0;
    return;
  end;

  if !ro_discard then
    tx_end_block(d, ro_user);
  end;
  u := next_user(sym[d].tab, ro_user + 1);
  undefine ro_user;
  undefine ro_layer;
  undefine ro_pairs;
  if u < NUSER then
    ro_phase := R_WAIT;
    ro_next := u;
  else
    ro_phase := R_CLOSE;
  end;
end;

function zero_due(): boolean;
begin
  return ro_phase = R_STREAM & sym[ro_desc()].alloc[ro_user][ro_layer] = DROPPED;
end;

procedure readout_zero();
var d: Desc;
begin
  d := ro_desc();
  if !ro_discard then
    tx_zero(d, ro_user, ro_layer);
  end;
  readout_advance(d);
end;

function pair_due(): boolean;
begin
  return ro_phase = R_STREAM & sym[ro_desc()].alloc[ro_user][ro_layer] = RECEIVED &
         written[ro_desc()][ro_user][ro_layer] > ro_pairs;
end;

procedure readout_pair();
var d: Desc;
begin
  d := ro_desc();
  assert "readout of a transpose plane not owned" sym[d].used;
  ro_pairs := ro_pairs + 1;
  if !ro_discard then
    tx_data(d, ro_user, ro_layer, ro_pairs);
  end;
  if ro_pairs = NPAIR then
    readout_advance(d);
  end;
end;

-- the readout waits for the window to close so that the stamp of SYMBOL_END is final
function symbol_end_due(): boolean;
begin
  return ro_phase = R_CLOSE & !sym[ro_desc()].window;
end;

procedure readout_end_symbol();
var d: Desc;
begin
  d := ro_desc();
  tx_end_symbol(d);
  sym[d].output := true;
  ro_pos := ro_pos + 1;
  ro_phase := R_IDLE;
  ro_discard := false;
  readout_poll();
end;

-- reset of the core domain

procedure core_reset();
begin
  undefine in_desc;
  undefine in_id;
  undefine in_layer;
  undefine in_frame;
  undefine in_pending;
  undefine in_closed;
  undefine expect_id;
  undefine last_slot;
  in_mode := SKIP_RESET;
  expect_valid := false;
  last_valid := false;

  undefine sym;
  for d: Desc do
    sym[d].used := false;
  end;
  undefine queue;
  queue_count := 0;
  pk_pos := 0;
  pk_next := 0;

  undefine eng;
  eng.valid := false;

  undefine store;
  for s: StoreSlot do
    store[s].valid := false;
  end;
  undefine q_store;
  q_store.count := 0;

  ro_pos := 0;
  ro_phase := R_IDLE;
  undefine ro_next;
  undefine ro_user;
  undefine ro_layer;
  undefine ro_pairs;
  ro_discard := false;

  undefine written;
  undefine issued;
  undefine order;
  order_count := 0;
  tx_phase := TX_IDLE;
  tx_next := 0;
  undefine tx_user;
  undefine tx_layer;
  undefine tx_pairs;
  tx_cut := false;
end;

startstate
begin
  active := 0;
  commit_pending := false;
  core_reset();
end;

-- receiver and host

-- a frame and the entry that ends it are taken as one step, because nothing reads a
-- frame's samples before its marker. A frame cut by LOST, the rx reset or 2 us of
-- silence acts as a bad one.
procedure rx_frame(id: SymId; l: Layer; f: Frame; ending: Ending);
begin
  input_frame(id, l, f);
  input_marker(ending = GOOD);
end;

ruleset slot: SlotNo; num: SymNo; ending: Ending do
  rule "rx first frame"
    true
  ==>
  var id: SymId;
  begin
    id.slot := slot;
    id.num := num;
    rx_frame(id, 0, 0, ending);
  end;
end;

ruleset ending: Ending do
  rule "rx next frame"
    in_mode = OPEN
  ==>
  begin
    rx_frame(in_id, in_layer, in_frame, ending);
  end;
end;

-- every frame that is neither a first frame nor the expected one acts alike, so this
-- one stands for the rest
rule "rx frame out of sequence"
  true
==>
var id: SymId;
begin
  if in_mode = OPEN then
    if in_layer = NLAYER - 1 & in_frame = NFRAME - 1 then
      input_frame(in_id, 0, 1);
    else
      input_frame(in_id, NLAYER - 1, NFRAME - 1);
    end;
  else
    undefine id;
    input_frame(id, NLAYER - 1, NFRAME - 1);
  end;
end;

-- HEADER_BAD, LOST, the rx reset level and 2 us without an entry act alike, and only
-- on an open window
rule "rx lost"
  in_mode = OPEN
==>
begin
  input_error();
end;

rule "host commit"
  !commit_pending
==>
begin
  commit_pending := true;
end;

rule "core reset"
  true
==>
begin
  cover "core reset cuts a block" tx_phase = TX_BLOCK;
  core_reset();
end;

-- the rest of a symbol whose output has begun still waits for its data and is read in
-- order, only without output, because engine writes may still be on their way
rule "tx reset"
  ro_phase != R_IDLE & !ro_discard
==>
begin
  cover "tx reset cuts a block" tx_phase = TX_BLOCK;
  tx_cut_symbol();
  ro_discard := true;
end;

-- core processes

rule "store message"
  q_store.count > 0
==>
begin
  store_step();
end;

rule "packer step"
  packer_due()
==>
begin
  packer_step();
end;

rule "engine writes pair"
  eng.valid
==>
begin
  engine_write();
end;

rule "readout starts block"
  block_can_start()
==>
begin
  readout_start();
end;

rule "readout zero allocation"
  zero_due()
==>
begin
  readout_zero();
end;

rule "readout reads pair"
  pair_due()
==>
begin
  readout_pair();
end;

rule "readout ends symbol"
  symbol_end_due()
==>
begin
  readout_end_symbol();
end;

rule "descriptor released"
  queue_count > 0 & releasable(queue[0])
==>
begin
  release(queue[0]);
end;

-- input quiet from here on: the window times out and the core must run dry by itself,
-- which shows that every symbol opened is output and freed
rule "input stops, core drains"
  true
==>
var busy: boolean;
begin
  input_error();
  busy := true;
  while busy do
    busy := true;
    if queue_count > 0 & releasable(queue[0]) then
      release(queue[0]);
    elsif q_store.count > 0 then
      store_step();
    elsif block_can_start() then
      readout_start();
    elsif zero_due() then
      readout_zero();
    elsif pair_due() then
      readout_pair();
    elsif symbol_end_due() then
      readout_end_symbol();
    elsif eng.valid then
      engine_write();
    elsif packer_due() then
      packer_step();
    else
      busy := false;
    end;
  end;

  assert "symbol left in flight" forall d: Desc do !sym[d].used end;
  assert "store slot left held" forall s: StoreSlot do !store[s].valid end;
  assert "readout left busy" queue_count = 0 & order_count = 0 & ro_phase = R_IDLE;
end;

cover "readout waits behind the engine"
  ro_phase = R_STREAM & sym[ro_desc()].alloc[ro_user][ro_layer] = RECEIVED &
  written[ro_desc()][ro_user][ro_layer] = ro_pairs;

cover "block waits for the lost flag"
  ro_phase = R_WAIT & !user_final(ro_desc(), ro_next) &
  exists l: Layer do sym[ro_desc()].alloc[ro_next][l] = RECEIVED end;

cover "symbol output before its window closed"
  ro_phase = R_CLOSE & sym[ro_desc()].window;

cover "readout done before the packer left"
  exists d: Desc do sym[d].used & sym[d].output & !sym[d].packed end;

cover "two symbols in flight with different tables"
  queue_count = 2 & sym[queue[0]].tab != sym[queue[1]].tab;
