const
  LBAS: 3;
  PENS: 2;
  LINES: 4;
  CONTEXTS: 2;
  QUEUE_DEPTH: 2;
  WORK_REQUESTS: 2;
  UPDATE_ENTRIES: 2;
  MISS_RESERVED: 1;
  WRITEBACKS: 2;
  REFILLS: 2;
  CHANNEL_DEPTH: 1;
  WRITERS: 3;
  NEW_PEN: 1;
  MAX_COUNT: 3;
  -- 1 puts both extents in lanes of one count line, 0 gives each its own line
  SHARED_COUNT_LINE: 1;

type
  lba_t: 0..LBAS-1;
  pen_t: 0..PENS-1;
  pen_field_t: 0..PENS;
  line_t: 0..LINES-1;
  ctx_t: 0..CONTEXTS-1;
  ctx_field_t: 0..CONTEXTS;
  writer_t: 0..WRITERS-1;
  seq_t: 0..WORK_REQUESTS-1;
  seq_count_t: 0..WORK_REQUESTS;
  count_t: 0..MAX_COUNT;
  cache_t: enum { NODE_CACHE, COUNT_CACHE };

  data_t: record
    entry: array[lba_t] of pen_field_t;
    count: array[pen_t] of count_t;
  end;

  way_state_t: enum { INVALID, VALID, PENDING };
  way_t: record
    state: way_state_t;
    line: line_t;
    dirty: boolean;
    data: data_t;
    ones: boolean;
  end;

  work_kind_t: enum { LOOKUP, COW };
  ctx_state_t: enum { IDLE, WAIT_GRANT, PROBE, MISS_WAIT, SEND_WRITE, WRITE_WAIT, DONE };
  ctx_rec_t: record
    state: ctx_state_t;
    kind: work_kind_t;
    seq: seq_t;
    lba: lba_t;
    cows_before: seq_count_t;
  end;
  work_t: record
    kind: work_kind_t;
    seq: seq_t;
    lba: lba_t;
    cows_before: seq_count_t;
  end;

  op_kind_t: enum { UPD_LOCK, UPD_SET_ONE, UPD_DEC_RELEASE, ENTRY_WRITE };
  op_t: record
    kind: op_kind_t;
    writer: writer_t;
    pen: pen_t;
    ctx: ctx_t;
    lba: lba_t;
  end;
  parked_kind_t: enum { MISS_WAIT_ENTRY, LOCK_WAIT_ENTRY };
  parked_t: record
    op: op_t;
    reason: parked_kind_t;
  end;

  writer_state_t: enum { W_START, W_WAIT, W_RELEASE, W_DONE };

  refill_t: record
    line: line_t;
    from_buffer: boolean;
    data: data_t;
  end;
  writeback_t: record
    line: line_t;
    data: data_t;
    issued: boolean;
  end;

var
  truth: array[line_t] of data_t;
  dram: array[line_t] of data_t;
  cache: array[cache_t] of way_t;

  issued: seq_count_t;
  cows_accepted: array[lba_t] of seq_count_t;
  cows_written: array[lba_t] of seq_count_t;
  input_queue: record
    size: 0..QUEUE_DEPTH;
    item: array[0..QUEUE_DEPTH-1] of work_t;
  end;
  ctx: array[ctx_t] of ctx_rec_t;
  logical_lock: array[lba_t] of ctx_field_t;

  channel: record
    size: 0..CHANNEL_DEPTH;
    item: array[0..CHANNEL_DEPTH-1] of op_t;
  end;
  parked: record
    size: 0..UPDATE_ENTRIES;
    item: array[0..UPDATE_ENTRIES-1] of parked_t;
  end;
  lock_held: array[pen_t] of boolean;
  lock_holder: array[pen_t] of writer_t;

  writer: array[writer_t] of writer_state_t;
  set_one_sent: boolean;
  set_one_answered: boolean;

  refills: record
    size: 0..REFILLS;
    item: array[0..REFILLS-1] of refill_t;
  end;
  writebacks: record
    size: 0..WRITEBACKS;
    item: array[0..WRITEBACKS-1] of writeback_t;
  end;

