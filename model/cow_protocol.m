const
  BANKS: 2;
  LBAS: 3;
  PENS: 4;
  VERSIONS: 4;
  NAMESPACES: 2;
  CONTEXTS: 2;
  REQUESTS: 3;
  NODE_SLOTS: 1;
  LOCK_WAIT_ENTRIES: 1;
  LOCK_LIMIT: 1;
  WORK_DEPTH: 2;
  LINK_DEPTH: 2;
  RESULT_DEPTH: 2;
  MAX_COUNT: 4;

type
  bank_t: 0..BANKS-1;
  lba_t: 0..LBAS-1;
  pen_t: 0..PENS-1;
  pen_field_t: 0..PENS;
  ver_t: 0..VERSIONS-1;
  ns_t: 0..NAMESPACES-1;
  ctx_t: 0..CONTEXTS-1;
  ctx_field_t: 0..CONTEXTS;
  seq_t: 0..REQUESTS-1;
  seq_count_t: 0..REQUESTS;
  count_t: 0..MAX_COUNT;

  kind_t: enum { LOOKUP, COW, SNAPSHOT };
  status_t: enum { MAPPED, UNMAPPED, NO_SPACE, NODE_FULL, DONE };
  cow_kind_t: enum { COW_LOCK, COW_SET_ONE, COW_DEC_RELEASE, COW_FREE };
  rep_code_t: enum { REP_LOCKED, REP_IN_PLACE, REP_BUSY, REP_ZERO };

  ctx_state_t: enum {
    IDLE,
    WAIT_GRANT,
    WALK,
    SEND_LOCK,
    WAIT_REPLY,
    WRITE,
    SEND_SET_ONE,
    WAIT_RESULTS,
    SEND_DEC,
    SEND_FREE,
    RESULT
  };

  work_t: record
    kind: kind_t;
    seq: seq_t;
    ns: ns_t;
    lba: lba_t;
    version: ver_t;
    new_pen: pen_t;
    cows_before: seq_count_t;
  end;

  ctx_rec_t: record
    state: ctx_state_t;
    work: work_t;
    old_pen: pen_field_t;
    replace: boolean;
    status: status_t;
    result_pen: pen_field_t;
    in_place: boolean;
  end;

  cow_msg_t: record
    kind: cow_kind_t;
    ctx: ctx_t;
    pen: pen_t;
  end;

  upd_msg_t: record
    kind: cow_kind_t;
    src_bank: bank_t;
    src_ctx: ctx_t;
    pen: pen_t;
  end;

  rep_msg_t: record
    dst_bank: bank_t;
    dst_ctx: ctx_t;
    code: rep_code_t;
    pen: pen_t;
  end;

  result_t: record
    seq: seq_t;
    kind: kind_t;
    lba: lba_t;
    status: status_t;
    pen: pen_field_t;
  end;

  parked_t: record
    used: boolean;
    src_bank: bank_t;
    src_ctx: ctx_t;
    pen: pen_t;
  end;

  plock_t: record
    held: boolean;
    src_bank: bank_t;
    src_ctx: ctx_t;
  end;

var
  map: array[ver_t] of array[lba_t] of pen_field_t;
  count: array[pen_t] of count_t;
  free: array[pen_t] of boolean;
  newest: array[ns_t] of ver_t;
  snapshot_pending: boolean;
  snapshot_seq: seq_t;
  snapshot_done: boolean;

  issued: seq_count_t;
  request_kind: array[seq_t] of kind_t;
  request_lba: array[seq_t] of lba_t;
  answered: array[seq_t] of boolean;
  cows_open: array[ns_t] of seq_count_t;
  cows_accepted: array[lba_t] of seq_count_t;
  cows_written: array[lba_t] of seq_count_t;

  work_queue: array[bank_t] of record
    size: 0..WORK_DEPTH;
    item: array[0..WORK_DEPTH-1] of work_t;
  end;
  ctx: array[bank_t] of array[ctx_t] of ctx_rec_t;
  logical_lock: array[lba_t] of ctx_field_t;

  cow_link: array[bank_t] of record
    size: 0..LINK_DEPTH;
    item: array[0..LINK_DEPTH-1] of cow_msg_t;
  end;
  upd_link: array[bank_t] of record
    size: 0..LINK_DEPTH;
    item: array[0..LINK_DEPTH-1] of upd_msg_t;
  end;
  rep_link: array[bank_t] of record
    size: 0..LINK_DEPTH;
    item: array[0..LINK_DEPTH-1] of rep_msg_t;
  end;
  parked: array[bank_t] of array[0..LOCK_WAIT_ENTRIES-1] of parked_t;
  plock: array[pen_t] of plock_t;
  locks_out: array[bank_t] of 0..BANKS*CONTEXTS;

  bank_results: array[bank_t] of record
    size: 0..RESULT_DEPTH;
    item: array[0..RESULT_DEPTH-1] of result_t;
  end;
  top_results: record
    size: 0..RESULT_DEPTH;
    item: array[0..RESULT_DEPTH-1] of result_t;
  end;

