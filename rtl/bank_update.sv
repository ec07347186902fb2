module bank_update
  import l2p_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [ADDR_W-6:0] base_count,

  input  logic upd_valid,
  input  upd_t upd_data,
  output logic upd_credit,

  input  logic fill_valid,
  input  logic [MEM_TAG_W-1:0] fill_tag,
  input  logic [LINE_W-1:0] fill_data,
  input  logic restart,

  output logic rep_valid,
  output rep_out_t rep_data,
  input  logic rep_credit,

  output logic wb_push,
  output logic [ADDR_W-6:0] wb_push_line,
  output logic [1:0] wb_push_lane,
  output logic [LINE_W-1:0] wb_push_data,
  input  logic wb_ok,
  output logic wb_write,
  input  logic wb_write_ok,
  input  logic wb_write_idle,

  output logic refill_valid,
  output logic [MEM_TAG_W-1:0] refill_tag,
  output logic [PEN_W-1:2] refill_pen,
  input  logic refill_accept,

  input  logic flush_start,
  output logic flush_done,
  output logic idle,
  output logic ready
);

  localparam int ENTRIES = 16;
  localparam int EW = 4;
  // entries kept for cache misses, so that lock waits can never take them all
  localparam int MISS_RESERVE = 4;
  localparam int LOCKS = 16;
  localparam int FIFO_DEPTH = UPD_CREDITS;
  localparam int FW = $clog2(FIFO_DEPTH);
  localparam int REP_CREDITS_W = $clog2(REP_CREDITS);

  localparam logic [1:0] TAG_INVALID = 2'd0;
  localparam logic [1:0] TAG_PENDING = 2'd1;
  localparam logic [1:0] TAG_CLEAN = 2'd2;
  localparam logic [1:0] TAG_DIRTY = 2'd3;

  // what a parked entry waits for
  localparam logic [1:0] W_READY = 2'd0;
  localparam logic [1:0] W_FILL = 2'd1;
  localparam logic [1:0] W_SET = 2'd2;
  localparam logic [1:0] W_LOCK = 2'd3;

  localparam logic [3:0] U_INIT = 4'd0;
  localparam logic [3:0] U_IDLE = 4'd1;
  localparam logic [3:0] U_LOOK = 4'd2;
  localparam logic [3:0] U_REPLY = 4'd3;
  localparam logic [3:0] U_FLUSH_READ = 4'd4;
  localparam logic [3:0] U_FLUSH_LOOK = 4'd5;
  localparam logic [3:0] U_FLUSH_WAY0 = 4'd6;
  localparam logic [3:0] U_FLUSH_WAY1 = 4'd7;
  localparam logic [3:0] U_FLUSH_CLEAR = 4'd8;
  localparam logic [3:0] U_LATCH = 4'd9;
  localparam logic [3:0] U_READ = 4'd10;
  localparam logic [3:0] U_FLUSH_DRAIN = 4'd11;

  localparam logic [1:0] SRC_FIFO = 2'd0;
  localparam logic [1:0] SRC_ENTRY = 2'd1;
  localparam logic [1:0] SRC_INSTALL = 2'd2;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // input fifo
  upd_t fifo [FIFO_DEPTH];
  logic [FW-1:0] fifo_write;
  logic [FW-1:0] fifo_read;
  logic [FW:0] fifo_count;
  logic fifo_pop;
  upd_t fifo_head;

  assign fifo_head = fifo[fifo_read];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      upd_credit <= 1'b0;
    end else begin
      if (upd_valid) begin
        fifo[fifo_write] <= upd_data;
        fifo_write <= fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + (FW+1)'(upd_valid) - (FW+1)'(fifo_pop);
      upd_credit <= fifo_pop;
    end
  end

  // count cache macros
  logic tag_ce;
  logic tag_we;
  logic [7:0] port_set;
  logic [31:0] tag_wdata;
  logic [31:0] tag_rdata;
  logic [1:0] data_ce;
  logic [1:0] data_we;
  logic [63:0] data_wdata;
  logic [63:0] data_rdata [2];

  l2p_sram_256x32 u_tag (
    .clk(clk),
    .ce(tag_ce),
    .we(tag_we),
    .addr(port_set),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
  );

  for (genvar w = 0; w < 2; w++) begin : g_way
    l2p_sram_256x64 u_data (
      .clk(clk),
      .ce(data_ce[w]),
      .we(data_we[w]),
      .addr(port_set),
      .wdata(data_wdata),
      .rdata(data_rdata[w])
    );
  end

  logic [255:0] lru;
  logic [31:0] tag_word;
  logic [63:0] way_line [2];

  // update entries
  logic [ENTRIES-1:0] entry_valid;
  upd_t entry_op [ENTRIES];
  logic [1:0] entry_wait [ENTRIES];
  logic [8:0] entry_tag [ENTRIES];
  logic [ENTRIES-1:0] entry_owner;
  logic [ENTRIES-1:0] entry_refill;
  logic [ENTRIES-1:0] entry_filled;
  logic [ENTRIES-1:0] entry_owed;
  logic [63:0] entry_line [ENTRIES];
  logic [ENTRIES-1:0] entry_older [ENTRIES];
  logic [3:0] entry_ones [ENTRIES];

  // physical locks
  logic [LOCKS-1:0] lock_valid;
  logic [PEN_W-1:0] lock_pen [LOCKS];

  logic [3:0] state;
  logic [7:0] flush_set;
  logic [1:0] source;
  logic [EW-1:0] current_entry;
  upd_t op;
  logic [1:0] flush_way_state [2];
  logic [63:0] flush_line [2];
  logic [EW-1:0] park_index;
  logic [1:0] flush_line_lane;

  // source choice
  logic [ENTRIES-1:0] ready_vector;
  logic install_found;
  logic [EW-1:0] install_index;
  logic ready_found;
  logic [EW-1:0] ready_index;
  logic owed_found;
  logic [EW-1:0] owed_index;
  logic [EW-1:0] pick_index;
  logic free_found;
  logic [EW-1:0] free_index;
  logic [EW:0] free_count;
  logic free_found_now;
  logic [EW-1:0] free_index_now;
  logic [EW:0] free_count_now;

  always_comb begin
    install_found = |entry_filled;
    ready_found = 1'b0;
    free_found_now = 1'b0;
    install_index = '0;
    ready_index = '0;
    owed_found = 1'b0;
    owed_index = '0;
    free_index_now = '0;
    free_count_now = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      ready_vector[e] = entry_valid[e] && (entry_wait[e] == W_READY);
      if (entry_filled[e]) begin
        install_index = EW'(e);
      end
      if (ready_vector[e]) begin
        ready_index = EW'(e);
        ready_found = 1'b1;
      end
      if (entry_owed[e]) begin
        owed_index = EW'(e);
        owed_found = 1'b1;
      end
      if (!entry_valid[e]) begin
        free_index_now = EW'(e);
        free_found_now = 1'b1;
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      free_count_now = free_count_now + (EW+1)'(!entry_valid[e]);
    end
  end

  // Entries that an install woke to read their line again go first, because a miss taken before
  // them could evict that line, and in a crowded set each refill would then evict the next.
  // An owed entry is always valid and ready.
  assign pick_index = owed_found ? owed_index : ready_index;

  // lookup
  logic [63:0] install_line;
  logic [1:0] owner_found;
  logic [EW-1:0] owner_index [2];
  logic [1:0] owner_found_now;
  logic [EW-1:0] owner_index_now [2];
  logic [7:0] set;
  logic [13:0] line_tag;
  logic [13:0] way_tag [2];
  logic [1:0] way_state [2];
  logic [1:0] hit;
  logic [1:0] pending;
  logic hit_way;
  logic [63:0] line;
  logic [15:0] count;
  logic [15:0] new_count;
  logic [63:0] new_line;
  logic locked;
  logic [LOCKS-1:0] lock_match;
  logic lock_queue;
  logic lock_free_found;
  logic [3:0] lock_free_index;
  logic [LOCKS-1:0] lock_match_now;
  logic lock_free_found_now;
  logic [3:0] lock_free_index_now;
  logic victim_way;
  logic victim_dirty;

  // the tags are compared as they leave the macro, so that the decision starts from registers
  logic [1:0] read_hit;
  logic [1:0] read_pending;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_tag[w] = tag_rdata[16*w+2 +: 14];
      read_hit[w] = tag_rdata[16*w+1] && (way_tag[w] == line_tag);
      read_pending[w] = (tag_rdata[16*w +: 2] == TAG_PENDING) && (way_tag[w] == line_tag);
    end
  end

  always_ff @(posedge clk) begin
    if (state == U_LATCH) begin
      hit <= read_hit;
      if (source == SRC_INSTALL) begin
        hit <= entry_tag[current_entry][8] ? 2'b10 : 2'b01;
      end
      pending <= read_pending;
      way_state[0] <= tag_rdata[1:0];
      way_state[1] <= tag_rdata[17:16];
    end
  end

  always_comb begin
    set = op.pen[11:4];
    line_tag = op.pen[25:12];
    hit_way = hit[1];
    line = hit_way ? way_line[1] : way_line[0];
    count = line[16*op.pen[1:0] +: 16];

    lock_free_found_now = 1'b0;
    lock_free_index_now = '0;
    for (int l = LOCKS - 1; l >= 0; l--) begin
      lock_match_now[l] = lock_valid[l] && (lock_pen[l] == op.pen);
      if (!lock_valid[l]) begin
        lock_free_found_now = 1'b1;
        lock_free_index_now = 4'(l);
      end
    end

    new_count = count;
    case (op.kind)
      UPD_SET_ONE: new_count = 16'd1;
      UPD_DEC_RELEASE: new_count = (count == 16'd0) ? 16'd0 : count - 16'd1;
      default: new_count = count;
    endcase
    // Lanes are written through constant selects. Synthesis reads a variable-offset write as a
    // select that starts at a negative offset, and the simulator drops the whole of such a select.
    new_line = line;
    for (int lane = 0; lane < 4; lane++) begin
      if (op.pen[1:0] == 2'(lane)) begin
        new_line[16*lane +: 16] = new_count;
      end
    end
  end

  // filled line with the counts set to one while it was pending
  always_comb begin
    install_line = entry_line[current_entry];
    for (int lane = 0; lane < 4; lane++) begin
      if (entry_ones[current_entry][lane]) begin
        install_line[16*lane +: 16] = 16'd1;
      end
    end
  end

  // refill owners of the two ways of the set
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      owner_found_now[w] = 1'b0;
      owner_index_now[w] = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (entry_valid[e] && entry_owner[e] && entry_tag[e] == {1'(w), set}) begin
          owner_found_now[w] = 1'b1;
          owner_index_now[w] = EW'(e);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == U_LATCH) begin
      owner_found <= owner_found_now;
      owner_index <= owner_index_now;
    end
  end

  // victim and its line address, taken while the tags are latched
  logic read_victim;
  logic [1:0] read_state [2];
  logic [ADDR_W-6:0] victim_line_address;

  always_comb begin
    read_state[0] = tag_rdata[1:0];
    read_state[1] = tag_rdata[17:16];
    read_victim = lru[set];
    if (read_state[0] == TAG_INVALID) begin
      read_victim = 1'b0;
    end else if (read_state[1] == TAG_INVALID) begin
      read_victim = 1'b1;
    end else if (read_state[0] == TAG_PENDING) begin
      read_victim = 1'b1;
    end else if (read_state[1] == TAG_PENDING) begin
      read_victim = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == U_LATCH) begin
      victim_way <= read_victim;
      victim_dirty <= (read_state[read_victim] == TAG_DIRTY);
      victim_line_address <= read_victim ? base_count + (ADDR_W-5)'({tag_rdata[31:18], set})
                                         : base_count + (ADDR_W-5)'({tag_rdata[15:2], set});
    end
  end

  // decision for one operation
  localparam logic [2:0] D_STALL = 3'd0;
  localparam logic [2:0] D_REPLY = 3'd1;
  localparam logic [2:0] D_PARK_LOCK = 3'd2;
  localparam logic [2:0] D_PARK_FILL = 3'd3;
  localparam logic [2:0] D_PARK_SET = 3'd4;
  localparam logic [2:0] D_MISS = 3'd5;
  localparam logic [2:0] D_INSTALL = 3'd6;
  localparam logic [2:0] D_DROP = 3'd7;

  logic [2:0] decision;
  logic [1:0] reply_code;
  logic take_lock;
  logic write_line;
  logic has_entry;
  logic set_pending;

  always_comb begin
    decision = D_STALL;
    reply_code = REP_LOCKED;
    take_lock = 1'b0;
    write_line = 1'b0;
    has_entry = (source == SRC_ENTRY) || free_found;
    set_pending = 1'b0;
    if (source == SRC_INSTALL) begin
      decision = D_INSTALL;
    end else if (op.kind == UPD_FETCH) begin
      // a fetch only starts a refill, and never takes an entry that a real update may need
      decision = D_DROP;
      if (!(|hit) && !(|pending) && !(way_state[0] == TAG_PENDING && way_state[1] == TAG_PENDING)
          && free_found && free_count > (EW+1)'(MISS_RESERVE) && !(victim_dirty && !wb_ok)) begin
        decision = D_MISS;
      end
    end else if (op.kind == UPD_LOCK && (locked || (source == SRC_FIFO && lock_queue))) begin
      if (source == SRC_ENTRY || free_count > (EW+1)'(MISS_RESERVE)) begin
        decision = D_PARK_LOCK;
      end else begin
        decision = D_REPLY;
        reply_code = REP_BUSY;
      end
    end else if (|hit) begin
      decision = D_REPLY;
      case (op.kind)
        UPD_LOCK: begin
          if (count == 16'd1) begin
            reply_code = REP_IN_PLACE;
          end else if (lock_free_found) begin
            take_lock = 1'b1;
          end else begin
            reply_code = REP_BUSY;
          end
        end
        UPD_SET_ONE: write_line = 1'b1;
        default: begin
          write_line = 1'b1;
          reply_code = (new_count == 16'd0) ? REP_ZERO : REP_LOCKED;
        end
      endcase
    end else if (op.kind == UPD_SET_ONE && (|pending) && owner_found[pending[1]]) begin
      // The new count does not depend on the line, so it is answered now and kept with the refill's
      // owner until the install writes it.
      decision = D_REPLY;
      set_pending = 1'b1;
    end else if (!has_entry) begin
      decision = D_STALL;
    end else if (|pending) begin
      decision = D_PARK_FILL;
    end else if (way_state[0] == TAG_PENDING && way_state[1] == TAG_PENDING) begin
      decision = D_PARK_SET;
    end else if (victim_dirty && !wb_ok) begin
      decision = D_STALL;
    end else begin
      decision = D_MISS;
    end
  end

  // oldest lock waiter on the released extent
  logic [ENTRIES-1:0] waiter_now;
  logic [ENTRIES-1:0] waiter;
  logic [ENTRIES-1:0] oldest_waiter;
  logic [ENTRIES-1:0] oldest_waiter_now;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      waiter_now[e] = entry_valid[e] && entry_wait[e] == W_LOCK && entry_op[e].pen == op.pen;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      oldest_waiter_now[e] = waiter[e] && !(|(waiter & entry_older[e]));
    end
  end

  // Entries and locks change only in the decision cycle, so the extent compares are taken in the
  // read cycle and the choices that follow from them in the latch cycle.
  always_ff @(posedge clk) begin
    if (state == U_READ) begin
      lock_match <= lock_match_now;
      waiter <= waiter_now;
    end
    if (state == U_LATCH) begin
      free_found <= free_found_now;
      free_index <= free_index_now;
      free_count <= free_count_now;
      // a new lock request queues behind parked requests for the same extent
      lock_queue <= |waiter;
      lock_free_found <= lock_free_found_now;
      lock_free_index <= lock_free_index_now;
      oldest_waiter <= oldest_waiter_now;
    end
  end

  assign locked = |lock_match;

  // macro ports
  logic [8:0] install_tag;
  logic [13:0] install_line_tag;

  assign install_line_tag = entry_op[current_entry].pen[25:12];
  assign install_tag = entry_tag[current_entry];

  always_comb begin
    port_set = set;
    tag_ce = 1'b0;
    tag_we = 1'b0;
    tag_wdata = tag_word;
    data_ce = 2'b00;
    data_we = 2'b00;
    data_wdata = new_line;
    case (state)
      U_INIT, U_FLUSH_CLEAR: begin
        port_set = flush_set;
        tag_ce = 1'b1;
        tag_we = 1'b1;
        tag_wdata = '0;
      end
      U_FLUSH_READ: begin
        port_set = flush_set;
        tag_ce = 1'b1;
        data_ce = 2'b11;
      end
      U_READ: begin
        tag_ce = 1'b1;
        data_ce = 2'b11;
      end
      U_LOOK: begin
        if (decision == D_INSTALL) begin
          tag_ce = 1'b1;
          tag_we = 1'b1;
          for (int w = 0; w < 2; w++) begin
            if (install_tag[8] == 1'(w)) begin
              tag_wdata[16*w +: 16] = {install_line_tag, (entry_ones[current_entry] != '0) ? TAG_DIRTY : TAG_CLEAN};
            end
          end
          data_ce[install_tag[8]] = 1'b1;
          data_we[install_tag[8]] = 1'b1;
          data_wdata = line;
        end else if (decision == D_REPLY && write_line) begin
          tag_ce = 1'b1;
          tag_we = 1'b1;
          for (int w = 0; w < 2; w++) begin
            if (hit_way == 1'(w)) begin
              tag_wdata[16*w +: 16] = {line_tag, TAG_DIRTY};
            end
          end
          data_ce[hit_way] = 1'b1;
          data_we[hit_way] = 1'b1;
        end else if (decision == D_MISS) begin
          tag_ce = 1'b1;
          tag_we = 1'b1;
          for (int w = 0; w < 2; w++) begin
            if (victim_way == 1'(w)) begin
              tag_wdata[16*w +: 16] = {line_tag, TAG_PENDING};
            end
          end
        end
      end
      default: ;
    endcase
  end

  // writeback of victims, and flushed lines straight to memory
  logic flush_write_way;
  logic flush_write_want;
  logic [ADDR_W-6:0] flush_line_address [2];

  assign flush_write_way = (state == U_FLUSH_WAY1);
  assign flush_write_want = (state == U_FLUSH_WAY0 && flush_way_state[0] == TAG_DIRTY)
                            || (state == U_FLUSH_WAY1 && flush_way_state[1] == TAG_DIRTY);
  assign wb_write = flush_write_want && wb_write_ok;

  always_comb begin
    logic [63:0] victim_line;
    if (flush_write_want) begin
      wb_push_line = flush_line_address[flush_write_way];
      victim_line = flush_line[flush_write_way];
      wb_push_lane = flush_line_lane;
    end else begin
      wb_push_line = victim_line_address;
      victim_line = way_line[victim_way];
      wb_push_lane = op.pen[3:2];
    end
    wb_push = (state == U_LOOK) && (decision == D_MISS) && victim_dirty;
    wb_push_data = {4{victim_line}};
  end

  // reply register
  logic [REP_CREDITS_W:0] rep_credits;
  rep_out_t reply_hold;
  logic reply_send;

  rep_out_t reply_now;

  assign reply_now = '{dst_bank: op.src_bank, dst_ctx: op.src_ctx, code: reply_code, pen: op.pen};
  assign reply_send = ((state == U_REPLY) || (state == U_LOOK && decision == D_REPLY)) && (rep_credits != '0);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      rep_credits <= (REP_CREDITS_W+1)'(REP_CREDITS);
      rep_valid <= 1'b0;
    end else begin
      rep_credits <= rep_credits + (REP_CREDITS_W+1)'(rep_credit) - (REP_CREDITS_W+1)'(reply_send);
      rep_valid <= reply_send;
    end
  end

  always_ff @(posedge clk) begin
    rep_data <= (state == U_LOOK) ? reply_now : reply_hold;
  end

  assign fifo_pop = (state == U_LOOK) && (source == SRC_FIFO) && (decision != D_STALL);

  // count fill into its owner entry
  logic fill_count;
  logic [ENTRIES-1:0] fill_owner;

  assign fill_count = fill_valid && fill_tag[11];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill_owner[e] = fill_count && entry_valid[e] && entry_owner[e] && !entry_filled[e]
                      && (entry_tag[e] == fill_tag[10:2]);
    end
  end

  // refill requests
  logic [ENTRIES-1:0] refill_vector;
  logic refill_found;
  logic [EW-1:0] refill_index;
  logic [EW-1:0] refill_entry;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      refill_vector[e] = entry_refill[e] && !(refill_valid && refill_entry == EW'(e));
    end
  end

  bank_pick #(.COUNT(ENTRIES), .INDEX_W(EW)) u_refill_pick (
    .clk(clk),
    .reset(reset_q),
    .request(refill_vector),
    .take(!refill_valid || refill_accept),
    .found(refill_found),
    .index(refill_index)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      refill_valid <= 1'b0;
    end else if (!refill_valid || refill_accept) begin
      refill_valid <= refill_found;
      refill_entry <= refill_index;
      refill_tag <= {1'b1, entry_tag[refill_index], entry_op[refill_index].pen[3:2]};
      refill_pen <= entry_op[refill_index].pen[PEN_W-1:2];
    end
  end

  // next operation, chosen in the decision cycle
  // The choice reads the entries as they were before this decision, so it leaves out the current
  // entry, and it takes no new operation when the decision wakes parked entries, because those
  // must go ahead of later updates on the same line or extent.
  logic [ENTRIES-1:0] other_entries;
  logic next_install_found;
  logic [EW-1:0] next_install_index;
  logic next_ready_found;
  logic [EW-1:0] next_ready_index;
  logic next_owed_found;
  logic [EW-1:0] next_owed_index;
  logic next_fifo_found;
  upd_t next_fifo_op;
  logic wakes;
  logic issue_next;

  always_comb begin
    other_entries = '1;
    if (source != SRC_FIFO) begin
      other_entries[current_entry] = 1'b0;
    end
    next_install_found = 1'b0;
    next_install_index = '0;
    next_ready_found = 1'b0;
    next_ready_index = '0;
    next_owed_found = 1'b0;
    next_owed_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_filled[e] && other_entries[e]) begin
        next_install_found = 1'b1;
        next_install_index = EW'(e);
      end
      if (ready_vector[e] && other_entries[e]) begin
        next_ready_found = 1'b1;
        next_ready_index = EW'(e);
      end
      if (entry_owed[e] && other_entries[e]) begin
        next_owed_found = 1'b1;
        next_owed_index = EW'(e);
      end
    end

    // The entries that an install wakes are marked only after it, so an install is followed at once
    // by another install or an owed entry, never by another ready entry.
    if (next_owed_found) begin
      next_ready_index = next_owed_index;
    end else if (source == SRC_INSTALL) begin
      next_ready_found = 1'b0;
    end
    if (source == SRC_FIFO) begin
      next_fifo_found = (fifo_count > (FW+1)'(1));
      next_fifo_op = fifo[FW'(fifo_read + 1'b1)];
    end else begin
      next_fifo_found = (fifo_count != '0);
      next_fifo_op = fifo_head;
    end
    wakes = (decision == D_INSTALL)
            || (decision == D_REPLY && (op.kind == UPD_DEC_RELEASE || (op.kind == UPD_LOCK && !take_lock)));
    issue_next = (decision != D_STALL) && !(decision == D_REPLY && !reply_send)
                 && (next_install_found || next_ready_found || (next_fifo_found && !wakes));
  end

  // sequencing
  assign park_index = (source == SRC_ENTRY) ? current_entry : free_index;
  assign flush_line_lane = op.pen[3:2];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state <= U_INIT;
      flush_set <= '0;
      flush_done <= 1'b0;
      entry_valid <= '0;
      entry_owner <= '0;
      entry_refill <= '0;
      entry_filled <= '0;
      entry_owed <= '0;
      lock_valid <= '0;
      lru <= '0;
    end else begin
      flush_done <= 1'b0;

      for (int e = 0; e < ENTRIES; e++) begin
        if (fill_owner[e]) begin
          entry_filled[e] <= 1'b1;
          entry_line[e] <= fill_data[64*fill_tag[1:0] +: 64];
        end
        if (restart && entry_owner[e] && !entry_filled[e]) begin
          entry_refill[e] <= 1'b1;
        end
        if (refill_valid && refill_accept && refill_entry == EW'(e) && !restart) begin
          entry_refill[e] <= 1'b0;
        end
      end

      case (state)
        U_INIT: begin
          flush_set <= flush_set + 8'd1;
          if (flush_set == 8'd255) begin
            state <= U_IDLE;
          end
        end

        U_IDLE: begin
          if (flush_start) begin
            state <= U_FLUSH_READ;
          end else if (install_found) begin
            source <= SRC_INSTALL;
            current_entry <= install_index;
            op <= entry_op[install_index];
            state <= U_READ;
          end else if (ready_found) begin
            source <= SRC_ENTRY;
            current_entry <= pick_index;
            op <= entry_op[pick_index];
            state <= U_READ;
          end else if (fifo_count != '0) begin
            source <= SRC_FIFO;
            op <= fifo_head;
            state <= U_READ;
          end
        end

        U_READ: state <= U_LATCH;

        U_LATCH: begin
          tag_word <= tag_rdata;
          way_line[0] <= data_rdata[0];
          way_line[1] <= data_rdata[1];
          if (source == SRC_INSTALL) begin
            way_line[install_tag[8]] <= install_line;
          end
          state <= U_LOOK;
        end

        U_LOOK: begin
          state <= U_IDLE;
          if (issue_next) begin
            state <= U_READ;
            if (next_install_found) begin
              source <= SRC_INSTALL;
              current_entry <= next_install_index;
              op <= entry_op[next_install_index];
            end else if (next_ready_found) begin
              source <= SRC_ENTRY;
              current_entry <= next_ready_index;
              op <= entry_op[next_ready_index];
            end else begin
              source <= SRC_FIFO;
              op <= next_fifo_op;
            end
          end
          reply_hold.dst_bank <= op.src_bank;
          reply_hold.dst_ctx <= op.src_ctx;
          reply_hold.code <= reply_code;
          reply_hold.pen <= op.pen;
          if (source == SRC_ENTRY && decision != D_STALL) begin
            entry_owed[current_entry] <= 1'b0;
          end
          case (decision)
            D_INSTALL: begin
              lru[set] <= !install_tag[8];
              if (op.kind == UPD_FETCH) begin
                entry_valid[current_entry] <= 1'b0;
              end
              entry_filled[current_entry] <= 1'b0;
              entry_owner[current_entry] <= 1'b0;
              entry_ones[current_entry] <= '0;
              entry_refill[current_entry] <= 1'b0;
              for (int e = 0; e < ENTRIES; e++) begin
                if (entry_valid[e] && ((entry_wait[e] == W_FILL && entry_tag[e] == install_tag)
                                       || (entry_wait[e] == W_SET && entry_tag[e][7:0] == install_tag[7:0]))) begin
                  entry_wait[e] <= W_READY;
                end
                if (entry_valid[e] && entry_wait[e] == W_FILL && entry_tag[e] == install_tag
                    && !(EW'(e) == current_entry && op.kind == UPD_FETCH)) begin
                  entry_owed[e] <= 1'b1;
                end
              end
            end
            D_REPLY: begin
              if (!reply_send) begin
                state <= U_REPLY;
              end
              if (set_pending) begin
                entry_ones[owner_index[pending[1]]][op.pen[1:0]] <= 1'b1;
              end
              if (|hit) begin
                lru[set] <= !hit_way;
              end
              if (source == SRC_ENTRY) begin
                entry_valid[current_entry] <= 1'b0;
              end
              if (take_lock) begin
                lock_valid[lock_free_index] <= 1'b1;
                lock_pen[lock_free_index] <= op.pen;
              end
              if (op.kind == UPD_DEC_RELEASE) begin
                lock_valid <= lock_valid & ~lock_match;
              end

              // a release, or a lock request that ends without the lock, lets the next waiter try
              if (op.kind == UPD_DEC_RELEASE || (op.kind == UPD_LOCK && !take_lock)) begin
                for (int e = 0; e < ENTRIES; e++) begin
                  if (oldest_waiter[e]) begin
                    entry_wait[e] <= W_READY;
                  end
                end
              end
            end
            D_PARK_LOCK, D_PARK_FILL, D_PARK_SET, D_MISS: begin
              entry_valid[park_index] <= 1'b1;
              entry_op[park_index] <= op;
              entry_ones[park_index] <= '0;
              entry_owed[park_index] <= 1'b0;
              if (source == SRC_FIFO) begin
                for (int e = 0; e < ENTRIES; e++) begin
                  entry_older[park_index][e] <= entry_valid[e];
                  if (e != int'(park_index)) begin
                    entry_older[e][park_index] <= 1'b0;
                  end
                end
              end
              case (decision)
                D_PARK_LOCK: entry_wait[park_index] <= W_LOCK;
                D_PARK_FILL: begin
                  entry_wait[park_index] <= W_FILL;
                  entry_tag[park_index] <= {pending[1], set};
                end
                D_PARK_SET: begin
                  entry_wait[park_index] <= W_SET;
                  entry_tag[park_index] <= {1'b0, set};
                end
                default: begin
                  entry_wait[park_index] <= W_FILL;
                  entry_tag[park_index] <= {victim_way, set};
                  entry_owner[park_index] <= 1'b1;
                  entry_refill[park_index] <= 1'b1;
                end
              endcase
            end
            default: ;
          endcase
        end

        U_REPLY: begin
          if (reply_send) begin
            state <= U_IDLE;
          end
        end

        U_FLUSH_READ: state <= U_FLUSH_LOOK;

        U_FLUSH_LOOK: begin
          flush_way_state[0] <= tag_rdata[1:0];
          flush_way_state[1] <= tag_rdata[17:16];
          flush_line_address[0] <= base_count + (ADDR_W-5)'({tag_rdata[15:2], flush_set});
          flush_line_address[1] <= base_count + (ADDR_W-5)'({tag_rdata[31:18], flush_set});
          flush_line[0] <= data_rdata[0];
          flush_line[1] <= data_rdata[1];
          state <= U_FLUSH_WAY0;
        end

        U_FLUSH_WAY0: begin
          if (flush_way_state[0] != TAG_DIRTY || wb_write_ok) begin
            state <= U_FLUSH_WAY1;
          end
        end

        U_FLUSH_WAY1: begin
          if (flush_way_state[1] != TAG_DIRTY || wb_write_ok) begin
            flush_set <= flush_set + 8'd1;
            state <= (flush_set == 8'd255) ? U_FLUSH_DRAIN : U_FLUSH_READ;
          end
        end

        U_FLUSH_DRAIN: begin
          if (wb_write_idle) begin
            state <= U_FLUSH_CLEAR;
          end
        end

        U_FLUSH_CLEAR: begin
          flush_set <= flush_set + 8'd1;
          if (flush_set == 8'd255) begin
            state <= U_IDLE;
            flush_done <= 1'b1;
          end
        end

        default: state <= U_IDLE;
      endcase

      // a memory reset during the flush loses its writes, so the write sweep starts again
      if (restart && (state == U_FLUSH_READ || state == U_FLUSH_LOOK || state == U_FLUSH_WAY0
                      || state == U_FLUSH_WAY1 || state == U_FLUSH_DRAIN)) begin
        state <= U_FLUSH_READ;
        flush_set <= '0;
      end
    end
  end

  assign ready = (state != U_INIT);
  assign idle = (entry_valid == '0) && (fifo_count == '0) && (state == U_IDLE);

endmodule
