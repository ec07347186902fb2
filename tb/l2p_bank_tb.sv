// clock period and response times come from plusargs, so every delay here is set at run time
// verilator lint_off ZERODLY
module automatic l2p_bank_tb;

  import l2p_pkg::*;

  localparam bit [39:0] NODE_BASE = 40'h10_0000_0000;
  localparam bit [39:0] COUNT_BASE = 40'h20_0000_0000;
  localparam int RESET_CYCLES = 32;
  localparam int LOCKERS = 24;

  string test = "locks";
  real period_ns = 0.869;
  int read_latency = 290;
  int write_latency = 40;
  int hold_cycles = 60;

  logic clk_core = 0;
  logic rst_core_n = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic req_work_valid = 0;
  logic [WORK_W-1:0] req_work_data = '0;
  logic req_work_credit;
  logic req_upd_valid = 0;
  logic [UPD_W-1:0] req_upd_data = '0;
  logic req_upd_credit;
  logic req_rep_valid = 0;
  logic [REP_IN_W-1:0] req_rep_data = '0;
  logic fill_restart = 0;
  logic fill_valid = 0;
  logic fill_write_ack = 0;
  logic [MEM_TAG_W-1:0] fill_tag = '0;
  logic [LINE_W-1:0] fill_data = '0;
  logic rsp_host_valid;
  logic [95:0] rsp_host_data;
  logic rsp_host_credit = 0;
  logic rsp_cow_valid;
  logic [COW_W-1:0] rsp_cow_data;
  logic rsp_cow_credit = 0;
  logic rsp_rep_valid;
  logic [REP_OUT_W-1:0] rsp_rep_data;
  logic rsp_rep_credit = 0;
  logic mem_valid;
  logic [MEM_W-1:0] mem_data;
  logic [LINE_W-1:0] mem_wdata;
  logic mem_credit = 0;

  l2p_bank dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_work_valid(req_work_valid),
    .req_work_data(req_work_data),
    .req_work_credit(req_work_credit),
    .req_upd_valid(req_upd_valid),
    .req_upd_data(req_upd_data),
    .req_upd_credit(req_upd_credit),
    .req_rep_valid(req_rep_valid),
    .req_rep_data(req_rep_data),
    .fill_restart(fill_restart),
    .fill_valid(fill_valid),
    .fill_write_ack(fill_write_ack),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .rsp_host_valid(rsp_host_valid),
    .rsp_host_data(rsp_host_data),
    .rsp_host_credit(rsp_host_credit),
    .rsp_cow_valid(rsp_cow_valid),
    .rsp_cow_data(rsp_cow_data),
    .rsp_cow_credit(rsp_cow_credit),
    .rsp_rep_valid(rsp_rep_valid),
    .rsp_rep_data(rsp_rep_data),
    .rsp_rep_credit(rsp_rep_credit),
    .mem_valid(mem_valid),
    .mem_data(mem_data),
    .mem_wdata(mem_wdata),
    .mem_credit(mem_credit),
    .base_node(NODE_BASE),
    .base_count(COUNT_BASE)
  );

  l2p_bank_checks u_checks (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .req_work_valid(req_work_valid),
    .req_work_data(req_work_data),
    .req_upd_valid(req_upd_valid),
    .req_upd_data(req_upd_data),
    .req_upd_credit(req_upd_credit),
    .req_rep_valid(req_rep_valid),
    .req_rep_data(req_rep_data),
    .fill_restart(fill_restart),
    .fill_valid(fill_valid),
    .fill_tag(fill_tag),
    .rsp_host_valid(rsp_host_valid),
    .rsp_host_data(rsp_host_data),
    .rsp_cow_valid(rsp_cow_valid),
    .rsp_cow_data(rsp_cow_data),
    .rsp_cow_credit(rsp_cow_credit),
    .rsp_rep_valid(rsp_rep_valid),
    .rsp_rep_data(rsp_rep_data),
    .rsp_rep_credit(rsp_rep_credit),
    .mem_valid(mem_valid),
    .mem_data(mem_data)
  );

  int errors = 0;
  bit started = 0;
  longint cycle = 0;
  longint watchdog_end = 100_000;

  function void fail(string text);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR %s", text);
  endfunction

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_end) begin
      $display("BENCH ERROR watchdog: test %s still running at cycle %0d", test, cycle);
      $fatal(1, "BENCH FAIL watchdog");
    end
  end

  // map memory: count blocks, and every response after its latency, one a cycle
  bit [255:0] blocks[bit [34:0]];
  typedef struct {
    longint due;
    bit read;
    bit [MEM_TAG_W-1:0] tag;
    bit [34:0] line;
  } response_t;
  response_t responses[$];

  // A test may hold every response, or set write responses aside, and release chosen ones by tag ahead
  // of the others. Only the test's own flow writes these, between rising edges.
  bit responses_held = 0;
  bit acks_held = 0;
  bit [MEM_TAG_W-1:0] releases[$];
  response_t held_acks[$];
  int count_reads = 0;
  bit [MEM_TAG_W-1:0] write_tags[$];
  bit [MEM_TAG_W-1:0] read_tags[bit [34:0]];

  mem_t request;
  assign request = mem_data;

  always @(posedge clk_core) begin
    mem_credit <= started && mem_valid;
    if (started && mem_valid) begin
      response_t response;
      response.due = cycle + longint'(request.write ? write_latency : read_latency);
      response.read = !request.write;
      response.tag = request.tag;
      response.line = request.line;
      if (request.write) begin
        bit [255:0] block;
        block = blocks.exists(request.line) ? blocks[request.line] : '0;
        if (request.lane_only)
          block[64*request.lane +: 64] = mem_wdata[64*request.lane +: 64];
        else
          block = mem_wdata;
        blocks[request.line] = block;
        write_tags.push_back(request.tag);
      end else begin
        read_tags[request.line] = request.tag;
        count_reads += int'(request.tag[MEM_TAG_W-1]);
      end
      if (request.write && acks_held)
        held_acks.push_back(response);
      else
        responses.push_back(response);
    end

    fill_valid <= 0;
    fill_write_ack <= 0;
    if (releases.size() > 0) begin
      bit [MEM_TAG_W-1:0] tag;
      bit sent;
      tag = releases.pop_front();
      sent = 0;
      foreach (held_acks[index]) begin
        if (held_acks[index].tag == tag) begin
          fill_write_ack <= 1;
          fill_tag <= tag;
          held_acks.delete(index);
          sent = 1;
          break;
        end
      end
      foreach (responses[index]) begin
        if (responses[index].tag == tag && !sent) begin
          fill_valid <= responses[index].read;
          fill_write_ack <= !responses[index].read;
          fill_tag <= tag;
          fill_data <= blocks.exists(responses[index].line) ? blocks[responses[index].line] : '0;
          responses.delete(index);
          break;
        end
      end
    end else if (!acks_held && held_acks.size() > 0) begin
      response_t response;
      response = held_acks.pop_front();
      fill_write_ack <= 1;
      fill_tag <= response.tag;
    end else if (!responses_held && responses.size() > 0 && responses[0].due <= cycle) begin
      response_t response;
      response = responses.pop_front();
      fill_valid <= response.read;
      fill_write_ack <= !response.read;
      fill_tag <= response.tag;
      fill_data <= blocks.exists(response.line) ? blocks[response.line] : '0;
    end
  end

  function automatic bit [34:0] count_line(bit [PEN_W-1:0] pen);
    bit [39:0] address = COUNT_BASE + {13'd0, pen, 1'b0};
    return address[39:5];
  endfunction

  function automatic void set_count(bit [PEN_W-1:0] pen, bit [15:0] value);
    bit [34:0] line = count_line(pen);
    bit [255:0] block = blocks.exists(line) ? blocks[line] : '0;
    block[16*pen[3:0] +: 16] = value;
    blocks[line] = block;
  endfunction

  function automatic bit [15:0] get_count(bit [PEN_W-1:0] pen);
    bit [34:0] line = count_line(pen);
    return blocks.exists(line) ? blocks[line][16*pen[3:0] +: 16] : '0;
  endfunction

  // update channel, with the bank's credits
  upd_t sends[$];
  int update_credits = UPD_CREDITS;

  always @(posedge clk_core) begin
    update_credits = started ? update_credits + int'(req_upd_credit) : UPD_CREDITS;
    req_upd_valid <= 0;
    if (started && sends.size() > 0 && update_credits > 0) begin
      req_upd_valid <= 1;
      req_upd_data <= sends.pop_front();
      update_credits--;
    end
  end

  // replies, each credited back in the next cycle
  rep_out_t reply;
  assign reply = rsp_rep_data;

  always @(posedge clk_core) begin
    rsp_rep_credit <= rsp_rep_valid;
    rsp_host_credit <= rsp_host_valid;
    rsp_cow_credit <= rsp_cow_valid;
  end

  // lock requests from contexts of the other banks, all on one extent of this bank
  typedef enum {L_IDLE, L_SEND, L_WAIT, L_HOLD, L_RELEASE, L_DONE} locker_state_t;
  locker_state_t locker_state[LOCKERS];
  longint locker_time[LOCKERS];
  bit [PEN_W-1:0] shared_pen = 26'h0123450;
  int holder = -1;
  int grants = 0;
  int busy_replies = 0;

  function automatic upd_t locker_op(int locker, bit [1:0] kind);
    upd_t op;
    op.kind = kind;
    op.src_bank = 2'(1 + locker % 3);
    op.src_ctx = CTX_W'(locker / 3);
    op.pen = shared_pen;
    return op;
  endfunction

  always @(posedge clk_core) begin
    if (started && rsp_rep_valid && test == "locks") begin
      int locker;
      locker = int'(reply.dst_ctx) * 3 + int'(reply.dst_bank) - 1;
      if (reply.dst_bank == 0 || locker >= LOCKERS || reply.pen != shared_pen) begin
        fail($sformatf("reply %0h to no lock request", rsp_rep_data));
      end else if (locker_state[locker] == L_WAIT) begin
        case (reply.code)
          REP_LOCKED: begin
            if (holder >= 0)
              fail($sformatf("lock granted to %0d while %0d holds it", locker, holder));
            holder = locker;
            grants++;
            locker_state[locker] = L_HOLD;
            locker_time[locker] = cycle + longint'(hold_cycles);
          end
          REP_BUSY: begin
            busy_replies++;
            locker_state[locker] = L_SEND;
            locker_time[locker] = cycle + 16;
          end
          default: fail($sformatf("lock request of %0d answered %0d", locker, reply.code));
        endcase
      end else if (locker_state[locker] == L_RELEASE) begin
        if (reply.code != REP_LOCKED)
          fail($sformatf("release of %0d answered %0d", locker, reply.code));
        holder = -1;
        locker_state[locker] = L_DONE;
      end else begin
        fail($sformatf("reply to locker %0d, which waits for none", locker));
      end
    end

    for (int locker = 0; locker < LOCKERS; locker++) begin
      if (locker_state[locker] == L_SEND && cycle >= locker_time[locker]) begin
        sends.push_back(locker_op(locker, UPD_LOCK));
        locker_state[locker] = L_WAIT;
      end else if (locker_state[locker] == L_HOLD && cycle >= locker_time[locker]) begin
        sends.push_back(locker_op(locker, UPD_DEC_RELEASE));
        locker_state[locker] = L_RELEASE;
      end
    end
  end

  // The CoW unit's side for walk contexts: every lock request is answered BUSY twice, then in place. In
  // test=served every request is answered LOCKED.
  localparam int WRITERS = 10;
  localparam int BUSY_ROUNDS = 2;

  cow_t context_request;
  assign context_request = rsp_cow_data;

  int busy_given[32];
  rep_in_t replies[$];
  longint reply_due[$];
  int results = 0;

  always @(posedge clk_core) begin
    req_rep_valid <= 0;
    if (started && rsp_cow_valid && test == "served") begin
      rep_in_t answer;
      answer.ctx = context_request.src_ctx;
      answer.code = REP_LOCKED;
      replies.push_back(answer);
      reply_due.push_back(cycle + 3);
    end else if (started && rsp_cow_valid && context_request.kind == COW_LOCK) begin
      rep_in_t answer;
      answer.ctx = context_request.src_ctx;
      answer.code = busy_given[context_request.src_ctx] < BUSY_ROUNDS ? REP_BUSY : REP_IN_PLACE;
      busy_given[context_request.src_ctx]++;
      replies.push_back(answer);
      reply_due.push_back(cycle + 3);
    end
    if (replies.size() > 0 && reply_due[0] <= cycle) begin
      req_rep_valid <= 1;
      req_rep_data <= replies.pop_front();
      void'(reply_due.pop_front());
    end
    if (started && rsp_host_valid) begin
      if (test == "retries"
          && (rsp_host_data[95:92] != ST_MAPPED || rsp_host_data[91:88] != OP_COW || !rsp_host_data[60]))
        fail($sformatf("result %024h, expected a COW completed in place", rsp_host_data));
      if (test == "served" && rsp_host_data[95:92] != ST_MAPPED && rsp_host_data[95:92] != ST_UNMAPPED)
        fail($sformatf("result %024h, expected MAPPED or UNMAPPED", rsp_host_data));
      results++;
    end
  end

  function automatic bit [34:0] node_line(bit [NODE_W-1:0] node);
    bit [39:0] address = NODE_BASE + {7'd0, node, 5'd0};
    return address[39:5];
  endfunction

  // Each writer finds its LBA in the root of its own version, so that the contexts reach COW_LOCK
  // together once their refills return.
  task automatic test_retries();
    for (int writer = 0; writer < WRITERS; writer++) begin
      work_t item;
      bit [31:0] lba = 32'h0001_0000 + 32'(16 * writer);
      bit [6:0] version = 7'(10 + writer);
      bit [25:0] pen = 26'h0100000 + 26'(16 * writer);
      bit [255:0] block = '0;
      block[63:0] = {1'b1, 1'b0, 2'b00, lba, 2'b00, pen};
      blocks[node_line(root_node(version, lba_bank(lba), 4'd0, lba))] = block;
      item = '0;
      item.kind = WORK_COW;
      item.tag = 16'(writer);
      item.lba = lba;
      item.path[0].valid = 1'b1;
      item.path[0].version = version;
      item.new_pen = 26'h0200000 + 26'(writer);
      req_work_valid <= 1;
      req_work_data <= item;
      tick();
    end
    req_work_valid <= 0;
    while (results < WRITERS)
      tick();
    foreach (busy_given[ctx])
      if (ctx < WRITERS && busy_given[ctx] != BUSY_ROUNDS + 1)
        fail($sformatf("context %0d sent COW_LOCK %0d times", ctx, busy_given[ctx]));
    $display("retries: %0d writes completed in place after %0d BUSY replies each, in %0d cycles", results,
             BUSY_ROUNDS, cycle);
  endtask

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk_core);
  endtask

  // Every locker asks at once while the count line is still cold, so that the requests first fill the
  // update entries as misses on one line, then wait for the lock in them, and those beyond are answered BUSY.
  task automatic test_locks();
    bit done;
    set_count(shared_pen, 16'd100);
    foreach (locker_state[locker]) begin
      locker_state[locker] = L_SEND;
      locker_time[locker] = cycle;
    end
    do begin
      tick();
      done = 1;
      foreach (locker_state[locker])
        done &= locker_state[locker] == L_DONE;
    end while (!done);
    tick(read_latency + 100);
    if (grants != LOCKERS)
      fail($sformatf("%0d grants for %0d lock requests", grants, LOCKERS));
    if (busy_replies == 0)
      fail("no lock request was answered BUSY");
    $display("locks: %0d grants, %0d BUSY replies in %0d cycles", grants, busy_replies, cycle);
  endtask

  // operations that a test sends of its own, from contexts of bank 1, and their replies
  int answers[32];
  bit [1:0] answer_code[32];
  longint answer_cycle[32];

  always @(posedge clk_core) begin
    if (started && rsp_rep_valid && test != "locks") begin
      if (reply.dst_bank != 2'd1)
        fail($sformatf("reply %0h to no operation", rsp_rep_data));
      answers[reply.dst_ctx]++;
      answer_code[reply.dst_ctx] = reply.code;
      answer_cycle[reply.dst_ctx] = cycle;
    end
  end

  // cycle of the last fill of each tag
  longint fill_cycle[bit [MEM_TAG_W-1:0]];

  always @(posedge clk_core)
    if (started && fill_valid)
      fill_cycle[fill_tag] = cycle;

  function automatic upd_t direct_op(bit [1:0] kind, int ctx, bit [PEN_W-1:0] pen);
    upd_t op;
    op.kind = kind;
    op.src_bank = 2'd1;
    op.src_ctx = CTX_W'(ctx);
    op.pen = pen;
    return op;
  endfunction

  // work credits, for tests that send more items than the input queue holds
  int work_credits = WORK_CREDITS;

  always @(posedge clk_core)
    work_credits = work_credits + int'(started && req_work_credit);

  // Tests that time their steps to the cycle change their inputs at the falling edge, so that the
  // blocks above see them in a fixed order.
  task automatic fall(int count = 1);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic work_t work_item(bit [1:0] kind, int number, bit [31:0] lba, bit [6:0] version,
                                      bit [3:0] root_bits);
    work_t item = '0;
    item.kind = kind;
    item.tag = 16'(number);
    item.lba = lba;
    item.path[0].valid = 1'b1;
    item.path[0].version = version;
    item.path[0].root_bits = root_bits;
    item.new_pen = 26'h0300000 + 26'(number);
    return item;
  endfunction

  task automatic send_work(work_t item);
    while (work_credits == 0)
      fall();
    req_work_valid = 1;
    req_work_data = item;
    work_credits--;
    fall();
    req_work_valid = 0;
  endtask

  // A refill that matches a line in the writeback buffer is served from the buffer in a cycle that
  // memory leaves free. Count fills stream back to back so that the serves of two dirty roots wait, the
  // write response of the later one arrives first, and a third dirty root is evicted while that serve
  // still waits. The roots of each group share a node set: a written root, an older clean one and one
  // that evicts the written one.
  localparam int STREAM = 16;
  localparam int LEAD = 3;
  localparam int ACK_AT = 3;
  localparam int EVICT_AT = 8;

  function automatic bit [31:0] group_lba(int group, int member);
    bit [15:0] slot = 16'(16'h0101 * member + 16'h0010 * group);
    return {14'd0, slot, 2'b00};
  endfunction

  task automatic test_served();
    bit [6:0] version = 7'd5;
    bit [3:0] root_bits = 4'd10;
    int expected = 0;
    int reads_before;
    bit [MEM_TAG_W-1:0] later_tag;
    longint limit;

    read_latency = 40;
    fall();

    // written roots, then each made the older way of its set
    for (int group = 0; group < 3; group++)
      send_work(work_item(WORK_COW, expected++, group_lba(group, 1), version, root_bits));
    limit = cycle + 1000;
    while (results < expected && cycle < limit)
      fall();
    for (int group = 0; group < 3; group++)
      send_work(work_item(WORK_LOOKUP, expected++, group_lba(group, 2), version, root_bits));
    limit = cycle + 1000;
    while (results < expected && cycle < limit)
      fall();

    // two evictions and the count reads of the stream, with every response held
    responses_held = 1;
    acks_held = 1;
    write_tags.delete();
    for (int group = 0; group < 2; group++)
      send_work(work_item(WORK_LOOKUP, expected++, group_lba(group, 3), version, root_bits));
    limit = cycle + 1000;
    while (write_tags.size() < 2 && cycle < limit)
      fall();
    if (write_tags.size() < 2) begin
      fail($sformatf("%0d evictions written instead of 2", write_tags.size()));
      return;
    end
    later_tag = write_tags[1];
    reads_before = count_reads;
    // fetches take the entries that a fetch may use, and four updates the ones kept for misses
    for (int line = 0; line < STREAM; line++) begin
      bit [PEN_W-1:0] pen = 26'h0001400 + 26'(16 * line);
      if (line < STREAM - 4)
        sends.push_back(direct_op(UPD_FETCH, 0, pen));
      else
        sends.push_back(direct_op(UPD_SET_ONE, line - (STREAM - 4), pen));
    end
    limit = cycle + 1000;
    while (count_reads - reads_before < STREAM && cycle < limit)
      fall();
    fall(read_latency + 10);

    // both written roots read again, the stream, one write response and the third eviction
    for (int group = 0; group < 2; group++)
      send_work(work_item(WORK_LOOKUP, expected++, group_lba(group, 1), version, root_bits));
    fall(LEAD);
    responses_held = 0;
    for (int step = 0; step < 40; step++) begin
      if (step == ACK_AT)
        releases.push_back(later_tag);
      req_work_valid = step == EVICT_AT;
      if (step == EVICT_AT) begin
        req_work_data = work_item(WORK_LOOKUP, expected++, group_lba(2, 3), version, root_bits);
        work_credits--;
      end
      fall();
    end
    acks_held = 0;

    limit = cycle + 3000;
    while ((results < expected || answers[0] + answers[1] + answers[2] + answers[3] < 4) && cycle < limit)
      fall();
    if (results != expected)
      fail($sformatf("%0d results for %0d requests", results, expected));
    for (int ctx = 0; ctx < 4; ctx++)
      if (answers[ctx] != 1)
        fail($sformatf("COW_SET_ONE of context 1.%0d answered %0d times", ctx, answers[ctx]));
    $display("served: %0d results and 4 count updates in %0d cycles", results, cycle);
  endtask

  // waits up to 200 cycles, or as told, for the replies of context 1.ctx
  task automatic await(int ctx, int count, int cycles = 200);
    longint limit = cycle + longint'(cycles);
    while (answers[ctx] < count && cycle < limit)
      fall();
    if (answers[ctx] < count)
      fail($sformatf("context 1.%0d has %0d replies, expected %0d", ctx, answers[ctx], count));
  endtask

  // A lock request waits behind the earlier waiters of its extent even while the lock is free. The
  // holder's release misses its count line and parks, and so does an update of a third line of the
  // set, whose entry lies below the first waiter's. When the line is filled the release frees the lock
  // and wakes the first waiter, the update then evicts the line again, and the woken waiter parks for
  // the line. A new lock request in this gap, with more than 12 entries taken, must find the second
  // waiter still queued and be answered BUSY at once.
  localparam int HOLDER = 0;
  localparam int LATE = 6;

  task automatic test_waiters();
    bit [PEN_W-1:0] extent = 26'h0001500;
    bit [PEN_W-1:0] younger = 26'h0002500;
    bit [PEN_W-1:0] evictor = 26'h0003500;
    bit [PEN_W-1:0] third = 26'h0004500;

    read_latency = 40;
    fall();

    // the holder takes the lock, and a younger line makes the extent's line the older way
    set_count(extent, 16'd5);
    sends.push_back(direct_op(UPD_LOCK, HOLDER, extent));
    await(HOLDER, 1);
    sends.push_back(direct_op(UPD_SET_ONE, 4, younger));
    await(4, 1);

    // two waiters above three entries that are freed again
    responses_held = 1;
    for (int ctx = 7; ctx < 10; ctx++)
      sends.push_back(direct_op(UPD_SET_ONE, ctx, 26'h0001600 + 26'(16 * ctx)));
    fall(20);
    sends.push_back(direct_op(UPD_LOCK, 1, extent));
    sends.push_back(direct_op(UPD_LOCK, 2, extent));
    fall(20);
    responses_held = 0;
    for (int ctx = 7; ctx < 10; ctx++)
      await(ctx, 1);
    if (answers[1] != 0 || answers[2] != 0)
      fail("a waiter was answered while the lock is held");

    // the extent's line evicted, the release and the third line parked, and nine more entries taken
    responses_held = 1;
    sends.push_back(direct_op(UPD_SET_ONE, 3, evictor));
    fall(10);
    sends.push_back(direct_op(UPD_DEC_RELEASE, HOLDER, extent));
    fall(10);
    sends.push_back(direct_op(UPD_SET_ONE, 5, third));
    fall(10);
    for (int ctx = 10; ctx < 19; ctx++)
      sends.push_back(direct_op(UPD_SET_ONE, ctx, 26'h0001700 + 26'(16 * ctx)));
    fall(40);
    if (!read_tags.exists(count_line(extent))) begin
      fail("no refill of the extent's count line");
      return;
    end

    // the release and the first waiter go, then the new request
    releases.push_back(read_tags[count_line(extent)]);
    await(HOLDER, 2);
    fall(20);
    sends.push_back(direct_op(UPD_LOCK, LATE, extent));
    await(LATE, 1);
    if (answer_code[LATE] != REP_BUSY)
      fail($sformatf("the late lock request was answered %0d instead of BUSY", answer_code[LATE]));

    // every waiter takes the lock in turn and releases it
    responses_held = 0;
    for (int round = 0; round < 2; round++) begin
      longint limit = cycle + 1000;
      int holder = -1;
      while (holder < 0 && cycle < limit) begin
        for (int ctx = 1; ctx < 3; ctx++)
          if (answers[ctx] == 1 && answer_code[ctx] == REP_LOCKED)
            holder = ctx;
        fall();
      end
      if (holder < 0) begin
        fail("a waiter never took the lock");
        return;
      end
      fall(10);
      sends.push_back(direct_op(UPD_DEC_RELEASE, holder, extent));
      await(holder, 2);
    end
    for (int ctx = 3; ctx < 19; ctx++)
      if (ctx != LATE)
        await(ctx, 1);
    $display("waiters: the late request answered BUSY, both waiters served, in %0d cycles", cycle);
  endtask

  // A COW_SET_ONE whose count line is being refilled is answered without the line. Its reply must
  // arrive within SET_BOUND cycles of the send and before the fill, since the refill takes read_latency
  // (290) cycles. An idle update unit answers in about ten cycles: the bank's input register, the read,
  // latch and decision cycles, the reply register and the bank's output register. The bound leaves room
  // for one operation sent just ahead.
  localparam int SET_BOUND = 24;

  task automatic expect_code(int ctx, bit [1:0] code, string what);
    if (answer_code[ctx] != code)
      fail($sformatf("%s answered %0d instead of %0d", what, answer_code[ctx], code));
  endtask

  task automatic send_set_one(int ctx, bit [PEN_W-1:0] pen, ref longint sent);
    sends.push_back(direct_op(UPD_SET_ONE, ctx, pen));
    sent = cycle;
  endtask

  task automatic check_early(int ctx, longint sent, bit [34:0] line, string what, bit report = 1);
    longint fill_at;
    await(ctx, 1, SET_BOUND + 10);
    // refill tags name a way and set, so an older fill of the same tag is left out
    fill_at = read_tags.exists(line) && fill_cycle.exists(read_tags[line]) ? fill_cycle[read_tags[line]] : -1;
    if (answers[ctx] != 1)
      return;
    if (answer_cycle[ctx] - sent > SET_BOUND)
      fail($sformatf("%s answered %0d cycles after its send, bound %0d", what, answer_cycle[ctx] - sent,
                     SET_BOUND));
    if (fill_at > sent && fill_at <= answer_cycle[ctx])
      fail($sformatf("%s answered in cycle %0d, after its line's fill in cycle %0d", what, answer_cycle[ctx],
                     fill_at));
    if (report)
      $display("ones: %s answered %0d cycles after its send", what, answer_cycle[ctx] - sent);
  endtask

  // Count line L holds new extents in lanes 0 and 1, and extents of count 3 and 2 in lanes 2 and 3.
  // L is brought in by a lock of lane 3 and evicted by two lines of its set, so that the holder's
  // release misses and owns the refill. Both new extents are set while the release is parked on it.
  // Line M is fetched as the CoW unit does for a reserved extent, set while the fetch refills it, and
  // evicted, so that its writeback shows the set lane next to a lane of its own.
  task automatic test_ones();
    bit [PEN_W-1:0] line_base = 26'h0005800;
    bit [PEN_W-1:0] first = line_base;
    bit [PEN_W-1:0] second = line_base + 26'd1;
    bit [PEN_W-1:0] neighbour = line_base + 26'd2;
    bit [PEN_W-1:0] holder = line_base + 26'd3;
    bit [PEN_W-1:0] fetched = 26'h0005900;
    bit [PEN_W-1:0] beside = 26'h0005901;
    longint sent_first;
    longint sent_second;
    longint sent_fetched;
    longint limit;

    fall();
    set_count(neighbour, 16'd3);
    set_count(holder, 16'd2);
    set_count(beside, 16'd7);

    // lock of lane 3, then line L evicted
    sends.push_back(direct_op(UPD_LOCK, 10, holder));
    await(10, 1, read_latency + 100);
    expect_code(10, REP_LOCKED, "lock of lane 3");
    sends.push_back(direct_op(UPD_SET_ONE, 20, line_base + 26'h0001000));
    await(20, 1, read_latency + 100);
    sends.push_back(direct_op(UPD_SET_ONE, 21, line_base + 26'h0002000));
    await(21, 1, read_latency + 100);

    // release parked on the refill, two lanes set while it waits
    sends.push_back(direct_op(UPD_DEC_RELEASE, 10, holder));
    fall(4);
    send_set_one(11, first, sent_first);
    send_set_one(12, second, sent_second);
    check_early(11, sent_first, count_line(first), "set-one of lane 0");
    check_early(12, sent_second, count_line(second), "set-one of lane 1");
    if (answers[10] != 1)
      fail("the release was answered before its line was filled");
    await(10, 2, read_latency + 100);
    expect_code(10, REP_LOCKED, "release of lane 3 from a count of 2");

    // every lane of L keeps its own count
    sends.push_back(direct_op(UPD_LOCK, 13, first));
    await(13, 1);
    expect_code(13, REP_IN_PLACE, "lock of lane 0 after its set-one");
    sends.push_back(direct_op(UPD_DEC_RELEASE, 14, second));
    await(14, 1);
    expect_code(14, REP_ZERO, "release of lane 1 after its set-one");
    sends.push_back(direct_op(UPD_LOCK, 15, neighbour));
    await(15, 1);
    expect_code(15, REP_LOCKED, "lock of lane 2 from a count of 3");
    sends.push_back(direct_op(UPD_DEC_RELEASE, 15, neighbour));
    await(15, 2);
    expect_code(15, REP_LOCKED, "release of lane 2 from a count of 3");
    sends.push_back(direct_op(UPD_LOCK, 16, holder));
    await(16, 1);
    expect_code(16, REP_IN_PLACE, "lock of lane 3 after its release");

    // line M: set while its fetch refills it, then evicted and read back
    sends.push_back(direct_op(UPD_FETCH, 17, fetched));
    fall(4);
    send_set_one(17, fetched, sent_fetched);
    check_early(17, sent_fetched, count_line(fetched), "set-one of a fetched line");
    limit = cycle + read_latency + 100;
    while (!fill_cycle.exists(read_tags[count_line(fetched)]) && cycle < limit)
      fall();
    fall(20);
    sends.push_back(direct_op(UPD_SET_ONE, 22, fetched + 26'h0001000));
    await(22, 1, read_latency + 100);
    sends.push_back(direct_op(UPD_SET_ONE, 23, fetched + 26'h0002000));
    await(23, 1, read_latency + 100);
    if (get_count(fetched) != 16'd1 || get_count(beside) != 16'd7)
      fail($sformatf("line M written back with counts %0d and %0d, expected 1 and 7", get_count(fetched),
                     get_count(beside)));
    sends.push_back(direct_op(UPD_LOCK, 18, fetched));
    await(18, 1, read_latency + 100);
    expect_code(18, REP_IN_PLACE, "lock of line M's set lane after the writeback");
    $display("ones: three set-ones during refills, counts read back, in %0d cycles", cycle);
  endtask

  // Sixteen cold count lines of sixteen sets miss in turn with every fill held. Free entries are taken
  // lowest first, so the owners fill entries 0 to 15 and the pair of each entry (index xor 1) owns a line
  // of another set. A COW_SET_ONE on each line must still be answered early and land in its own line,
  // which the read-back of both early lanes shows. The second round refills the same sets into way 1.
  localparam int OWNED_LINES = 16;

  function automatic bit [PEN_W-1:0] owned_line(int round, int index);
    return 26'h000A000 + 26'h0001000 * 26'(round) + 26'(16 * index);
  endfunction

  task automatic test_owners();
    int slowest = 0;

    fall();
    for (int round = 0; round < 2; round++) begin
      longint limit;
      bit requested;

      foreach (answers[ctx])
        answers[ctx] = 0;
      for (int index = 0; index < OWNED_LINES; index++)
        set_count(owned_line(round, index) + 26'(2 - index % 2), 16'd3);

      // owners of lane 0 in entries 0 to 15
      responses_held = 1;
      for (int index = 0; index < OWNED_LINES; index++)
        sends.push_back(direct_op(UPD_SET_ONE, index, owned_line(round, index)));
      limit = cycle + 200;
      do begin
        fall();
        requested = 1;
        for (int index = 0; index < OWNED_LINES; index++)
          requested &= read_tags.exists(count_line(owned_line(round, index)));
      end while (!requested && cycle < limit);
      if (!requested) begin
        fail($sformatf("round %0d: not every owned line was refilled", round));
        return;
      end

      // lane 1 of even lines and lane 2 of odd ones set while the fills wait
      for (int index = 0; index < OWNED_LINES; index++) begin
        bit [PEN_W-1:0] pen = owned_line(round, index) + 26'(1 + index % 2);
        longint sent;
        send_set_one(OWNED_LINES + index, pen, sent);
        check_early(OWNED_LINES + index, sent, count_line(pen),
                    $sformatf("round %0d: set-one of line %0d", round, index), 0);
        if (answers[OWNED_LINES + index] == 1 && answer_cycle[OWNED_LINES + index] - sent > slowest)
          slowest = int'(answer_cycle[OWNED_LINES + index] - sent);
      end
      responses_held = 0;
      for (int index = 0; index < OWNED_LINES; index++)
        await(index, 1, read_latency + 200);

      // read-back: lane 0 and the early lane at 1, the preset lane at 3
      for (int index = 0; index < OWNED_LINES; index++) begin
        bit [PEN_W-1:0] base = owned_line(round, index);
        string what = $sformatf("round %0d, line %0d", round, index);
        sends.push_back(direct_op(UPD_LOCK, index, base));
        await(index, 2);
        expect_code(index, REP_IN_PLACE, {what, ": lock of lane 0"});
        sends.push_back(direct_op(UPD_LOCK, OWNED_LINES + index, base + 26'(1 + index % 2)));
        await(OWNED_LINES + index, 2);
        expect_code(OWNED_LINES + index, REP_IN_PLACE, {what, ": lock of the lane set early"});
        sends.push_back(direct_op(UPD_DEC_RELEASE, index, base + 26'(2 - index % 2)));
        await(index, 3);
        expect_code(index, REP_LOCKED, {what, ": release of the lane of count 3"});
      end
    end
    $display("owners: 32 set-ones on lines owned by entries 0 to 15, slowest reply %0d cycles, in %0d cycles",
             slowest, cycle);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("read_latency=%d", read_latency));
    void'($value$plusargs("hold=%d", hold_cycles));
    fork
      forever begin
        #(period_ns * 0.5ns);
        clk_core = !clk_core;
      end
    join_none

    // the update unit clears its tags for 256 cycles after the reset
    tick(RESET_CYCLES);
    rst_core_n = 1;
    tick(300);
    started = 1;

    case (test)
      "locks": test_locks();
      "retries": test_retries();
      "served": test_served();
      "waiters": test_waiters();
      "ones": test_ones();
      "owners": test_owners();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("%s: %0d errors", test, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
  end

endmodule