-- address maps

function lba_bank(x: lba_t): bank_t;
begin
  if x = 2 then return 1; else return 0; end;
end;

function pen_bank(p: pen_t): bank_t;
begin
  return p % 2;
end;

function older(v: ver_t): ver_t;
begin
  if v = 3 then return 1; else return 0; end;
end;

-- map queries

function entries(p: pen_t): count_t;
var n: count_t;
begin
  n := 0;
  for v: ver_t do
    for x: lba_t do
      if map[v][x] = p then n := n + 1; end;
    end;
  end;
  return n;
end;

function node_used(v: ver_t; b: bank_t): count_t;
var n: count_t;
begin
  n := 0;
  for x: lba_t do
    if lba_bank(x) = b & map[v][x] != PENS then n := n + 1; end;
  end;
  return n;
end;

function found_version(v: ver_t; x: lba_t): ver_t;
var w: ver_t;
begin
  w := v;
  while map[w][x] = PENS & w != 0 do
    w := older(w);
  end;
  return w;
end;

-- small queues

procedure push_work(b: bank_t; w: work_t);
begin
  work_queue[b].item[work_queue[b].size] := w;
  work_queue[b].size := work_queue[b].size + 1;
end;

procedure pop_work(b: bank_t);
begin
  for i := 1 to WORK_DEPTH-1 do
    work_queue[b].item[i-1] := work_queue[b].item[i];
  end;
  work_queue[b].size := work_queue[b].size - 1;
  undefine work_queue[b].item[WORK_DEPTH-1];
end;

procedure push_cow(b: bank_t; k: cow_kind_t; c: ctx_t; p: pen_t);
var m: cow_msg_t;
begin
  m.kind := k;
  m.ctx := c;
  m.pen := p;
  cow_link[b].item[cow_link[b].size] := m;
  cow_link[b].size := cow_link[b].size + 1;
end;

procedure pop_cow(b: bank_t);
begin
  for i := 1 to LINK_DEPTH-1 do
    cow_link[b].item[i-1] := cow_link[b].item[i];
  end;
  cow_link[b].size := cow_link[b].size - 1;
  undefine cow_link[b].item[LINK_DEPTH-1];
end;

procedure push_upd(b: bank_t; m: upd_msg_t);
begin
  upd_link[b].item[upd_link[b].size] := m;
  upd_link[b].size := upd_link[b].size + 1;
end;

procedure pop_upd(b: bank_t);
begin
  for i := 1 to LINK_DEPTH-1 do
    upd_link[b].item[i-1] := upd_link[b].item[i];
  end;
  upd_link[b].size := upd_link[b].size - 1;
  undefine upd_link[b].item[LINK_DEPTH-1];
end;

procedure push_rep(b: bank_t; dst_bank: bank_t; dst_ctx: ctx_t; code: rep_code_t; p: pen_t);
var m: rep_msg_t;
begin
  m.dst_bank := dst_bank;
  m.dst_ctx := dst_ctx;
  m.code := code;
  m.pen := p;
  rep_link[b].item[rep_link[b].size] := m;
  rep_link[b].size := rep_link[b].size + 1;
end;

procedure pop_rep(b: bank_t);
begin
  for i := 1 to LINK_DEPTH-1 do
    rep_link[b].item[i-1] := rep_link[b].item[i];
  end;
  rep_link[b].size := rep_link[b].size - 1;
  undefine rep_link[b].item[LINK_DEPTH-1];
end;

