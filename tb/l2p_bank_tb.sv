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
      end
      responses.push_back(response);
    end

    fill_valid <= 0;
    fill_write_ack <= 0;
    if (responses.size() > 0 && responses[0].due <= cycle) begin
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
    if (started && rsp_rep_valid) begin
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

  // the CoW unit's side for walk contexts: every lock request is answered BUSY twice, then in place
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
    if (started && rsp_cow_valid && context_request.kind == COW_LOCK) begin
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
      if (rsp_host_data[95:92] != ST_MAPPED || rsp_host_data[91:88] != OP_COW || !rsp_host_data[60])
        fail($sformatf("result %024h, expected a COW completed in place", rsp_host_data));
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
