module top_cow
  import l2p_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [BANKS-1:0] cow_valid,
  input  logic [COW_W-1:0] cow_data [BANKS],
  output logic [BANKS-1:0] cow_credit,

  output logic [BANKS-1:0] upd_valid,
  output logic [UPD_W-1:0] upd_data [BANKS],
  input  logic [BANKS-1:0] upd_credit,

  input  logic [BANKS-1:0] rep_valid,
  input  logic [REP_OUT_W-1:0] rep_data [BANKS],
  output logic [BANKS-1:0] rep_credit,

  output logic [BANKS-1:0] reply_valid,
  output logic [REP_IN_W-1:0] reply_data [BANKS],

  output logic push_valid,
  output logic [PEN_W-1:0] push_pen,
  input  logic push_ready,
  output logic idle,

  input  logic accept_valid,
  input  logic [NS_W-1:0] accept_ns,
  input  logic [PEN_W-1:0] accept_pen,
  input  logic done_valid,
  input  logic [NS_W-1:0] done_ns,
  output logic [15:0] busy
);

  function automatic logic [1:0] upd_kind(input logic [1:0] kind);
    case (kind)
      COW_LOCK: upd_kind = UPD_LOCK;
      COW_SET_ONE: upd_kind = UPD_SET_ONE;
      COW_DEC_RELEASE: upd_kind = UPD_DEC_RELEASE;
      default: upd_kind = UPD_DEC_RELEASE;
    endcase
  endfunction

  // context requests from each bank
  logic [BANKS-1:0] cow_head_valid;
  cow_t cow_head [BANKS];
  logic [BANKS-1:0] cow_pop;
  logic [BANKS-1:0] free_request;
  logic [BANKS-1:0] free_grant;

  // A source's requests may leave out of order, so that one whose bank has no credit does not hold up
  // those behind it. The oldest request that can go now is offered, and requests to one bank keep
  // their order.
  logic [BANKS-1:0] lock_full;
  logic [BANKS-1:0] busy_valid;
  logic [UPD_CREDITS == 0 ? 0 : $clog2(UPD_CREDITS+1)-1:0] upd_credits [BANKS];
  logic [BANKS-1:0] credit_left;

  for (genvar d = 0; d < BANKS; d++) begin : g_credit_left
    assign credit_left[d] = upd_credits[d] != '0;
  end

  for (genvar s = 0; s < BANKS; s++) begin : g_cow_queue
    logic [COW_CREDITS-1:0] slot_valid;
    cow_t slot [COW_CREDITS];
    logic [BANKS-1:0] slot_bank [COW_CREDITS];
    logic [COW_CREDITS-1:0] slot_lock;
    logic [COW_CREDITS-1:0] slot_free_kind;
    logic [COW_CREDITS-1:0] slot_older [COW_CREDITS];
    logic [COW_CREDITS-1:0] slot_ready;
    logic [COW_CREDITS-1:0] slot_pick;
    logic [COW_CREDITS-1:0] slot_oldest;
    logic [COW_CREDITS-1:0] slot_take;
    logic [COW_CREDITS-1:0] slot_left;
    logic [COW_CREDITS-1:0] slot_fill;
    cow_t incoming;

    assign incoming = cow_data[s];

    // a request can go when its bank has a credit, or when it is answered here or freed
    always_comb begin
      for (int e = 0; e < COW_CREDITS; e++) begin
        slot_ready[e] = slot_valid[e] && (slot_free_kind[e] || (|(slot_bank[e] & credit_left))
                                          || (slot_lock[e] && (|(slot_bank[e] & lock_full))));
      end
      for (int e = 0; e < COW_CREDITS; e++) begin
        slot_pick[e] = slot_ready[e] && !(|(slot_ready & slot_older[e]));
        slot_oldest[e] = slot_valid[e] && !(|(slot_valid & slot_older[e]));
      end
    end

    assign slot_take = (slot_pick != '0) ? slot_pick : slot_oldest;

    always_comb begin
      cow_t chosen;
      chosen = '0;
      for (int e = 0; e < COW_CREDITS; e++) begin
        chosen = chosen | ({COW_W{slot_take[e]}} & slot[e]);
      end
      cow_head[s] = chosen;
    end

    assign cow_head_valid[s] = slot_valid != '0;

    // a new request takes the lowest free slot
    always_comb begin
      slot_left = slot_valid & ~({COW_CREDITS{cow_pop[s]}} & slot_take);
      for (int e = 0; e < COW_CREDITS; e++) begin
        logic [COW_CREDITS-1:0] below;
        below = (COW_CREDITS'(1) << e) - 1'b1;
        slot_fill[e] = cow_valid[s] && !slot_valid[e] && ((slot_valid & below) == below);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
      end else begin
        slot_valid <= slot_left | slot_fill;
      end
    end

    // a new request is younger than every request that stays
    always_ff @(posedge clk) begin
      for (int e = 0; e < COW_CREDITS; e++) begin
        if (slot_fill[e]) begin
          slot[e] <= incoming;
          slot_bank[e] <= BANKS'(1) << pen_bank(incoming.pen);
          slot_lock[e] <= incoming.kind == COW_LOCK;
          slot_free_kind[e] <= incoming.kind == COW_FREE;
          slot_older[e] <= slot_left;
        end else begin
          slot_older[e] <= slot_older[e] & ~slot_fill;
        end
      end
    end

    assign free_request[s] = cow_head_valid[s] && cow_head[s].kind == COW_FREE;
  end

  // The count line of the extent reserved at acceptance is fetched ahead for the later COW_SET_ONE. The
  // fetch is dropped unless the owning bank's update channel is idle with a credit in the next cycle, so it
  // never waits in the CoW unit.
  logic fetch_valid;
  logic [PEN_W-1:0] fetch_pen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= accept_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_valid) begin
      fetch_pen <= accept_pen;
    end
  end

  // A bank has 16 physical locks. The unit counts a bank's locks from each COW_LOCK sent to it until
  // its COW_DEC_RELEASE is sent or it is answered in place or busy, and answers a COW_LOCK beyond the
  // count busy itself. The refused request then takes no turn of the bank's update pipeline, where
  // retries would hold up the releases that free the locks.
  localparam int LOCK_LIMIT = 16;

  logic [4:0] locks_out [BANKS];
  logic [BANKS-1:0] lock_sent_late;
  logic [BANKS-1:0] release_sent_late;
  logic [BANKS-1:0] lock_answered_late;
  logic [BANKS-1:0] refuse;
  logic [CTX_W-1:0] busy_ctx [BANKS];
  logic [BANKS-1:0] busy_send;

  for (genvar b = 0; b < BANKS; b++) begin : g_lock_full
    assign lock_full[b] = (locks_out[b] + 5'(lock_sent_late[b]) >= 5'(LOCK_LIMIT));
  end

  for (genvar s = 0; s < BANKS; s++) begin : g_refuse
    assign refuse[s] = cow_head_valid[s] && cow_head[s].kind == COW_LOCK
                       && lock_full[pen_bank(cow_head[s].pen)] && !busy_valid[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_valid[s] <= 1'b0;
      end else if (refuse[s]) begin
        busy_valid[s] <= 1'b1;
      end else if (busy_send[s]) begin
        busy_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (refuse[s]) begin
        busy_ctx[s] <= cow_head[s].src_ctx;
      end
    end
  end

  // update operations go to the bank that owns the extent
  logic [BANKS-1:0] upd_grant [BANKS];

  for (genvar d = 0; d < BANKS; d++) begin : g_upd
    logic [BANKS-1:0] request;
    logic [UPD_W-1:0] chosen;
    logic fetch_send;

    for (genvar s = 0; s < BANKS; s++) begin : g_source
      assign request[s] = cow_head_valid[s] && cow_head[s].kind != COW_FREE && pen_bank(cow_head[s].pen) == 2'(d) && upd_credits[d] != '0
                          && !(cow_head[s].kind == COW_LOCK && lock_full[d]);
    end

    assign fetch_send = fetch_valid && pen_bank(fetch_pen) == 2'(d) && request == '0 && upd_credits[d] != '0;

    top_rr_arbiter #(.N(BANKS)) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .advance(1'b1),
      .grant(upd_grant[d])
    );

    always_comb begin
      upd_t message;
      message = '0;
      for (int s = 0; s < BANKS; s++) begin
        message.kind = message.kind | ({2{upd_grant[d][s]}} & upd_kind(cow_head[s].kind));
        message.src_bank = message.src_bank | ({2{upd_grant[d][s]}} & 2'(s));
        message.src_ctx = message.src_ctx | ({CTX_W{upd_grant[d][s]}} & cow_head[s].src_ctx);
        message.pen = message.pen | ({PEN_W{upd_grant[d][s]}} & cow_head[s].pen);
      end
      if (fetch_send) begin
        message.kind = UPD_FETCH;
        message.pen = fetch_pen;
      end
      chosen = message;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upd_valid[d] <= 1'b0;
        upd_credits[d] <= $bits(upd_credits[d])'(UPD_CREDITS);
      end else begin
        upd_valid[d] <= (upd_grant[d] != '0) || fetch_send;
        if ((upd_grant[d] != '0 || fetch_send) && !upd_credit[d]) begin
          upd_credits[d] <= upd_credits[d] - 1'b1;
        end else if (upd_credit[d] && upd_grant[d] == '0 && !fetch_send) begin
          upd_credits[d] <= upd_credits[d] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (upd_grant[d] != '0 || fetch_send) begin
        upd_data[d] <= chosen;
      end
    end
  end

  // replies from the owning bank go back to the waiting context
  logic [BANKS-1:0] rep_head_valid;
  rep_out_t rep_head [BANKS];
  logic [BANKS-1:0] rep_pop;
  logic [BANKS-1:0] zero_request;
  logic [BANKS-1:0] reply_grant [BANKS];

  for (genvar s = 0; s < BANKS; s++) begin : g_rep_queue
    logic [REP_OUT_W-1:0] head_bits;
    logic [$clog2(REP_CREDITS+1)-1:0] count_unused;

    top_queue #(.DEPTH(REP_CREDITS), .WIDTH(REP_OUT_W)) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(rep_valid[s]),
      .push_data(rep_data[s]),
      .pop(rep_pop[s]),
      .head_valid(rep_head_valid[s]),
      .head_data(head_bits),
      .count(count_unused)
    );

    assign rep_head[s] = head_bits;
    assign zero_request[s] = rep_head_valid[s] && rep_head[s].code == REP_ZERO;
  end

  // one extent a cycle enters the free list, from the slot that the push token names, and the token
  // is chosen a cycle ahead from the queue heads to keep an arbiter out of the reply grant path
  logic [2*BANKS-1:0] push_request;
  logic [2*BANKS-1:0] push_grant;
  logic [2*BANKS-1:0] push_token;
  logic [2*BANKS-1:0] push_used;
  logic [BANKS-1:0] zero_grant;

  assign push_request = {free_request, zero_request} & ~push_used;
  assign zero_grant = push_token[BANKS-1:0] & zero_request;
  assign free_grant = push_token[2*BANKS-1:BANKS] & free_request;
  assign push_used = {free_grant, zero_grant} & {2*BANKS{push_ready}};

  top_rr_arbiter #(.N(2 * BANKS)) u_push_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(push_request),
    .advance(1'b1),
    .grant(push_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_token <= '0;
    end else begin
      push_token <= push_grant;
    end
  end

  // a reply that frees an extent wins its bank, so that its push and its pop happen together
  for (genvar d = 0; d < BANKS; d++) begin : g_reply
    logic [BANKS-1:0] request;
    logic [BANKS-1:0] forced;
    logic [BANKS-1:0] arbiter_grant;
    logic [REP_IN_W-1:0] chosen;

    for (genvar s = 0; s < BANKS; s++) begin : g_source
      assign request[s] = rep_head_valid[s] && rep_head[s].dst_bank == 2'(d) && !zero_request[s];
      assign forced[s] = zero_grant[s] && push_ready && rep_head[s].dst_bank == 2'(d);
    end

    top_rr_arbiter #(.N(BANKS)) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .advance(forced == '0 && !busy_valid[d]),
      .grant(arbiter_grant)
    );

    assign busy_send[d] = busy_valid[d] && forced == '0;
    assign reply_grant[d] = (forced != '0) ? forced : (busy_valid[d] ? '0 : arbiter_grant);

    always_comb begin
      rep_in_t message;
      message = '0;
      for (int s = 0; s < BANKS; s++) begin
        message.ctx = message.ctx | ({CTX_W{reply_grant[d][s]}} & rep_head[s].dst_ctx);
        message.code = message.code | ({2{reply_grant[d][s]}} & rep_head[s].code);
      end
      if (busy_send[d]) begin
        message.ctx = busy_ctx[d];
        message.code = REP_BUSY;
      end
      chosen = message;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reply_valid[d] <= 1'b0;
      end else begin
        reply_valid[d] <= (reply_grant[d] != '0) || busy_send[d];
      end
    end

    always_ff @(posedge clk) begin
      if (reply_grant[d] != '0 || busy_send[d]) begin
        reply_data[d] <= chosen;
      end
    end
  end

  // locks counted per bank
  // The grants are registered before they change the count, which keeps the adder off the arbiter
  // paths. A lock sent in the cycle before already counts for lock_full, and a release or an answer
  // lowers the count a cycle late, so the count never falls below the bank's own.
  for (genvar d = 0; d < BANKS; d++) begin : g_locks
    logic lock_sent;
    logic release_sent;
    logic lock_answered;

    always_comb begin
      lock_sent = 1'b0;
      release_sent = 1'b0;
      for (int s = 0; s < BANKS; s++) begin
        lock_sent = lock_sent | (upd_grant[d][s] && cow_head[s].kind == COW_LOCK);
        release_sent = release_sent | (upd_grant[d][s] && cow_head[s].kind == COW_DEC_RELEASE);
      end
    end

    assign lock_answered = rep_pop[d] && (rep_head[d].code == REP_BUSY || rep_head[d].code == REP_IN_PLACE);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lock_sent_late[d] <= 1'b0;
        release_sent_late[d] <= 1'b0;
        lock_answered_late[d] <= 1'b0;
        locks_out[d] <= '0;
      end else begin
        lock_sent_late[d] <= lock_sent;
        release_sent_late[d] <= release_sent;
        lock_answered_late[d] <= lock_answered;
        locks_out[d] <= locks_out[d] + 5'(lock_sent_late[d]) - 5'(release_sent_late[d])
                        - 5'(lock_answered_late[d]);
      end
    end
  end

  // pops and credit returns
  always_comb begin
    cow_pop = (free_grant & {BANKS{push_ready}}) | refuse;
    rep_pop = '0;
    for (int d = 0; d < BANKS; d++) begin
      cow_pop = cow_pop | upd_grant[d];
      rep_pop = rep_pop | reply_grant[d];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cow_credit <= '0;
      rep_credit <= '0;
    end else begin
      cow_credit <= cow_pop;
      rep_credit <= rep_pop;
    end
  end

  assign idle = (cow_head_valid == '0) && (rep_head_valid == '0) && (busy_valid == '0);

  // free list push
  always_comb begin
    push_valid = (zero_grant != '0) || (free_grant != '0);
    push_pen = '0;
    for (int s = 0; s < BANKS; s++) begin
      push_pen = push_pen | ({PEN_W{zero_grant[s]}} & rep_head[s].pen) | ({PEN_W{free_grant[s]}} & cow_head[s].pen);
    end
  end

  // completions from the egress
  // The completion crosses the die from the east column, so it is registered here. A decrement one
  // cycle late only holds a namespace busy for one more cycle. The completion is decoded to its
  // namespace ahead of the register, so that each counter reads its own flop. The accept pulse is
  // not registered, because the ingress reads busy in the cycle after it.
  logic [15:0] late_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_done <= '0;
    end else begin
      for (int n = 0; n < 16; n++) begin
        late_done[n] <= done_valid && done_ns == NS_W'(n);
      end
    end
  end

  // copy-on-write writes in flight, per namespace
  for (genvar n = 0; n < 16; n++) begin : g_in_flight
    logic [7:0] count;
    logic up;
    logic down;

    assign up = accept_valid && accept_ns == NS_W'(n);
    assign down = late_done[n];

    // both arms are ready before the late accept pulse selects one
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        busy[n] <= 1'b0;
      end else if (up && !down) begin
        count <= count + 8'd1;
        busy[n] <= 1'b1;
      end else if (down && !up) begin
        count <= count - 8'd1;
        busy[n] <= (count != 8'd1);
      end
    end
  end

endmodule