procedure push_bank_result(b: bank_t; r: result_t);
begin
  bank_results[b].item[bank_results[b].size] := r;
  bank_results[b].size := bank_results[b].size + 1;
end;

procedure pop_bank_result(b: bank_t);
begin
  for i := 1 to RESULT_DEPTH-1 do
    bank_results[b].item[i-1] := bank_results[b].item[i];
  end;
  bank_results[b].size := bank_results[b].size - 1;
  undefine bank_results[b].item[RESULT_DEPTH-1];
end;

procedure push_top_result(s: seq_t; k: kind_t; x: lba_t; st: status_t);
var r: result_t;
begin
  r.seq := s;
  r.kind := k;
  r.lba := x;
  r.status := st;
  r.pen := PENS;
  top_results.item[top_results.size] := r;
  top_results.size := top_results.size + 1;
end;

procedure pop_top_result();
begin
  for i := 1 to RESULT_DEPTH-1 do
    top_results.item[i-1] := top_results.item[i];
  end;
  top_results.size := top_results.size - 1;
  undefine top_results.item[RESULT_DEPTH-1];
end;

procedure free_context(b: bank_t; c: ctx_t);
begin
  undefine ctx[b][c];
  ctx[b][c].state := IDLE;
end;

-- ordering helpers

function earlier_cow_open(b: bank_t; x: lba_t; s: seq_t): boolean;
begin
  return exists c: ctx_t do
    ctx[b][c].state != IDLE & ctx[b][c].work.kind = COW &
    ctx[b][c].work.lba = x & ctx[b][c].work.seq < s
  endexists;
end;

function earlier_lookup_open(b: bank_t; x: lba_t; s: seq_t): boolean;
begin
  return exists c: ctx_t do
    ctx[b][c].state != IDLE & ctx[b][c].work.kind = LOOKUP &
    ctx[b][c].work.lba = x & ctx[b][c].work.seq < s
  endexists;
end;

function earlier_result_in_flight(b: bank_t; x: lba_t; s: seq_t): boolean;
begin
  return exists i: 0..RESULT_DEPTH-1 do
    i < bank_results[b].size & bank_results[b].item[i].lba = x &
    bank_results[b].item[i].seq < s
  endexists;
end;

function lookup_holds(p: pen_t): boolean;
begin
  return (exists b: bank_t do exists i: 0..RESULT_DEPTH-1 do
            i < bank_results[b].size & bank_results[b].item[i].kind = LOOKUP &
            bank_results[b].item[i].pen = p
          endexists endexists) |
         (exists b: bank_t do exists c: ctx_t do
            ctx[b][c].state = RESULT & ctx[b][c].work.kind = LOOKUP &
            ctx[b][c].result_pen = p
          endexists endexists);
end;

function reservations(p: pen_t): count_t;
var n: count_t;
begin
  n := 0;
  for b: bank_t do
    for i := 0 to WORK_DEPTH-1 do
      if i < work_queue[b].size & work_queue[b].item[i].kind = COW &
         work_queue[b].item[i].new_pen = p then
        n := n + 1;
      end;
    end;
    for c: ctx_t do
      if ctx[b][c].state != IDLE & ctx[b][c].work.kind = COW &
         ctx[b][c].work.new_pen = p & !(ctx[b][c].state = RESULT & (ctx[b][c].status != MAPPED | ctx[b][c].in_place)) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function pen_in_flight(p: pen_t): boolean;
begin
  return (exists b: bank_t do exists c: ctx_t do
            ctx[b][c].state != IDLE & ctx[b][c].work.kind = COW &
            (ctx[b][c].work.new_pen = p | ctx[b][c].old_pen = p)
          endexists endexists) |
         (exists b: bank_t do exists i: 0..LINK_DEPTH-1 do
            (i < cow_link[b].size & cow_link[b].item[i].pen = p) |
            (i < upd_link[b].size & upd_link[b].item[i].pen = p) |
            (i < rep_link[b].size & rep_link[b].item[i].pen = p)
          endexists endexists) |
         (exists b: bank_t do exists e: 0..LOCK_WAIT_ENTRIES-1 do
            parked[b][e].used & parked[b][e].pen = p
          endexists endexists);
end;

function all_answered(): boolean;
begin
  return issued = REQUESTS & !snapshot_pending &
         forall s: seq_t do answered[s] endforall &
         forall b: bank_t do
           upd_link[b].size = 0 & cow_link[b].size = 0 & rep_link[b].size = 0
         endforall;