-- node 0 holds LBAs 0 and 1, node 1 holds LBA 2, counts are in line 2, or in lines 2 and 3

function node_line(x: lba_t): line_t;
begin
  if x = 2 then return 1; else return 0; end;
end;

function count_line(p: pen_t): line_t;
begin
  if SHARED_COUNT_LINE = 1 then return 2; else return 2 + p; end;
end;

function cache_of(l: line_t): cache_t;
begin
  if l < 2 then return NODE_CACHE; else return COUNT_CACHE; end;
end;

function hit(l: line_t): boolean;
begin
  return cache[cache_of(l)].state = VALID & cache[cache_of(l)].line = l;
end;

function op_line(o: op_t): line_t;
begin
  if o.kind = ENTRY_WRITE then return node_line(o.lba); else return count_line(o.pen); end;
end;

function buffered(l: line_t): boolean;
begin
  return exists i: 0..WRITEBACKS-1 do
    i < writebacks.size & writebacks.item[i].line = l
  endexists;
end;

function newest_buffered(l: line_t): data_t;
var d: data_t;
begin
  for i := 0 to WRITEBACKS-1 do
    if i < writebacks.size & writebacks.item[i].line = l then
      d := writebacks.item[i].data;
    end;
  end;
  return d;
end;

-- a miss moves its dirty victim to the writeback buffer in the same cycle,
-- so a refill never waits for a buffer entry when it returns
function can_start_miss(l: line_t): boolean;
begin
  alias w: cache[cache_of(l)] do
    return w.state != PENDING &
           (w.state != VALID | !w.dirty | writebacks.size < WRITEBACKS) &
           (buffered(l) | refills.size < REFILLS);
  end;
end;

procedure start_miss(l: line_t);
var r: refill_t;
    b: writeback_t;
begin
  alias w: cache[cache_of(l)] do
    if w.state = VALID & w.dirty then
      b.line := w.line;
      b.data := w.data;
      -- hold a second writeback of a line until the first has its response,
      -- because AXI does not order writes with different IDs
      b.issued := !buffered(w.line);
      writebacks.item[writebacks.size] := b;
      writebacks.size := writebacks.size + 1;
    end;
    undefine w;
    w.state := PENDING;
    w.line := l;
    w.ones := false;
    r.line := l;
    if buffered(l) then
      r.from_buffer := true;
      r.data := newest_buffered(l);
    else
      r.from_buffer := false;
      undefine r.data;
    end;
    refills.item[refills.size] := r;
    refills.size := refills.size + 1;
  end;
end;

-- pending refill to merge with
function miss_started(l: line_t): boolean;
begin
  return cache[cache_of(l)].state = PENDING & cache[cache_of(l)].line = l;
end;

procedure remove_parked(e: 0..UPDATE_ENTRIES-1);
begin
  for i := 0 to UPDATE_ENTRIES-2 do
    if i >= e then
      parked.item[i] := parked.item[i+1];
    end;
  end;
  parked.size := parked.size - 1;
  undefine parked.item[UPDATE_ENTRIES-1];
end;

procedure park(o: op_t; reason: parked_kind_t);
begin
  parked.item[parked.size].op := o;
  parked.item[parked.size].reason := reason;
  parked.size := parked.size + 1;
end;

function lock_waits(): 0..UPDATE_ENTRIES;
var n: 0..UPDATE_ENTRIES;
begin
  n := 0;
  for i := 0 to UPDATE_ENTRIES-1 do
    if i < parked.size & parked.item[i].reason = LOCK_WAIT_ENTRY then n := n + 1; end;
  end;
  return n;
end;

-- an operation stays behind a parked one on its line, and a lock request
-- also stays behind one that waits for its extent, but a release passes it
function blocked_by_miss(o: op_t; before: 0..UPDATE_ENTRIES): boolean;
begin
  return exists i: 0..UPDATE_ENTRIES-1 do
    i < before & i < parked.size & parked.item[i].reason = MISS_WAIT_ENTRY &
    op_line(parked.item[i].op) = op_line(o)
  endexists;
