// The rules are judged at the bank's ports alone, because the mutant check simulates the bank as a
// flattened netlist that keeps no inner names, and a bench may not reach inside its design.
module automatic l2p_bank_checks
  import l2p_pkg::*;
(
  input logic clk_core,
  input logic rst_core_n,
  input logic req_work_valid,
  input logic [WORK_W-1:0] req_work_data,
  input logic req_upd_valid,
  input logic [UPD_W-1:0] req_upd_data,
  input logic req_upd_credit,
  input logic req_rep_valid,
  input logic [REP_IN_W-1:0] req_rep_data,
  input logic fill_restart,
  input logic fill_valid,
  input logic [MEM_TAG_W-1:0] fill_tag,
  input logic rsp_host_valid,
  input logic [95:0] rsp_host_data,
  input logic rsp_cow_valid,
  input logic [COW_W-1:0] rsp_cow_data,
  input logic rsp_cow_credit,
  input logic rsp_rep_valid,
  input logic [REP_OUT_W-1:0] rsp_rep_data,
  input logic rsp_rep_credit,
  input logic mem_valid,
  input logic [MEM_W-1:0] mem_data
);

  localparam int ENTRIES = 16;
  localparam int MISS_RESERVE = 4;
  // the context waits 16 cycles, and three registers lie between the reply port and the request port
  localparam int RETRY_CYCLES = 19;
  localparam int RETRY_MARGIN = 2;
  // a fetch whose fate the ports do not show is counted as parked until its count refills are over
  localparam int FETCH_SETTLE_CYCLES = 1000;
  // Installs and woken entries go ahead of the input fifo, at three or four cycles each, so the head of the fifo
  // can wait about 70 cycles behind the last fill, reply or pop.
  localparam int HEAD_WAIT_CYCLES = 120;
  localparam int INIT_CYCLES = 300;
  // an answer that waits for lines alone, about six refills of the testbench's memory
  localparam int ANSWER_CYCLES = 2000;

  // The port registers of the bank leave reset two cycles after rst_core_n. Nothing is judged before the
  // first reset, because the ports may carry anything until then.
  logic [1:0] reset_line;
  logic reset_seen = 1'b0;
  logic in_reset;

  always_ff @(posedge clk_core) begin
    reset_line <= {reset_line[0], !rst_core_n};
    if (rst_core_n === 1'b0)
      reset_seen <= 1'b1;
  end

  assign in_reset = !reset_seen || rst_core_n !== 1'b1 || reset_line != 2'b00;

  work_t work_in;
  upd_t upd_in;
  rep_out_t reply;
  rep_in_t reply_in;
  cow_t request;
  mem_t memory_request;

  assign work_in = req_work_data;
  assign upd_in = req_upd_data;
  assign reply = rsp_rep_data;
  assign reply_in = req_rep_data;
  assign request = rsp_cow_data;
  assign memory_request = mem_data;

  // update operations
  upd_t arrived[$];
  longint arrived_at[$];
  longint last_event = 0;
  longint reset_end = 0;
  bit counts_clean = 1;
  // a replacing write may have its COW_SET_ONE and its COW_DEC_RELEASE open together
  bit open[4][32][2];
  upd_t open_op[4][32][2];
  longint open_at[4][32][2];
  int parked = 0;
  int locks[bit [PEN_W-1:0]];
  // lock requests parked for the lock of an extent and not woken since
  int waiting[bit [PEN_W-1:0]];
  int reply_credits = REP_CREDITS;
  int fetch_doubt = 0;
  int count_reads = 0;
  longint cycle = 0;
  longint last_fetch = 0;

  // work items by tag, and the COWs of each LBA
  longint work_at[bit [TAG_W-1:0]];
  work_t work_item[bit [TAG_W-1:0]];
  bit work_timed[bit [TAG_W-1:0]];
  int cow_count[bit [LBA_W-1:0]];

  // lock retries of this bank's contexts
  bit retry_wait[32];
  longint retry_start[32];
  int retry_blocked[32];
  int request_credits = COW_CREDITS;

  int judged_locks = 0;
  int judged_busy = 0;
  int judged_retries = 0;

  function automatic void clear();
    arrived.delete();
    arrived_at.delete();
    counts_clean = 1;
    foreach (open[bank, ctx, slot])
      open[bank][ctx][slot] = 0;
    parked = 0;
    locks.delete();
    waiting.delete();
    reply_credits = REP_CREDITS;
    fetch_doubt = 0;
    count_reads = 0;
    request_credits = COW_CREDITS;
    work_at.delete();
    work_item.delete();
    work_timed.delete();
    cow_count.delete();
    foreach (retry_wait[ctx])
      retry_wait[ctx] = 0;
  endfunction

  function automatic bit held(bit [PEN_W-1:0] pen);
    return locks.exists(pen) && locks[pen] > 0;
  endfunction

  function automatic bit queued(bit [PEN_W-1:0] pen);
    return waiting.exists(pen) && waiting[pen] > 0;
  endfunction

  // A release, or a lock request that ends without the lock, wakes the oldest waiter of its extent. The
  // waiter parks for the lock again only if the lock is still held when it is decided, which is certain
  // when no release of that extent is parked. Otherwise it is counted as gone, which can only leave a
  // rule unjudged.
  function automatic void wake(bit [PEN_W-1:0] pen);
    bit release_parked = 0;
    foreach (open[bank, ctx, slot])
      if (open[bank][ctx][slot] && open_op[bank][ctx][slot].kind == UPD_DEC_RELEASE
          && open_op[bank][ctx][slot].pen == pen)
        release_parked = 1;
    if (queued(pen) && !(held(pen) && !release_parked))
      waiting[pen]--;
  endfunction

  // a reply closes the operation of its context, and moves the lock of its extent
  function automatic void close(upd_t op, bit [1:0] code);
    if (op.kind == UPD_LOCK && code == REP_LOCKED)
      locks[op.pen] = 1;
    if (op.kind == UPD_DEC_RELEASE)
      locks.delete(op.pen);
    if (op.kind == UPD_SET_ONE || op.kind == UPD_DEC_RELEASE)
      counts_clean = 0;
  endfunction

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (in_reset) begin
      clear();
      reset_end = cycle;
    end else begin
      // operation leaving the input fifo, and its reply in the same cycle if it had no wait
      if (req_upd_credit) begin
        upd_t op;
        bit at_once;
        a_credit: assert (arrived.size() > 0)
          else $error("bank update credit with no operation received");
        if (arrived.size() > 0) begin
          op = arrived.pop_front();
          void'(arrived_at.pop_front());
          at_once = rsp_rep_valid && reply.dst_bank == op.src_bank && reply.dst_ctx == op.src_ctx;
          if (op.kind == UPD_FETCH) begin
            fetch_doubt++;
            last_fetch = cycle;
          end else if (op.kind == UPD_LOCK && (held(op.pen) || queued(op.pen)) && reply_credits >= 2) begin
            // a request queues behind the waiters of its extent even while the lock is free
            judged_locks++;
            judged_busy += int'(at_once && reply.code == REP_BUSY);
            a_never_granted: assert (!at_once || reply.code == REP_BUSY)
              else $error("lock request on held or awaited extent %07h answered %0d instead of parked or BUSY",
                          op.pen, reply.code);
            a_busy_reserve: assert (!(at_once && reply.code == REP_BUSY)
                                    || parked + fetch_doubt >= ENTRIES - MISS_RESERVE)
              else $error("lock request on held or awaited extent %07h answered BUSY with %0d update entries taken",
                          op.pen, parked);
            a_park_reserve: assert (at_once || parked < ENTRIES - MISS_RESERVE)
              else $error("lock request on held or awaited extent %07h parked with %0d update entries taken",
                          op.pen, parked);
            if (!at_once)
              waiting[op.pen] = queued(op.pen) ? waiting[op.pen] + 1 : 1;
          end
          if (op.kind != UPD_FETCH) begin
            int slot = int'(op.kind == UPD_SET_ONE);
            a_one_operation: assert (!open[op.src_bank][op.src_ctx][slot])
              else $error("second update operation of context %0d.%0d", op.src_bank, op.src_ctx);
            open[op.src_bank][op.src_ctx][slot] = 1;
            open_op[op.src_bank][op.src_ctx][slot] = op;
            open_at[op.src_bank][op.src_ctx][slot] = cycle;
            parked++;
          end
        end
      end

      if (rsp_rep_valid) begin
        int slot = -1;
        a_reply_owner: assert (open[reply.dst_bank][reply.dst_ctx][0] || open[reply.dst_bank][reply.dst_ctx][1])
          else $error("update reply to context %0d.%0d, which has no operation in the bank", reply.dst_bank,
                      reply.dst_ctx);
        for (int s = 0; s < 2; s++)
          if (open[reply.dst_bank][reply.dst_ctx][s] && open_op[reply.dst_bank][reply.dst_ctx][s].pen == reply.pen)
            slot = s;
        if (open[reply.dst_bank][reply.dst_ctx][0] || open[reply.dst_bank][reply.dst_ctx][1]) begin
          a_reply_extent: assert (slot >= 0)
            else $error("update reply for extent %07h to context %0d.%0d, which has no operation on it", reply.pen,
                        reply.dst_bank, reply.dst_ctx);
        end
        if (slot >= 0) begin
          upd_t op;
          op = open_op[reply.dst_bank][reply.dst_ctx][slot];
          close(op, reply.code);
          open[reply.dst_bank][reply.dst_ctx][slot] = 0;
          parked--;
          if (op.kind == UPD_DEC_RELEASE || (op.kind == UPD_LOCK && reply.code != REP_LOCKED))
            wake(op.pen);
        end
      end
      reply_credits = reply_credits - int'(rsp_rep_valid) + int'(rsp_rep_credit);

      // COW_SET_ONE and COW_DEC_RELEASE never wait for a lock
      foreach (open[bank, ctx, slot]) begin
        if (open[bank][ctx][slot] && open_op[bank][ctx][slot].kind != UPD_LOCK) begin
          a_reply_time: assert (cycle - open_at[bank][ctx][slot] != ANSWER_CYCLES)
            else $error("update operation %0d on %07h of context %0d.%0d has no reply after %0d cycles",
                        open_op[bank][ctx][slot].kind, open_op[bank][ctx][slot].pen, bank, ctx, ANSWER_CYCLES);
        end
      end

      if (req_upd_valid) begin
        arrived.push_back(upd_in);
        arrived_at.push_back(cycle);
      end

      // every work item gets one result, and a lookup that no COW of its LBA holds up gets it soon
      if (req_work_valid) begin
        a_work_tag: assert (!work_at.exists(work_in.tag))
          else $error("work item with tag %04h while another with that tag is in the bank", work_in.tag);
        work_at[work_in.tag] = cycle;
        work_item[work_in.tag] = work_in;
        work_timed[work_in.tag] = work_in.kind == WORK_LOOKUP && !cow_count.exists(work_in.lba);
        if (work_in.kind == WORK_COW)
          cow_count[work_in.lba] = cow_count.exists(work_in.lba) ? cow_count[work_in.lba] + 1 : 1;
      end
      if (rsp_host_valid) begin
        bit [TAG_W-1:0] tag;
        tag = rsp_host_data[87:72];
        a_result_owner: assert (work_at.exists(tag))
          else $error("result %024h for tag %04h, which has no work item in the bank", rsp_host_data, tag);
        if (work_at.exists(tag)) begin
          if (work_item[tag].kind == WORK_COW) begin
            cow_count[work_item[tag].lba]--;
            if (cow_count[work_item[tag].lba] == 0)
              cow_count.delete(work_item[tag].lba);
          end
          work_at.delete(tag);
          work_item.delete(tag);
          work_timed.delete(tag);
        end
      end
      foreach (work_at[tag]) begin
        if (work_timed[tag]) begin
          a_result_time: assert (cycle - work_at[tag] != ANSWER_CYCLES)
            else $error("lookup with tag %04h of LBA %08h has no result after %0d cycles", tag, work_item[tag].lba,
                        ANSWER_CYCLES);
        end
      end

      // A flush starts with every update entry free and leaves the count cache clean.
      if (rsp_host_valid && rsp_host_data[95:92] == ST_DONE && rsp_host_data[91:88] == OP_FLUSH) begin
        fetch_doubt = 0;
        counts_clean = 1;
      end

      // With no dirty count line to evict, only a full set of entries stops the head of the fifo.
      if (req_upd_credit || rsp_rep_valid || fill_restart || (fill_valid && fill_tag[MEM_TAG_W-1]))
        last_event = cycle;
      if (arrived.size() > 0 && counts_clean && fetch_doubt == 0 && reply_credits >= 2
          && cycle - reset_end > INIT_CYCLES && cycle - arrived_at[0] > HEAD_WAIT_CYCLES
          && cycle - last_event > HEAD_WAIT_CYCLES) begin
        a_head_moves: assert (parked >= ENTRIES)
          else $error("update operation on %07h waits %0d cycles at the head with %0d of %0d entries taken",
                      arrived[0].pen, cycle - arrived_at[0], parked, ENTRIES);
        last_event = cycle;
      end

      // count refills in flight, for the fetches
      if (mem_valid && !memory_request.write && memory_request.tag[MEM_TAG_W-1])
        count_reads++;
      if (fill_valid && fill_tag[MEM_TAG_W-1] && count_reads > 0)
        count_reads--;
      if (fetch_doubt > 0 && count_reads == 0 && cycle - last_fetch > FETCH_SETTLE_CYCLES)
        fetch_doubt = 0;

      // BUSY retries
      if (req_rep_valid && reply_in.code == REP_BUSY) begin
        retry_wait[reply_in.ctx] = 1;
        retry_start[reply_in.ctx] = cycle;
        retry_blocked[reply_in.ctx] = 0;
      end
      foreach (retry_wait[ctx]) begin
        if (!retry_wait[ctx])
          continue;
        if (rsp_cow_valid && request.src_ctx == CTX_W'(ctx)) begin
          longint delay;
          delay = cycle - retry_start[ctx];
          retry_wait[ctx] = 0;
          judged_retries++;
          a_retry_kind: assert (request.kind == COW_LOCK)
            else $error("context %0d sent %0d after a BUSY reply instead of COW_LOCK", ctx, request.kind);
          a_retry_delay: assert (delay >= RETRY_CYCLES
                                 && delay <= RETRY_CYCLES + retry_blocked[ctx] + RETRY_MARGIN)
            else $error("context %0d retried COW_LOCK %0d cycles after BUSY, expected %0d, %0d more with the port taken",
                        ctx, delay, RETRY_CYCLES, retry_blocked[ctx]);
        end else if (cycle - retry_start[ctx] >= RETRY_CYCLES - 2
                     && (rsp_cow_valid || request_credits <= 1)) begin
          retry_blocked[ctx]++;
        end
      end
      request_credits = request_credits - int'(rsp_cow_valid) + int'(rsp_cow_credit);
    end
  end

  final
    if (judged_locks > 0 || judged_retries > 0)
      $display("bank checks %m: %0d lock requests on held or awaited extents (%0d BUSY), %0d BUSY retries",
               judged_locks, judged_busy, judged_retries);

endmodule