end;

-- extent 0 is held three times (LBAs 0 and 2 in version 1, LBA 1 in version
-- 2), so writers from both banks meet on its lock, and extent 1 is held
-- twice by the base map, so every write that finds it inserts

startstate "shared extents"
begin
  for v: ver_t do
    for x: lba_t do
      map[v][x] := PENS;
    end;
  end;
  map[0][0] := 1;
  map[0][2] := 1;
  map[1][0] := 0;
  map[1][2] := 0;
  map[2][1] := 0;
  count[0] := 3;
  count[1] := 2;
  count[2] := 0;
  count[3] := 0;
  free[0] := false;
  free[1] := false;
  free[2] := true;
  free[3] := true;
  newest[0] := 1;
  newest[1] := 2;
  snapshot_pending := false;
  undefine snapshot_seq;
  snapshot_done := false;

  issued := 0;
  for s: seq_t do
    undefine request_kind[s];
    undefine request_lba[s];
    answered[s] := false;
  end;
  for n: ns_t do
    cows_open[n] := 0;
  end;
  for x: lba_t do
    cows_accepted[x] := 0;
    cows_written[x] := 0;
    logical_lock[x] := CONTEXTS;
  end;

  for b: bank_t do
    undefine work_queue[b];
    work_queue[b].size := 0;
    undefine cow_link[b];
    cow_link[b].size := 0;
    undefine upd_link[b];
    upd_link[b].size := 0;
    undefine rep_link[b];
    rep_link[b].size := 0;
    undefine bank_results[b];
    bank_results[b].size := 0;
    for c: ctx_t do
      free_context(b, c);
    end;
    for e: 0..LOCK_WAIT_ENTRIES-1 do
      undefine parked[b][e];
      parked[b][e].used := false;
    end;
    locks_out[b] := 0;
  end;
  undefine top_results;
  top_results.size := 0;
  for p: pen_t do
    undefine plock[p];
    plock[p].held := false;
  end;
end;

-- ingress and dispatch

ruleset n: ns_t; x: lba_t do
  rule "accept lookup"
    issued < REQUESTS & !snapshot_pending & work_queue[lba_bank(x)].size < WORK_DEPTH
  ==>
  var w: work_t;
  begin
    w.kind := LOOKUP;
    w.seq := issued;
    w.ns := n;
    w.lba := x;
    w.version := newest[n];
    w.cows_before := cows_accepted[x];
    request_kind[issued] := LOOKUP;
    request_lba[issued] := x;
    push_work(lba_bank(x), w);
    issued := issued + 1;
  end;

  rule "accept cow, no space"
    issued < REQUESTS & !snapshot_pending & top_results.size < RESULT_DEPTH &
    forall p: pen_t do !free[p] endforall
  ==>
  begin
    request_kind[issued] := COW;
    request_lba[issued] := x;
    push_top_result(issued, COW, x, NO_SPACE);
    issued := issued + 1;
  end;
end;

-- the ring hands out its lowest free extent, which keeps the state count down
-- and still lets a freed extent be reused at once
function lowest_free(): pen_t;
var q: pen_field_t;
begin
  q := PENS;
  for p: pen_t do
    if free[p] & q = PENS then q := p; end;
  end;
  return q;
end;

ruleset n: ns_t; x: lba_t do
  rule "accept cow"
    issued < REQUESTS & !snapshot_pending & work_queue[lba_bank(x)].size < WORK_DEPTH &
    exists p: pen_t do free[p] endexists
  ==>
  var w: work_t;
      p: pen_t;
  begin
    p := lowest_free();
    assert entries(p) = 0 & count[p] = 0 "free extent is mapped or counted";
    assert reservations(p) = 0 "extent reserved twice";
    assert !lookup_holds(p) "extent reserved while a lookup result naming it is in flight";
    free[p] := false;
    w.kind := COW;
    w.seq := issued;
    w.ns := n;
    w.lba := x;
    w.version := newest[n];
    w.new_pen := p;
    w.cows_before := cows_accepted[x];
    cows_accepted[x] := cows_accepted[x] + 1;
    cows_open[n] := cows_open[n] + 1;
    request_kind[issued] := COW;
    request_lba[issued] := x;
    push_work(lba_bank(x), w);
    issued := issued + 1;
  end;