end;

function lock_waiter(p: pen_t; before: 0..UPDATE_ENTRIES): boolean;
begin
  return exists i: 0..UPDATE_ENTRIES-1 do
    i < before & i < parked.size & parked.item[i].reason = LOCK_WAIT_ENTRY &
    parked.item[i].op.pen = p
  endexists;
end;

function must_wait_lock(o: op_t; before: 0..UPDATE_ENTRIES): boolean;
begin
  return o.kind = UPD_LOCK & (lock_held[o.pen] | lock_waiter(o.pen, before));
end;

procedure reply_busy(o: op_t);
begin
  assert writer[o.writer] = W_WAIT "reply that the writer does not expect";
  writer[o.writer] := W_START;
end;

-- one operation on a cached line
procedure execute(o: op_t);
begin
  alias w: cache[cache_of(op_line(o))] do
    switch o.kind
    case UPD_LOCK:
      assert !lock_held[o.pen] "lock granted while held";
      if w.data.count[o.pen] = 1 then
        assert writer[o.writer] = W_WAIT "reply that the writer does not expect";
        writer[o.writer] := W_DONE;
      else
        lock_held[o.pen] := true;
        lock_holder[o.pen] := o.writer;
        assert writer[o.writer] = W_WAIT "reply that the writer does not expect";
        writer[o.writer] := W_RELEASE;
      end;
    case UPD_DEC_RELEASE:
      assert lock_held[o.pen] & lock_holder[o.pen] = o.writer "release by a writer that does not hold the lock";
      assert w.data.count[o.pen] > 1 "decrement of a count that was not above one";
      w.data.count[o.pen] := w.data.count[o.pen] - 1;
      w.dirty := true;
      truth[op_line(o)].count[o.pen] := truth[op_line(o)].count[o.pen] - 1;
      lock_held[o.pen] := false;
      undefine lock_holder[o.pen];
    case UPD_SET_ONE:
      assert w.data.count[o.pen] = 0 "new extent already counted";
      w.data.count[o.pen] := 1;
      w.dirty := true;
      truth[op_line(o)].count[o.pen] := 1;
      set_one_answered := true;
    case ENTRY_WRITE:
      assert cows_written[o.lba] = ctx[o.ctx].cows_before "COW writes out of acceptance order";
      cows_written[o.lba] := cows_written[o.lba] + 1;
      w.data.entry[o.lba] := NEW_PEN;
      w.dirty := true;
      truth[op_line(o)].entry[o.lba] := NEW_PEN;
      assert ctx[o.ctx].state = WRITE_WAIT "entry write for a context that does not wait";
      ctx[o.ctx].state := DONE;
    end;
  end;
end;

startstate "cold caches"
begin
  for l: line_t do
    for x: lba_t do
      truth[l].entry[x] := PENS;
    end;
    for p: pen_t do
      truth[l].count[p] := 0;
    end;
  end;
  truth[0].entry[0] := 0;
  truth[count_line(0)].count[0] := 3;
  dram := truth;
  for k: cache_t do
    undefine cache[k];
    cache[k].state := INVALID;
  end;

  issued := 0;
  for x: lba_t do
    cows_accepted[x] := 0;
    cows_written[x] := 0;
    logical_lock[x] := CONTEXTS;
  end;
  undefine input_queue;
  input_queue.size := 0;
  for c: ctx_t do
    undefine ctx[c];
    ctx[c].state := IDLE;
  end;
  undefine channel;
  channel.size := 0;
  undefine parked;
  parked.size := 0;
  for p: pen_t do
    lock_held[p] := false;
    undefine lock_holder[p];
  end;
  for v: writer_t do
    writer[v] := W_START;
  end;
  set_one_sent := false;
  set_one_answered := false;
  undefine refills;
  refills.size := 0;
  undefine writebacks;
  writebacks.size := 0;
end;

-- new work and the CoW unit's writers