end;

-- snapshot of namespace 0 makes version 3 newest, with path 3, 1, 0
rule "accept snapshot"
  issued < REQUESTS & !snapshot_pending & !snapshot_done
==>
begin
  snapshot_pending := true;
  snapshot_seq := issued;
  request_kind[issued] := SNAPSHOT;
  undefine request_lba[issued];
  issued := issued + 1;
end;

rule "apply snapshot"
  snapshot_pending & cows_open[0] = 0 & top_results.size < RESULT_DEPTH
==>
begin
  newest[0] := 3;
  snapshot_pending := false;
  snapshot_done := true;
  push_top_result(snapshot_seq, SNAPSHOT, 0, DONE);
end;

-- lock check, grant and context allocation

ruleset b: bank_t; c: ctx_t do
  rule "allocate context"
    work_queue[b].size > 0 & ctx[b][c].state = IDLE
  ==>
  begin
    ctx[b][c].work := work_queue[b].item[0];
    ctx[b][c].state := WAIT_GRANT;
    ctx[b][c].old_pen := PENS;
    ctx[b][c].replace := false;
    ctx[b][c].in_place := false;
    ctx[b][c].result_pen := PENS;
    pop_work(b);
  end;

  -- a lookup waits for every earlier COW of its LBA, and a COW also waits
  -- until every earlier lookup of its LBA has its result, so that neither
  -- sees the other's side of the write
  rule "grant"
    ctx[b][c].state = WAIT_GRANT &
    !earlier_cow_open(b, ctx[b][c].work.lba, ctx[b][c].work.seq) &
    (ctx[b][c].work.kind = LOOKUP |
     (logical_lock[ctx[b][c].work.lba] = CONTEXTS &
      !earlier_lookup_open(b, ctx[b][c].work.lba, ctx[b][c].work.seq)))
  ==>
  begin
    if ctx[b][c].work.kind = COW then
      logical_lock[ctx[b][c].work.lba] := c;
    end;
    ctx[b][c].state := WALK;
  end;

  rule "walk"
    ctx[b][c].state = WALK
  ==>
  var v: ver_t;
      x: lba_t;
  begin
    x := ctx[b][c].work.lba;
    v := found_version(ctx[b][c].work.version, x);
    if ctx[b][c].work.kind = LOOKUP then
      assert cows_written[x] = ctx[b][c].work.cows_before "lookup does not see exactly the COW writes accepted before it";
      ctx[b][c].result_pen := map[v][x];
      if map[v][x] = PENS then
        ctx[b][c].status := UNMAPPED;
      else
        ctx[b][c].status := MAPPED;
      end;
      ctx[b][c].state := RESULT;
    elsif v = ctx[b][c].work.version & map[v][x] != PENS then
      ctx[b][c].old_pen := map[v][x];
      ctx[b][c].replace := true;
      ctx[b][c].state := SEND_LOCK;
    else
      ctx[b][c].state := WRITE;
    end;
  end;

  rule "send lock"
    ctx[b][c].state = SEND_LOCK & cow_link[b].size < LINK_DEPTH
  ==>
  begin
    push_cow(b, COW_LOCK, c, ctx[b][c].old_pen);
    ctx[b][c].state := WAIT_REPLY;
  end;

  rule "entry write"
    ctx[b][c].state = WRITE
  ==>
  var v: ver_t;
      x: lba_t;
  begin
    v := ctx[b][c].work.version;
    x := ctx[b][c].work.lba;
    assert newest[ctx[b][c].work.ns] = v "COW writes into a version that is no longer newest";
    assert cows_written[x] = ctx[b][c].work.cows_before "COW writes out of acceptance order";
    cows_written[x] := cows_written[x] + 1;
    if ctx[b][c].replace then
      assert plock[ctx[b][c].old_pen].held & plock[ctx[b][c].old_pen].src_bank = b &
             plock[ctx[b][c].old_pen].src_ctx = c "entry replaced without the physical lock";
      map[v][x] := ctx[b][c].work.new_pen;
      ctx[b][c].state := SEND_SET_ONE;
    elsif node_used(v, b) < NODE_SLOTS then
      map[v][x] := ctx[b][c].work.new_pen;
      ctx[b][c].state := SEND_SET_ONE;
    else
      ctx[b][c].status := NODE_FULL;
      ctx[b][c].state := SEND_FREE;
    end;
  end;

  rule "send set one"
    ctx[b][c].state = SEND_SET_ONE & cow_link[b].size < LINK_DEPTH
  ==>
  begin
    push_cow(b, COW_SET_ONE, c, ctx[b][c].work.new_pen);
    ctx[b][c].status := MAPPED;
    ctx[b][c].result_pen := ctx[b][c].work.new_pen;
    if ctx[b][c].replace then
      ctx[b][c].state := WAIT_RESULTS;
    else
      ctx[b][c].state := RESULT;
    end;
  end;

  rule "earlier results gone"
    ctx[b][c].state = WAIT_RESULTS &
    !earlier_result_in_flight(b, ctx[b][c].work.lba, ctx[b][c].work.seq)
  ==>
  begin
    ctx[b][c].state := SEND_DEC;
  end;

  rule "send dec release"
    ctx[b][c].state = SEND_DEC & cow_link[b].size < LINK_DEPTH
  ==>
  begin
    push_cow(b, COW_DEC_RELEASE, c, ctx[b][c].old_pen);
    ctx[b][c].old_pen := PENS;
    ctx[b][c].state := RESULT;
  end;

  rule "send free"
    ctx[b][c].state = SEND_FREE & cow_link[b].size < LINK_DEPTH
  ==>
  begin
    push_cow(b, COW_FREE, c, ctx[b][c].work.new_pen);
    ctx[b][c].state := RESULT;
  end;

  rule "host result"
    ctx[b][c].state = RESULT & bank_results[b].size < RESULT_DEPTH
  ==>
  var r: result_t;
  begin
    r.seq := ctx[b][c].work.seq;
    r.kind := ctx[b][c].work.kind;
    r.lba := ctx[b][c].work.lba;
    r.status := ctx[b][c].status;
    r.pen := ctx[b][c].result_pen;
    push_bank_result(b, r);
    if ctx[b][c].work.kind = COW then
      assert logical_lock[r.lba] = c "logical lock lost before the result";
      logical_lock[r.lba] := CONTEXTS;
      cows_open[ctx[b][c].work.ns] := cows_open[ctx[b][c].work.ns] - 1;
    end;
    free_context(b, c);
  end;
end;

-- CoW unit routing

procedure free_extent(p: pen_t);
begin
  assert entries(p) = 0 & count[p] = 0 "freed extent is still mapped or counted";
  assert !lookup_holds(p) "extent freed while a lookup result naming it is in flight";
  free[p] := true;
  assert reservations(p) = 0 "freed extent is still reserved";
end;

function other_holder(p: pen_t; b: bank_t; c: ctx_t): boolean;
begin
  return exists b2: bank_t do exists c2: ctx_t do
    !(b2 = b & c2 = c) & ctx[b2][c2].state != IDLE & ctx[b2][c2].replace &
    ctx[b2][c2].old_pen = p &
    (ctx[b2][c2].state = WRITE | ctx[b2][c2].state = SEND_SET_ONE |
     ctx[b2][c2].state = WAIT_RESULTS | ctx[b2][c2].state = SEND_DEC)
  endexists endexists;
end;

function lock_refused(m: cow_msg_t): boolean;
begin
  return m.kind = COW_LOCK & locks_out[pen_bank(m.pen)] >= LOCK_LIMIT;
end;

-- The CoW unit counts each bank's locks from a COW_LOCK until its release
-- leaves or its in-place or busy reply returns, and answers a COW_LOCK
-- beyond LOCK_LIMIT busy itself.
ruleset b: bank_t do
  rule "route context request"
    cow_link[b].size > 0 &
    (cow_link[b].item[0].kind = COW_FREE | lock_refused(cow_link[b].item[0]) |
     upd_link[pen_bank(cow_link[b].item[0].pen)].size < LINK_DEPTH)
  ==>
  var m: upd_msg_t;
      owner: bank_t;
  begin
    owner := pen_bank(cow_link[b].item[0].pen);
    if cow_link[b].item[0].kind = COW_FREE then
      free_extent(cow_link[b].item[0].pen);
    elsif lock_refused(cow_link[b].item[0]) then
      alias t: ctx[b][cow_link[b].item[0].ctx] do
        assert t.state = WAIT_REPLY & t.old_pen = cow_link[b].item[0].pen
               "refused lock request that the context does not wait on";
        t.state := SEND_LOCK;
      end;
    else
      if cow_link[b].item[0].kind = COW_LOCK then
        locks_out[owner] := locks_out[owner] + 1;
      elsif cow_link[b].item[0].kind = COW_DEC_RELEASE then
        locks_out[owner] := locks_out[owner] - 1;
      end;
      m.kind := cow_link[b].item[0].kind;
      m.src_bank := b;
      m.src_ctx := cow_link[b].item[0].ctx;
      m.pen := cow_link[b].item[0].pen;
      push_upd(pen_bank(m.pen), m);
    end;
    pop_cow(b);
  end;

  -- replies always drain, because a context that waits has room for its reply
  rule "route reply"
    rep_link[b].size > 0
  ==>
  begin
    alias m: rep_link[b].item[0] do
      if m.code = REP_IN_PLACE | m.code = REP_BUSY then
        locks_out[b] := locks_out[b] - 1;
      end;
      if m.code = REP_ZERO then
        free_extent(m.pen);
      else
        alias t: ctx[m.dst_bank][m.dst_ctx] do
          assert t.state = WAIT_REPLY "reply that the context does not expect";
          assert t.old_pen = m.pen "reply for another extent";
          if m.code = REP_LOCKED then
            assert !other_holder(m.pen, m.dst_bank, m.dst_ctx) "two holders of one physical lock";
            t.state := WRITE;
          elsif m.code = REP_BUSY then
            t.state := SEND_LOCK;
          else
            assert cows_written[t.work.lba] = t.work.cows_before "COW completes out of acceptance order";
            cows_written[t.work.lba] := cows_written[t.work.lba] + 1;
            t.status := MAPPED;
            t.in_place := true;
            t.result_pen := t.old_pen;
            t.old_pen := PENS;
            t.replace := false;
            t.state := SEND_FREE;
          end;
        end;
      end;
    end;
    pop_rep(b);
  end;