ruleset k: work_kind_t; x: lba_t do
  rule "work arrives"
    issued < WORK_REQUESTS & input_queue.size < QUEUE_DEPTH
  ==>
  var w: work_t;
  begin
    w.kind := k;
    w.seq := issued;
    w.lba := x;
    w.cows_before := cows_accepted[x];
    if k = COW then
      cows_accepted[x] := cows_accepted[x] + 1;
    end;
    input_queue.item[input_queue.size] := w;
    input_queue.size := input_queue.size + 1;
    issued := issued + 1;
  end;
end;

procedure send(o: op_t);
begin
  channel.item[channel.size] := o;
  channel.size := channel.size + 1;
end;

ruleset v: writer_t do
  rule "writer requests lock"
    (writer[v] = W_START) & channel.size < CHANNEL_DEPTH
  ==>
  var o: op_t;
  begin
    o.kind := UPD_LOCK;
    o.writer := v;
    o.pen := 0;
    send(o);
    writer[v] := W_WAIT;
  end;

  rule "writer releases"
    writer[v] = W_RELEASE & channel.size < CHANNEL_DEPTH
  ==>
  var o: op_t;
  begin
    o.kind := UPD_DEC_RELEASE;
    o.writer := v;
    o.pen := 0;
    send(o);
    writer[v] := W_DONE;
  end;
end;

rule "set one"
  !set_one_sent & channel.size < CHANNEL_DEPTH
==>
var o: op_t;
begin
  o.kind := UPD_SET_ONE;
  o.writer := 0;
  o.pen := NEW_PEN;
  send(o);
  set_one_sent := true;
end;

-- lock check, grant and context allocation in one cycle

ruleset c: ctx_t do
  rule "allocate and grant"
    input_queue.size > 0 & ctx[c].state = IDLE
  ==>
  begin
    ctx[c].kind := input_queue.item[0].kind;
    ctx[c].seq := input_queue.item[0].seq;
    ctx[c].lba := input_queue.item[0].lba;
    ctx[c].cows_before := input_queue.item[0].cows_before;
    ctx[c].state := WAIT_GRANT;
    for i := 1 to QUEUE_DEPTH-1 do
      input_queue.item[i-1] := input_queue.item[i];
    end;
    input_queue.size := input_queue.size - 1;
    undefine input_queue.item[QUEUE_DEPTH-1];
  end;

  rule "grant"
    ctx[c].state = WAIT_GRANT &
    !exists d: ctx_t do
      ctx[d].state != IDLE & ctx[d].lba = ctx[c].lba & ctx[d].seq < ctx[c].seq &
      (ctx[d].kind = COW | ctx[c].kind = COW)
    endexists
  ==>
  begin
    if ctx[c].kind = COW then
      assert logical_lock[ctx[c].lba] = CONTEXTS "logical lock granted twice";
      logical_lock[ctx[c].lba] := c;
    end;
    ctx[c].state := PROBE;
  end;

  -- a hit finishes the walk and a miss parks the context
  rule "probe"
    ctx[c].state = PROBE &
    (hit(node_line(ctx[c].lba)) | miss_started(node_line(ctx[c].lba)) |
     can_start_miss(node_line(ctx[c].lba)))
  ==>
  var l: line_t;
  begin
    l := node_line(ctx[c].lba);
    if hit(l) then
      if ctx[c].kind = LOOKUP then
        assert cache[NODE_CACHE].data.entry[ctx[c].lba] = truth[l].entry[ctx[c].lba] "lookup reads a stale entry";
        assert cows_written[ctx[c].lba] = ctx[c].cows_before "lookup does not see exactly the COW writes accepted before it";
        ctx[c].state := DONE;
      else
        ctx[c].state := SEND_WRITE;
      end;
    else
      if !miss_started(l) then
        start_miss(l);
      end;
      ctx[c].state := MISS_WAIT;
    end;
  end;

  rule "context done"
    ctx[c].state = DONE
  ==>
  begin
    if ctx[c].kind = COW then
      assert logical_lock[ctx[c].lba] = c "logical lock lost";
      logical_lock[ctx[c].lba] := CONTEXTS;
    end;
    undefine ctx[c];
    ctx[c].state := IDLE;
  end;