end;

-- update operations in the owning bank

function locks_held(b: bank_t): count_t;
var n: count_t;
begin
  n := 0;
  for p: pen_t do
    if pen_bank(p) = b & plock[p].held then n := n + 1; end;
  end;
  return n;
end;

procedure try_lock(b: bank_t; src_bank: bank_t; src_ctx: ctx_t; p: pen_t);
begin
  assert locks_held(b) < LOCK_LIMIT "lock request finds the bank's locks all taken";
  if count[p] = 1 then
    push_rep(b, src_bank, src_ctx, REP_IN_PLACE, p);
  else
    plock[p].held := true;
    plock[p].src_bank := src_bank;
    plock[p].src_ctx := src_ctx;
    push_rep(b, src_bank, src_ctx, REP_LOCKED, p);
  end;
end;

ruleset b: bank_t do
  rule "update operation"
    upd_link[b].size > 0 & rep_link[b].size < LINK_DEPTH
  ==>
  var e: 0..LOCK_WAIT_ENTRIES;
  begin
    alias m: upd_link[b].item[0] do
      assert pen_bank(m.pen) = b "update operation in the wrong bank";
      switch m.kind
      case COW_LOCK:
        if !plock[m.pen].held & !exists i: 0..LOCK_WAIT_ENTRIES-1 do
             parked[b][i].used & parked[b][i].pen = m.pen endexists then
          try_lock(b, m.src_bank, m.src_ctx, m.pen);
        else
          e := LOCK_WAIT_ENTRIES;
          for i: 0..LOCK_WAIT_ENTRIES-1 do
            if !parked[b][i].used & e = LOCK_WAIT_ENTRIES then e := i; end;
          end;
          if e = LOCK_WAIT_ENTRIES then
            push_rep(b, m.src_bank, m.src_ctx, REP_BUSY, m.pen);
          else
            parked[b][e].used := true;
            parked[b][e].src_bank := m.src_bank;
            parked[b][e].src_ctx := m.src_ctx;
            parked[b][e].pen := m.pen;
          end;
        end;
      case COW_SET_ONE:
        assert count[m.pen] = 0 & !plock[m.pen].held "new extent already counted or locked";
        count[m.pen] := 1;
      case COW_DEC_RELEASE:
        assert plock[m.pen].held & plock[m.pen].src_bank = m.src_bank &
               plock[m.pen].src_ctx = m.src_ctx "release by a context that does not hold the lock";
        assert count[m.pen] > 1 "decrement of a count that was not above one";
        count[m.pen] := count[m.pen] - 1;
        undefine plock[m.pen];
        plock[m.pen].held := false;
        if count[m.pen] = 0 then
          push_rep(b, m.src_bank, m.src_ctx, REP_ZERO, m.pen);
        end;
      else
        error "update operation of an unexpected kind";
      end;
    end;
    pop_upd(b);
  end;

  ruleset e: 0..LOCK_WAIT_ENTRIES-1 do
    rule "grant parked lock"
      parked[b][e].used & !plock[parked[b][e].pen].held & rep_link[b].size < LINK_DEPTH &
      !exists i: 0..LOCK_WAIT_ENTRIES-1 do
        i < e & parked[b][i].used & parked[b][i].pen = parked[b][e].pen endexists
    ==>
    begin
      try_lock(b, parked[b][e].src_bank, parked[b][e].src_ctx, parked[b][e].pen);
      undefine parked[b][e];
      parked[b][e].used := false;
    end;
  end;