end;

-- update pipeline

-- A COW_SET_ONE whose line is being refilled is answered at once, whatever is
-- parked on the line, and its lane is set when the fill is installed. Every
-- pending line has the entry that started its refill, as in the RTL.
function set_with_refill(o: op_t): boolean;
begin
  return o.kind = UPD_SET_ONE & miss_started(op_line(o));
end;

procedure set_pending_line(o: op_t);
begin
  alias w: cache[cache_of(op_line(o))] do
    assert o.pen = NEW_PEN "set-one of an extent other than the new one";
    assert !w.ones "second set-one on a pending line";
    w.ones := true;
    assert truth[op_line(o)].count[o.pen] = 0 "new extent already counted";
    truth[op_line(o)].count[o.pen] := 1;
    set_one_answered := true;
  end;
end;

procedure accept_op(o: op_t);
begin
  if set_with_refill(o) then
    set_pending_line(o);
  elsif blocked_by_miss(o, UPDATE_ENTRIES) then
    park(o, MISS_WAIT_ENTRY);
  elsif !hit(op_line(o)) then
    if !miss_started(op_line(o)) & can_start_miss(op_line(o)) then
      start_miss(op_line(o));
    end;
    park(o, MISS_WAIT_ENTRY);
  elsif must_wait_lock(o, UPDATE_ENTRIES) then
    if lock_waits() < UPDATE_ENTRIES - MISS_RESERVED then
      park(o, LOCK_WAIT_ENTRY);
    else
      reply_busy(o);
    end;
  else
    execute(o);
  end;
end;

-- an operation that will park needs a free entry, but a lock request past
-- the lock-wait share is answered BUSY at once and needs none
function op_can_enter(o: op_t): boolean;
begin
  if set_with_refill(o) then
    return true;
  elsif blocked_by_miss(o, UPDATE_ENTRIES) | !hit(op_line(o)) then
    return parked.size < UPDATE_ENTRIES;
  elsif must_wait_lock(o, UPDATE_ENTRIES) then
    return parked.size < UPDATE_ENTRIES | lock_waits() >= UPDATE_ENTRIES - MISS_RESERVED;
  end;
  return true;
end;

rule "update from channel"
  channel.size > 0 & op_can_enter(channel.item[0])
==>
var o: op_t;
begin
  o := channel.item[0];
  for i := 0 to CHANNEL_DEPTH-1 do
    if i + 1 < CHANNEL_DEPTH then
      channel.item[i] := channel.item[i+1];
    end;
  end;
  channel.size := channel.size - 1;
  undefine channel.item[CHANNEL_DEPTH-1];
  accept_op(o);
end;

function entry_write(c: ctx_t): op_t;
var o: op_t;
begin
  o.kind := ENTRY_WRITE;
  o.ctx := c;
  o.lba := ctx[c].lba;
  return o;
end;

ruleset c: ctx_t do
  rule "entry write from context"
    ctx[c].state = SEND_WRITE & op_can_enter(entry_write(c))
  ==>
  begin
    ctx[c].state := WRITE_WAIT;
    accept_op(entry_write(c));
  end;
end;

ruleset e: 0..UPDATE_ENTRIES-1 do
  rule "replay parked"
    e < parked.size &
    (set_with_refill(parked.item[e].op) |
    !blocked_by_miss(parked.item[e].op, e) &
    (parked.item[e].reason = MISS_WAIT_ENTRY |
     (!lock_held[parked.item[e].op.pen] & !lock_waiter(parked.item[e].op.pen, e))) &
    (hit(op_line(parked.item[e].op)) |
     (!miss_started(op_line(parked.item[e].op)) & can_start_miss(op_line(parked.item[e].op)))))
  ==>
  var o: op_t;
  begin
    o := parked.item[e].op;
    if set_with_refill(o) then
      remove_parked(e);
      set_pending_line(o);
    elsif !hit(op_line(o)) then
      start_miss(op_line(o));
    elsif parked.item[e].reason = MISS_WAIT_ENTRY & must_wait_lock(o, e) then
      if lock_waits() < UPDATE_ENTRIES - MISS_RESERVED then
        parked.item[e].reason := LOCK_WAIT_ENTRY;
      else
        remove_parked(e);
        reply_busy(o);
      end;
    else
      remove_parked(e);
      execute(o);
    end;
  end;
end;

-- a count fetch for the reserved extent starts a refill at any time before
-- the COW_SET_ONE, takes no entry that a real update may need, changes no
-- count and gets no reply
rule "count fetch"
  !set_one_sent &
  !hit(count_line(NEW_PEN)) & can_start_miss(count_line(NEW_PEN)) &
  parked.size < UPDATE_ENTRIES - MISS_RESERVED
==>
begin
  start_miss(count_line(NEW_PEN));
end;

-- memory, in any order

ruleset i: 0..REFILLS-1 do
  rule "refill returns"
    i < refills.size
  ==>
  var d: data_t;
      l: line_t;
  begin
    l := refills.item[i].line;
    if refills.item[i].from_buffer then
      d := refills.item[i].data;
    else
      d := dram[l];
    end;
    alias w: cache[cache_of(l)] do
      assert w.state = PENDING & w.line = l "refill for a way that is not pending";
      -- the fill and its install are one step here, with the set lane written over the fill
      if w.ones then
        assert d.count[NEW_PEN] = 0 "refill of a set lane that is already counted";
        d.count[NEW_PEN] := 1;
      end;
      assert d = truth[l] "refill returns stale data";
      w.state := VALID;
      w.dirty := w.ones;
      w.data := d;
      undefine w.ones;
    end;
    for c: ctx_t do
      if ctx[c].state = MISS_WAIT & node_line(ctx[c].lba) = l then
        ctx[c].state := PROBE;
      end;
    end;
    for j := 0 to REFILLS-2 do
      if j >= i then
        refills.item[j] := refills.item[j+1];
      end;
    end;
    refills.size := refills.size - 1;
    undefine refills.item[REFILLS-1];
  end;
end;

ruleset i: 0..WRITEBACKS-1 do
  rule "write response"
    i < writebacks.size & writebacks.item[i].issued
  ==>
  var l: line_t;
      next: boolean;
  begin
    l := writebacks.item[i].line;
    dram[l] := writebacks.item[i].data;
    for j := 0 to WRITEBACKS-2 do
      if j >= i then
        writebacks.item[j] := writebacks.item[j+1];
      end;
    end;
    writebacks.size := writebacks.size - 1;
    undefine writebacks.item[WRITEBACKS-1];
    next := true;
    for j := 0 to WRITEBACKS-1 do
      if next & j < writebacks.size & writebacks.item[j].line = l then
        writebacks.item[j].issued := true;
        next := false;
      end;
    end;
  end;
end;

function all_done(): boolean;
begin
  return issued = WORK_REQUESTS & input_queue.size = 0 & channel.size = 0 &
         parked.size = 0 & set_one_sent &
         forall c: ctx_t do ctx[c].state = IDLE endforall &
         forall v: writer_t do writer[v] = W_DONE endforall;
end;

rule "all done"
  all_done()
==>
begin
end;

-- ownership

invariant "one holder of a logical lock"
  forall x: lba_t do
    logical_lock[x] = CONTEXTS |
    (ctx[logical_lock[x]].state != IDLE & ctx[logical_lock[x]].kind = COW &
     ctx[logical_lock[x]].lba = x)
  endforall;

-- data

invariant "cached line is current"
  forall k: cache_t do
    cache[k].state != VALID | cache[k].data = truth[cache[k].line]
  endforall;

invariant "count after the install equals the set value"
  !set_one_answered | !hit(count_line(NEW_PEN)) |
  cache[COUNT_CACHE].data.count[NEW_PEN] = 1;

invariant "memory is current for a clean line"
  forall l: line_t do
    hit(l) & cache[cache_of(l)].dirty | miss_started(l) | buffered(l) | dram[l] = truth[l]
  endforall;