end;

-- egress

-- NO_SPACE leaves from the top at once and changes nothing, so it is not
-- held behind earlier results of its LBA
procedure check_result_order(r: result_t);
begin
  if r.kind = COW & r.status != NO_SPACE then
    for s: seq_t do
      if s < r.seq & request_kind[s] != SNAPSHOT & request_lba[s] = r.lba then
        assert answered[s] "COW result overtakes an earlier result of its LBA";
      end;
    end;
  end;
  answered[r.seq] := true;
end;

ruleset b: bank_t do
  rule "bank result leaves"
    bank_results[b].size > 0
  ==>
  begin
    check_result_order(bank_results[b].item[0]);
    pop_bank_result(b);
  end;
end;

rule "top result leaves"
  top_results.size > 0
==>
begin
  check_result_order(top_results.item[0]);
  pop_top_result();
end;

rule "all answered"
  all_answered()
==>
begin
end;

-- ownership

invariant "one holder of a logical lock"
  forall x: lba_t do
    logical_lock[x] = CONTEXTS |
    (ctx[lba_bank(x)][logical_lock[x]].state != IDLE &
     ctx[lba_bank(x)][logical_lock[x]].work.kind = COW &
     ctx[lba_bank(x)][logical_lock[x]].work.lba = x &
     forall b: bank_t do forall c: ctx_t do
       !(ctx[b][c].state != IDLE & ctx[b][c].state != WAIT_GRANT &
         ctx[b][c].work.kind = COW & ctx[b][c].work.lba = x &
         !(b = lba_bank(x) & c = logical_lock[x]))
     endforall endforall)
  endforall;

function lock_count(b: bank_t): 0..4*BANKS*CONTEXTS;
var n: 0..4*BANKS*CONTEXTS;
begin
  n := locks_held(b);
  for e: 0..LOCK_WAIT_ENTRIES-1 do
    if parked[b][e].used then n := n + 1; end;
  end;
  for i: 0..LINK_DEPTH-1 do
    if i < upd_link[b].size & upd_link[b].item[i].kind = COW_LOCK then n := n + 1; end;
    if i < rep_link[b].size &
       (rep_link[b].item[i].code = REP_IN_PLACE | rep_link[b].item[i].code = REP_BUSY) then
      n := n + 1;
    end;
  end;
  return n;
end;

function releases_in_flight(b: bank_t): 0..LINK_DEPTH;
var n: 0..LINK_DEPTH;
begin
  n := 0;
  for i: 0..LINK_DEPTH-1 do
    if i < upd_link[b].size & upd_link[b].item[i].kind = COW_DEC_RELEASE then n := n + 1; end;
  end;
  return n;
end;

invariant "the CoW unit's lock count"
  forall b: bank_t do
    locks_out[b] + releases_in_flight(b) = lock_count(b)
  endforall;

-- data

invariant "counts match the map"
  forall p: pen_t do
    count[p] = entries(p) | pen_in_flight(p)
  endforall;

-- deadlock

liveness "every request is answered"
  all_answered();
