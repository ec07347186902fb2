module bank_walk
  import l2p_pkg::*;
#(
  parameter int CONTEXTS = 24
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [ADDR_W-6:0] base_node,

  input  logic head_valid,
  input  work_t head_item,
  input  logic head_stored,
  input  logic [LBA_W-1:0] stored_lba,
  input  logic [LBA_W-1:0] input_lba,
  input  logic [NODE_W-1:0] head_root,
  output logic head_take,

  input  logic hold,
  input  logic flush_start,
  output logic flush_done,
  output logic idle,
  output logic ready,
  input  logic flush_result_valid,
  input  logic [TAG_W-1:0] flush_result_tag,
  output logic flush_result_taken,

  input  logic fill_valid,
  input  logic [MEM_TAG_W-1:2] fill_tag,
  input  logic [LINE_W-1:0] fill_data,
  input  logic restart,

  input  logic rep_valid,
  input  rep_in_t rep_data,

  output logic host_valid,
  output logic [95:0] host_data,
  input  logic host_credit,

  output logic cow_valid,
  output cow_t cow_data,
  input  logic cow_credit,

  output logic wb_push,
  output logic [ADDR_W-6:0] wb_push_line,
  output logic [LINE_W-1:0] wb_push_data,
  input  logic wb_ok,
  output logic wb_write_want,
  output logic wb_write,
  input  logic wb_write_ok,
  input  logic wb_write_idle,

  output logic refill_valid,
  output logic [MEM_TAG_W-1:0] refill_tag,
  output logic [NODE_W-1:0] refill_node,
  input  logic refill_accept
);

  localparam int N = CONTEXTS;
  localparam int IW = $clog2(N);
  localparam int SETS = 256;
  localparam int HOST_CREDITS_W = $clog2(HOST_CREDITS);
  localparam int COW_CREDITS_W = $clog2(COW_CREDITS);

  // tag states
  localparam logic [1:0] TAG_INVALID = 2'd0;
  localparam logic [1:0] TAG_PENDING = 2'd1;
  localparam logic [1:0] TAG_CLEAN = 2'd2;
  localparam logic [1:0] TAG_DIRTY = 2'd3;

  // context states
  localparam logic [3:0] C_FREE = 4'd0;
  localparam logic [3:0] C_LOCK = 4'd1;
  localparam logic [3:0] C_READY = 4'd2;
  localparam logic [3:0] C_DATA = 4'd3;
  localparam logic [3:0] C_FLIGHT = 4'd4;
  localparam logic [3:0] C_PARK = 4'd5;
  localparam logic [3:0] C_SEND = 4'd6;
  localparam logic [3:0] C_WAIT = 4'd7;
  localparam logic [3:0] C_BUSY = 4'd8;
  localparam logic [3:0] C_CHECK = 4'd9;
  localparam logic [3:0] C_RESULT = 4'd10;
  localparam logic [3:0] C_OUTPUT = 4'd11;

  // copy-on-write phases
  localparam logic [1:0] PH_LOCK = 2'd0;
  localparam logic [1:0] PH_SET = 2'd1;
  localparam logic [1:0] PH_DEC = 2'd2;
  localparam logic [1:0] PH_FREE = 2'd3;

  // stage b outcomes
  localparam logic [3:0] O_NONE = 4'd0;
  localparam logic [3:0] O_RETRY = 4'd1;
  localparam logic [3:0] O_PARK = 4'd2;
  localparam logic [3:0] O_PARK_SET = 4'd3;
  localparam logic [3:0] O_MISS = 4'd4;
  localparam logic [3:0] O_NEXT = 4'd5;
  localparam logic [3:0] O_RESULT = 4'd6;
  localparam logic [3:0] O_COW_LOCK = 4'd7;
  localparam logic [3:0] O_COW_INSERT = 4'd8;
  localparam logic [3:0] O_WRITE = 4'd9;
  localparam logic [3:0] O_FULL = 4'd10;

  // set index
  function automatic logic [7:0] node_set(input logic [NODE_W-1:0] node);
    node_set = node[7:0] ^ node[15:8] ^ node[23:16] ^ {4'b0000, node[27:24]};
  endfunction

  // context numbers past the last context read context 0, so that no read is undefined
  function automatic logic [IW-1:0] in_range(input logic [IW-1:0] index);
    if (N == (1 << IW)) begin
      in_range = index;
    end else begin
      in_range = ({1'b0, index} < (IW+1)'(N)) ? index : '0;
    end
  endfunction

  function automatic logic [95:0] host_result(input logic [3:0] status,
                                              input logic [1:0] kind,
                                              input logic [TAG_W-1:0] tag,
                                              input logic [NS_W-1:0] ns,
                                              input logic [VER_W-1:0] version,
                                              input logic in_place,
                                              input logic [PEN_W-1:0] pen,
                                              input logic [LBA_W-1:0] lba);
    logic [3:0] opcode;
    opcode = (kind == WORK_COW) ? OP_COW : OP_LOOKUP;
    host_result = {status, opcode, tag, ns, version, in_place, 2'b00, pen, lba};
  endfunction

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // context storage
  work_t ctx_req [N];
  logic [LINE_W-1:0] ctx_node [N];
  logic [N-1:0] alloc_onehot;
  logic [N-1:0] fill_load;

  for (genvar i = 0; i < N; i++) begin : g_context
    bank_gated_reg #(.WIDTH(WORK_W)) u_request (
      .clk(clk),
      .scan_en(scan_en),
      .enable(alloc_onehot[i]),
      .d(head_item),
      .q(ctx_req[i])
    );

    bank_gated_reg #(.WIDTH(LINE_W)) u_node (
      .clk(clk),
      .scan_en(scan_en),
      .enable(fill_load[i]),
      .d(fill_data),
      .q(ctx_node[i])
    );
  end

  // context control
  logic [3:0] state [N];
  logic [N-1:0] wait_on [N];
  logic [2:0] step [N];
  logic [N-1:0] level;
  logic [N-1:0] write_mode;
  logic [NODE_W-1:0] probe_node [N];
  logic [7:0] probe_set [N];
  logic [NODE_W-1:0] cow_node [N];
  logic [N-1:0] cow_own;
  logic [N-1:0] set_owed;
  logic [1:0] phase [N];
  logic [PEN_W-1:0] found_pen [N];
  logic [3:0] result_status [N];
  logic [VER_W-1:0] result_version [N];
  logic [N-1:0] result_in_place;
  logic [PEN_W-1:0] result_pen [N];
  logic [8:0] wait_tag [N];
  logic [N-1:0] wait_set;
  logic [N-1:0] owner;
  logic [N-1:0] refill_request;
  logic [N-1:0] line_owed;
  logic [4:0] busy_count [N];

  logic [N-1:0] busy;
  logic [N-1:0] release_now;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      busy[i] = (state[i] != C_FREE);
    end
  end

  // node cache macros
  logic [1:0] data_ce [2];
  logic [1:0] data_we [2];
  logic [7:0] port_set;
  logic [LINE_W-1:0] data_wdata [2];
  logic [LINE_W-1:0] data_rdata [2];
  logic [1:0] tag_ce;
  logic [1:0] tag_we;
  logic [33:0] tag_wdata [2];
  logic [33:0] tag_rdata [2];

  for (genvar w = 0; w < 2; w++) begin : g_way
    for (genvar h = 0; h < 2; h++) begin : g_half
      l2p_sram_256x128 u_data (
        .clk(clk),
        .ce(data_ce[w][h]),
        .we(data_we[w][h]),
        .addr(port_set),
        .wdata(data_wdata[w][128*h +: 128]),
        .rdata(data_rdata[w][128*h +: 128])
      );
    end

    l2p_sram_256x34 u_tag (
      .clk(clk),
      .ce(tag_ce[w]),
      .we(tag_we[w]),
      .addr(port_set),
      .wdata(tag_wdata[w]),
      .rdata(tag_rdata[w])
    );
  end

  logic [SETS-1:0] lru;

  // stage a and stage b registers
  logic a_valid;
  logic a_read;
  logic a_flush;
  logic [IW-1:0] a_ctx;
  logic [NODE_W-1:0] a_node;
  logic [7:0] a_set;
  logic [2:0] a_step;
  logic a_level;
  logic a_write;

  logic b_valid;
  logic b_inject;
  logic b_stale;
  logic last_write;
  logic [7:0] last_write_set;
  logic [IW-1:0] b_ctx;
  logic [NODE_W-1:0] b_node;
  logic [7:0] b_set;
  logic [2:0] b_step;
  logic b_level;
  logic b_write;
  logic [1:0] b_hit;
  logic [1:0] b_pending;
  logic [1:0] b_tag_state [2];
  logic b_both_kept;
  logic [NODE_W-1:0] b_victim_node [2];
  logic b_lru;
  logic [LINE_W-1:0] b_data [2];
  logic [LBA_W-1:0] b_lba;
  logic [1:0] b_kind;
  logic [TAG_W-1:0] b_tag;
  logic [NS_W-1:0] b_ns;
  logic [VER_W-1:0] b_version;
  logic [PEN_W-1:0] b_new_pen;
  logic b_own;
  logic [NODE_W-1:0] b_next_root;
  logic [7:0] b_next_root_set;
  logic b_next_root_valid;

  // flush states
  localparam logic [2:0] F_INIT = 3'd0;
  localparam logic [2:0] F_IDLE = 3'd1;
  localparam logic [2:0] F_READ = 3'd2;
  localparam logic [2:0] F_WAIT = 3'd3;
  localparam logic [2:0] F_WAY0 = 3'd4;
  localparam logic [2:0] F_WAY1 = 3'd5;
  localparam logic [2:0] F_DRAIN = 3'd6;
  localparam logic [2:0] F_CLEAR = 3'd7;

  logic [2:0] flush_state;
  logic [7:0] flush_set;
  logic flush_block;
  logic flush_read;
  logic flush_clear;
  logic flush_write_way;

  assign flush_block = hold || (flush_state != F_IDLE);
  assign ready = (flush_state != F_INIT);
  assign flush_read = (flush_state == F_READ);
  assign flush_clear = (flush_state == F_INIT) || (flush_state == F_CLEAR);
  assign flush_write_way = (flush_state == F_WAY1);
  assign wb_write_want = (flush_state == F_WAY0) && (b_tag_state[0] == TAG_DIRTY)
                         || (flush_state == F_WAY1) && (b_tag_state[1] == TAG_DIRTY);
  assign wb_write = wb_write_want && wb_write_ok;

  // fill event
  logic fill_node;
  logic fill_way;
  logic [7:0] fill_set;
  logic [N-1:0] fill_match;
  logic [N-1:0] fill_set_match;
  logic fill_write;
  logic [NODE_W-1:0] fill_node_number;

  // a node fill holds the port even when nobody waits for it, so that the port choice never waits
  // for the compare. Only a fill with a waiting context is written, because one that nobody waits
  // for can be a duplicate from before a memory reset.
  // The tag sweeps own the port, because no context is busy then and a fill can only be such a duplicate.
  assign fill_node = fill_valid && !fill_tag[11] && !flush_clear && !flush_read;
  assign fill_way = fill_tag[10];
  assign fill_set = fill_tag[9:2];

  always_comb begin
    fill_node_number = '0;
    for (int i = 0; i < N; i++) begin
      fill_match[i] = fill_node && (state[i] == C_PARK) && !wait_set[i] && (wait_tag[i] == {fill_way, fill_set});
      fill_set_match[i] = fill_node && (state[i] == C_PARK) && wait_set[i] && (wait_tag[i][7:0] == fill_set);
      if (fill_match[i]) begin
        fill_node_number = fill_node_number | probe_node[i];
      end
    end
    fill_write = |fill_match;
  end

  assign fill_load = fill_match;

  // key compare of both ways
  logic [3:0] direct_match [2];
  logic [3:0] child_match [2];
  logic [3:0] free_entry [2];
  logic hit_way;
  logic hit_any;
  logic [3:0] direct_sel;
  logic [3:0] child_sel;
  logic [3:0] free_sel;
  logic [LINE_W-1:0] line_sel;
  logic [1:0] direct_index;
  logic [1:0] child_index;
  logic [1:0] free_index;
  logic [PEN_W-1:0] direct_value;
  logic [NODE_W-1:0] child_value;
  logic [7:0] child_set;
  logic [7:0] entry_set [4];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int e = 0; e < 4; e++) begin
        logic valid;
        logic child;
        logic [LBA_W-1:0] key;
        valid = b_data[w][64*e + 63];
        child = b_data[w][64*e + 62];
        key = b_data[w][64*e + NODE_W +: LBA_W];
        direct_match[w][e] = valid && !child && (key == b_lba);
        child_match[w][e] = valid && child && (key[31:2] == b_lba[31:2]) && !b_level;
        free_entry[w][e] = !valid;
      end
    end
    hit_any = |b_hit;
    hit_way = b_hit[1];
    direct_sel = hit_way ? direct_match[1] : direct_match[0];
    child_sel = hit_way ? child_match[1] : child_match[0];
    free_sel = hit_way ? free_entry[1] : free_entry[0];
    line_sel = hit_way ? b_data[1] : b_data[0];
    direct_index = direct_sel[0] ? 2'd0 : direct_sel[1] ? 2'd1 : direct_sel[2] ? 2'd2 : 2'd3;
    child_index = child_sel[0] ? 2'd0 : child_sel[1] ? 2'd1 : child_sel[2] ? 2'd2 : 2'd3;
    free_index = free_sel[0] ? 2'd0 : free_sel[1] ? 2'd1 : free_sel[2] ? 2'd2 : 2'd3;
    for (int e = 0; e < 4; e++) begin
      entry_set[e] = node_set(line_sel[64*e +: NODE_W]);
    end
    direct_value = line_sel[64*direct_index +: PEN_W];
    child_value = line_sel[64*child_index +: NODE_W];
    child_set = entry_set[child_index];
  end

  // a line written while it was read is read again
  assign b_stale = !b_inject && last_write && (last_write_set == b_set);

  // probe outcome
  logic [3:0] outcome;
  logic victim_way;
  logic victim_dirty;
  logic [NODE_W-1:0] next_node;
  logic [7:0] next_set;
  logic [2:0] next_step;
  logic next_level;
  logic [LINE_W-1:0] write_line;
  logic host_free;
  logic r_load_ok;

  always_comb begin
    if (b_tag_state[0] == TAG_INVALID) begin
      victim_way = 1'b0;
    end else if (b_tag_state[1] == TAG_INVALID) begin
      victim_way = 1'b1;
    end else if (b_tag_state[0] == TAG_PENDING) begin
      victim_way = 1'b1;
    end else if (b_tag_state[1] == TAG_PENDING) begin
      victim_way = 1'b0;
    end else begin
      victim_way = b_lru;
    end
    victim_dirty = (b_tag_state[victim_way] == TAG_DIRTY);

    next_node = child_value;
    next_set = child_set;
    next_step = b_step;
    next_level = 1'b1;
    if (!(|child_sel)) begin
      next_node = b_next_root;
      next_set = b_next_root_set;
      next_step = b_step + 3'd1;
      next_level = 1'b0;
    end

    // Entries are written through constant selects. Synthesis reads a variable-offset write as a
    // select that starts at a negative offset, and the simulator drops the whole of such a select.
    write_line = line_sel;
    for (int e = 0; e < 4; e++) begin
      if (b_own && (|direct_sel)) begin
        if (direct_index == 2'(e)) begin
          write_line[64*e +: NODE_W] = {2'b00, b_new_pen};
        end
      end else if (free_index == 2'(e)) begin
        write_line[64*e +: 64] = {1'b1, 1'b0, 2'b00, b_lba, 2'b00, b_new_pen};
      end
    end

    outcome = O_NONE;
    if (b_valid) begin
      if (b_stale) begin
        outcome = O_RETRY;
      end else if (!hit_any) begin
        if (fill_node) begin
          outcome = O_RETRY;
        end else if (|b_pending) begin
          outcome = O_PARK;
        end else if (b_tag_state[0] == TAG_PENDING && b_tag_state[1] == TAG_PENDING) begin
          outcome = b_both_kept ? O_RETRY : O_PARK_SET;
        end else if (victim_dirty && !wb_ok) begin
          outcome = O_RETRY;
        end else begin
          outcome = O_MISS;
        end
      end else if (b_write) begin
        if (!(b_own && (|direct_sel)) && !(|free_sel)) begin
          outcome = O_FULL;
        end else if (fill_node) begin
          outcome = O_RETRY;
        end else begin
          outcome = O_WRITE;
        end
      end else if (b_kind == WORK_COW) begin
        if (|direct_sel) begin
          outcome = O_COW_LOCK;
        end else if (|child_sel) begin
          outcome = O_NEXT;
        end else begin
          outcome = O_COW_INSERT;
        end
      end else begin
        if (|direct_sel) begin
          outcome = O_RESULT;
        end else if ((|child_sel) || b_next_root_valid) begin
          outcome = O_NEXT;
        end else begin
          outcome = O_RESULT;
        end
      end
    end
  end

  logic b_continue;
  logic b_port;
  logic b_result_fast;

  assign b_continue = (outcome == O_NEXT) && !fill_node;
  assign b_port = b_continue || (outcome == O_MISS) || (outcome == O_WRITE);
  assign b_result_fast = (outcome == O_RESULT) && r_load_ok;

  // wake selection
  logic [N-1:0] wake_request;
  logic wake_found;
  logic [IW-1:0] wake_index;
  logic wake_valid;
  logic [IW-1:0] wake_ctx;
  logic [NODE_W-1:0] wake_node;
  logic [7:0] wake_set;
  logic [2:0] wake_step;
  logic wake_level;
  logic wake_write;
  logic wake_data;
  logic wake_go;
  logic wake_hold;

  // One entry write at a time in the loop, so that two writes to one node never start from the same line.
  // A picked writer waits in the wake register rather than being masked from the pick, so that the
  // round robin cannot pass over it while other contexts miss in its set.
  assign wake_hold = wake_write && ((a_valid && a_write) || (b_valid && b_write));

  always_comb begin
    for (int i = 0; i < N; i++) begin
      wake_request[i] = (state[i] == C_READY)
                        || (state[i] == C_DATA)
                        || ((state[i] == C_LOCK) && (wait_on[i] == '0));
    end
  end

  bank_pick #(.COUNT(N), .INDEX_W(IW)) u_wake_pick (
    .clk(clk),
    .reset(reset_q),
    .request(wake_request),
    .take(!wake_valid || wake_go),
    .found(wake_found),
    .index(wake_index)
  );

  // allocation and lock check
  logic [N-1:0] free_vector;
  logic alloc_found;
  logic [IW-1:0] alloc_index;
  logic alloc;
  logic [N-1:0] conflict;
  logic granted;
  logic [NODE_W-1:0] new_root;
  logic [7:0] new_set;
  logic new_go;

  always_comb begin
    free_vector = ~busy;
    alloc_found = |free_vector;
    alloc_index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (free_vector[i]) begin
        alloc_index = IW'(i);
      end
    end
    // both candidates are compared, so that the head select comes last
    for (int i = 0; i < N; i++) begin
      logic same_lba;
      same_lba = head_stored ? (ctx_req[i].lba == stored_lba) : (ctx_req[i].lba == input_lba);
      conflict[i] = busy[i] && !release_now[i] && same_lba
                    && (ctx_req[i].kind == WORK_COW || head_item.kind == WORK_COW);
    end
    granted = !(|conflict);
    new_root = head_root;
    new_set = node_set(new_root);
  end

  assign alloc = ready && !flush_block && head_valid && (head_item.kind != WORK_FLUSH) && alloc_found;
  assign head_take = alloc;

  always_comb begin
    alloc_onehot = '0;
    if (alloc) begin
      alloc_onehot[alloc_index] = 1'b1;
    end
  end

  // flush and init sequencing
  // A flush first writes every dirty line straight to memory and leaves it in the cache, so that a memory
  // reset before the last write response can start the write sweep again. The tags are cleared only
  // after every write has its response.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      flush_state <= F_INIT;
      flush_set <= '0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (flush_state)
        F_INIT: begin
          flush_set <= flush_set + 8'd1;
          if (flush_set == 8'd255) begin
            flush_state <= F_IDLE;
          end
        end
        F_IDLE: begin
          flush_set <= '0;
          if (flush_start) begin
            flush_state <= F_READ;
          end
        end
        F_READ: flush_state <= F_WAIT;
        F_WAIT: flush_state <= F_WAY0;
        F_WAY0: begin
          if (b_tag_state[0] != TAG_DIRTY || wb_write_ok) begin
            flush_state <= F_WAY1;
          end
        end
        F_WAY1: begin
          if (b_tag_state[1] != TAG_DIRTY || wb_write_ok) begin
            flush_set <= flush_set + 8'd1;
            flush_state <= (flush_set == 8'd255) ? F_DRAIN : F_READ;
          end
        end
        F_DRAIN: begin
          if (wb_write_idle) begin
            flush_state <= F_CLEAR;
          end
        end
        F_CLEAR: begin
          flush_set <= flush_set + 8'd1;
          if (flush_set == 8'd255) begin
            flush_state <= F_IDLE;
            flush_done <= 1'b1;
          end
        end
        default: flush_state <= F_IDLE;
      endcase

      // writes lost to a memory reset are issued again from the first set
      if (restart && flush_state != F_INIT && flush_state != F_IDLE && flush_state != F_CLEAR) begin
        flush_state <= F_READ;
        flush_set <= '0;
      end
    end
  end

  assign idle = !(|busy) && !a_valid && !b_valid && !wake_valid;

  // node cache port
  logic wake_read;
  logic new_read;
  logic port_read;
  logic port_write;

  assign wake_go = wake_valid && !wake_hold && !b_continue && (wake_data || (!fill_node && !b_port));
  assign wake_read = wake_go && !wake_data;

  // the first probe is read before the lock check is known and dropped if the lock is not granted
  assign new_read = alloc && !b_continue && !wake_go && !fill_node && !b_port;
  assign new_go = new_read && granted;
  assign port_read = b_continue || wake_read || new_read || flush_read;
  assign port_write = fill_node || (outcome == O_MISS) || (outcome == O_WRITE) || flush_clear;

  logic [NODE_W-1:0] issue_node;
  logic [7:0] issue_set;
  logic [IW-1:0] issue_ctx;
  logic [2:0] issue_step;
  logic issue_level;
  logic issue_write;

  always_comb begin
    issue_ctx = alloc_index;
    issue_node = new_root;
    issue_step = 3'd0;
    issue_level = 1'b0;
    issue_write = 1'b0;
    if (b_continue) begin
      issue_ctx = b_ctx;
      issue_node = next_node;
      issue_step = next_step;
      issue_level = next_level;
    end else if (wake_go) begin
      issue_ctx = wake_ctx;
      issue_node = wake_node;
      issue_step = wake_step;
      issue_level = wake_level;
      issue_write = wake_write;
    end
    issue_set = new_set;
    if (b_continue) begin
      issue_set = next_set;
    end else if (wake_go) begin
      issue_set = wake_set;
    end
  end

  always_comb begin
    port_set = issue_set;
    data_ce[0] = 2'b00;
    data_ce[1] = 2'b00;
    data_we[0] = 2'b00;
    data_we[1] = 2'b00;
    tag_ce = 2'b00;
    tag_we = 2'b00;
    data_wdata[0] = fill_data;
    data_wdata[1] = fill_data;
    tag_wdata[0] = {4'b0000, TAG_CLEAN, fill_node_number};
    tag_wdata[1] = {4'b0000, TAG_CLEAN, fill_node_number};
    if (fill_node) begin
      port_set = fill_set;
      data_ce[fill_way] = {2{fill_write}};
      data_we[fill_way] = {2{fill_write}};
      tag_ce[fill_way] = fill_write;
      tag_we[fill_way] = fill_write;
    end else if (outcome == O_MISS) begin
      port_set = b_set;
      tag_ce[victim_way] = 1'b1;
      tag_we[victim_way] = 1'b1;
      tag_wdata[victim_way] = {4'b0000, TAG_PENDING, b_node};
    end else if (outcome == O_WRITE) begin
      port_set = b_set;
      data_ce[hit_way] = 2'b11;
      data_we[hit_way] = 2'b11;
      data_wdata[hit_way] = write_line;
      tag_ce[hit_way] = 1'b1;
      tag_we[hit_way] = 1'b1;
      tag_wdata[hit_way] = {4'b0000, TAG_DIRTY, b_node};
    end else if (flush_clear) begin
      port_set = flush_set;
      tag_ce = 2'b11;
      tag_we = 2'b11;
      tag_wdata[0] = '0;
      tag_wdata[1] = '0;
    end else if (flush_read) begin
      port_set = flush_set;
      data_ce[0] = 2'b11;
      data_ce[1] = 2'b11;
      tag_ce = 2'b11;
    end else if (port_read) begin
      data_ce[0] = 2'b11;
      data_ce[1] = 2'b11;
      tag_ce = 2'b11;
    end
  end

  // stage a
  work_t a_req;
  logic [1:0] a_hit;
  logic [1:0] a_pending;
  logic [NODE_W-1:0] a_tag_node [2];
  logic [1:0] a_tag_state [2];
  logic [2:0] a_next_step;
  logic [NODE_W-1:0] a_next_root;
  logic a_next_root_valid;
  logic [LINE_W-1:0] a_line [2];
  logic [1:0] a_owed;
  logic [1:0] a_kept;

  // A way filled for a writer that has not yet written it is shown as pending, so that no miss takes it
  // as victim. The writer is woken in C_READY and must read the line again.
  always_comb begin
    a_owed = '0;
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < N; i++) begin
        if (line_owed[i] && wait_tag[i] == {1'(w), a_set}) begin
          a_owed[w] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    a_req = ctx_req[in_range(a_ctx)];
    for (int w = 0; w < 2; w++) begin
      a_tag_node[w] = tag_rdata[w][NODE_W-1:0];
      a_tag_state[w] = tag_rdata[w][NODE_W+1:NODE_W];
      a_hit[w] = a_read && a_tag_state[w][1] && (a_tag_node[w] == a_node);
      a_pending[w] = a_read && (a_tag_state[w] == TAG_PENDING) && (a_tag_node[w] == a_node);
    end
    if (!a_read) begin
      a_hit = 2'b01;
    end
    a_next_step = a_step + 3'd1;
    a_next_root_valid = (a_step != 3'd7) && a_req.path[a_next_step].valid;
    a_next_root = root_node(a_req.path[a_next_step].version, lba_bank(a_req.lba),
                            a_req.path[a_next_step].root_bits, a_req.lba);
    for (int w = 0; w < 2; w++) begin
      a_kept[w] = a_owed[w] && !a_flush && a_tag_state[w][1];
    end
    a_line[0] = a_read ? data_rdata[0] : ctx_node[in_range(a_ctx)];
    a_line[1] = data_rdata[1];
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      a_valid <= 1'b0;
      a_read <= 1'b0;
      a_flush <= 1'b0;
      b_valid <= 1'b0;
      last_write <= 1'b0;
    end else begin
      a_valid <= b_continue || wake_go || new_go;
      last_write <= port_write;
      a_read <= port_read;
      a_flush <= flush_read;
      b_valid <= a_valid;
    end
  end

  logic b_load;

  assign b_load = a_valid || a_flush;

  always_ff @(posedge clk) begin
    last_write_set <= port_set;
    a_ctx <= issue_ctx;
    a_node <= issue_node;
    a_set <= flush_read ? flush_set : issue_set;
    a_step <= issue_step;
    a_level <= issue_level;
    a_write <= issue_write;
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      b_inject <= !a_read;
      b_ctx <= a_ctx;
      b_node <= a_node;
      b_set <= a_set;
      b_step <= a_step;
      b_level <= a_level;
      b_write <= a_write;
      b_hit <= a_hit;
      b_pending <= a_pending;
      b_lru <= lru[a_set];
      b_lba <= a_req.lba;
      b_kind <= a_req.kind;
      b_tag <= a_req.tag;
      b_ns <= a_req.ns;
      b_version <= a_req.path[a_step].version;
      b_new_pen <= a_req.new_pen;
      b_own <= cow_own[in_range(a_ctx)];
      b_next_root <= a_next_root;
      b_next_root_set <= node_set(a_next_root);
      b_next_root_valid <= a_next_root_valid;
      b_both_kept <= a_read && (&a_kept);
      for (int w = 0; w < 2; w++) begin
        b_tag_state[w] <= !a_read ? TAG_INVALID : a_kept[w] ? TAG_PENDING : a_tag_state[w];
        b_victim_node[w] <= a_tag_node[w];
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_stage_b
    bank_gated_reg #(.WIDTH(LINE_W)) u_line (
      .clk(clk),
      .scan_en(scan_en),
      .enable(b_load),
      .d(a_line[w]),
      .q(b_data[w])
    );
  end

  // writeback of victims and flushed lines
  assign wb_push = (outcome == O_MISS) && victim_dirty;
  // the victim address is added after the tag register, not behind the macro output
  assign wb_push_line = base_node + (ADDR_W-5)'(wb_write_want ? b_victim_node[flush_write_way] : b_victim_node[victim_way]);
  assign wb_push_data = wb_write_want ? b_data[flush_write_way] : b_data[victim_way];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      lru <= '0;
    end else begin
      if (fill_node) begin
        lru[fill_set] <= !fill_way;
      end else if (b_valid && !b_inject && hit_any) begin
        lru[b_set] <= !hit_way;
      end
    end
  end

  // host results
  logic [HOST_CREDITS_W:0] host_credits;
  logic result_valid;
  logic [IW-1:0] result_ctx;
  logic result_found;
  logic [IW-1:0] result_index;
  logic [N-1:0] result_request;
  logic slow_load;
  logic flush_load;
  logic r_valid;
  logic r_flush;
  logic [IW-1:0] r_ctx;
  logic [95:0] r_data;
  logic r_send;
  logic host_lba_valid;
  logic [LBA_W-1:0] host_lba;

  assign host_free = (host_credits != '0);
  assign r_send = r_valid && host_free;
  assign r_load_ok = !r_valid || r_send;
  assign slow_load = result_valid && r_load_ok && !b_result_fast;
  assign flush_load = flush_result_valid && r_load_ok && !b_result_fast && !slow_load;
  assign flush_result_taken = flush_load;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      result_request[i] = (state[i] == C_RESULT) && !(result_valid && result_ctx == IW'(i));
      release_now[i] = r_send && !r_flush && (r_ctx == IW'(i));
    end
  end

  bank_pick #(.COUNT(N), .INDEX_W(IW)) u_result_pick (
    .clk(clk),
    .reset(reset_q),
    .request(result_request),
    .take(!result_valid || slow_load),
    .found(result_found),
    .index(result_index)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      host_credits <= (HOST_CREDITS_W+1)'(HOST_CREDITS);
      host_valid <= 1'b0;
      result_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      host_credits <= host_credits + (HOST_CREDITS_W+1)'(host_credit) - (HOST_CREDITS_W+1)'(r_send);
      host_valid <= r_send;
      if (!result_valid || slow_load) begin
        result_valid <= result_found;
        result_ctx <= result_index;
      end
      if (r_load_ok) begin
        r_valid <= b_result_fast || slow_load || flush_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_send) begin
      host_data <= r_data;
      host_lba <= r_data[LBA_W-1:0];
      host_lba_valid <= !r_flush;
    end
    if (b_result_fast) begin
      r_flush <= 1'b0;
      r_ctx <= b_ctx;
      r_data <= host_result((|direct_sel) ? ST_MAPPED : ST_UNMAPPED, b_kind, b_tag, b_ns,
                            (|direct_sel) ? b_version : '0, 1'b0,
                            (|direct_sel) ? direct_value : '0, b_lba);
    end else if (slow_load) begin
      r_flush <= 1'b0;
      r_ctx <= result_ctx;
      r_data <= host_result(result_status[in_range(result_ctx)], ctx_req[in_range(result_ctx)].kind,
                            ctx_req[in_range(result_ctx)].tag, ctx_req[in_range(result_ctx)].ns,
                            result_version[in_range(result_ctx)], result_in_place[in_range(result_ctx)],
                            result_pen[in_range(result_ctx)], ctx_req[in_range(result_ctx)].lba);
    end else if (flush_load) begin
      r_flush <= 1'b1;
      r_data <= {ST_DONE, OP_FLUSH, flush_result_tag, 72'd0};
    end
  end

  // lbas of results not yet credited
  localparam int FLIGHT = HOST_CREDITS;
  logic [FLIGHT-1:0] flight_valid;
  logic [LBA_W-1:0] flight_lba [FLIGHT];
  logic [$clog2(FLIGHT)-1:0] flight_head;
  logic [$clog2(FLIGHT)-1:0] flight_tail;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      flight_valid <= '0;
      flight_head <= '0;
      flight_tail <= '0;
    end else begin
      if (host_valid) begin
        flight_valid[flight_tail] <= host_lba_valid;
        flight_lba[flight_tail] <= host_lba;
        flight_tail <= flight_tail + 1'b1;
      end
      if (host_credit) begin
        flight_valid[flight_head] <= 1'b0;
        flight_head <= flight_head + 1'b1;
      end
    end
  end

  logic [IW-1:0] check_index;
  logic check_valid;
  logic [IW-1:0] check_ctx;
  logic [LBA_W-1:0] check_lba;
  logic check_clear;

  always_comb begin
    check_clear = check_valid && (state[in_range(check_ctx)] == C_CHECK);
    for (int f = 0; f < FLIGHT; f++) begin
      if (flight_valid[f] && flight_lba[f] == check_lba) begin
        check_clear = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      check_index <= '0;
      check_valid <= 1'b0;
    end else begin
      check_index <= (check_index == IW'(N - 1)) ? '0 : check_index + 1'b1;
      check_valid <= (state[in_range(check_index)] == C_CHECK);
      check_ctx <= check_index;
      check_lba <= ctx_req[in_range(check_index)].lba;
    end
  end

  // copy-on-write requests
  logic [COW_CREDITS_W:0] cow_credits;
  logic [N-1:0] cow_request;
  logic cow_found;
  logic [IW-1:0] cow_index;
  logic cow_pending;
  logic [IW-1:0] cow_ctx;
  logic cow_send;
  logic [1:0] cow_kind;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      cow_request[i] = (state[i] == C_SEND) && !(cow_pending && cow_ctx == IW'(i));
    end
  end

  assign cow_send = cow_pending && (cow_credits != '0);

  bank_pick #(.COUNT(N), .INDEX_W(IW)) u_cow_pick (
    .clk(clk),
    .reset(reset_q),
    .request(cow_request),
    .take(!cow_pending || cow_send),
    .found(cow_found),
    .index(cow_index)
  );

  always_comb begin
    case (phase[in_range(cow_ctx)])
      PH_LOCK: cow_kind = COW_LOCK;
      PH_SET: cow_kind = COW_SET_ONE;
      PH_DEC: cow_kind = COW_DEC_RELEASE;
      default: cow_kind = COW_FREE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      cow_credits <= (COW_CREDITS_W+1)'(COW_CREDITS);
      cow_pending <= 1'b0;
      cow_valid <= 1'b0;
    end else begin
      cow_credits <= cow_credits + (COW_CREDITS_W+1)'(cow_credit) - (COW_CREDITS_W+1)'(cow_send);
      cow_valid <= cow_send;
      if (!cow_pending || cow_send) begin
        cow_pending <= cow_found;
        cow_ctx <= cow_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    cow_data.kind <= cow_kind;
    cow_data.src_ctx <= CTX_W'(cow_ctx);
    cow_data.pen <= (phase[in_range(cow_ctx)] == PH_LOCK || phase[in_range(cow_ctx)] == PH_DEC)
                    ? found_pen[in_range(cow_ctx)] : ctx_req[in_range(cow_ctx)].new_pen;
  end

  // refill requests
  logic [N-1:0] refill_vector;
  logic refill_found;
  logic [IW-1:0] refill_index;
  logic [IW-1:0] refill_ctx;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      refill_vector[i] = refill_request[i] && !(refill_valid && refill_ctx == IW'(i));
    end
  end

  bank_pick #(.COUNT(N), .INDEX_W(IW)) u_refill_pick (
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
      refill_ctx <= refill_index;
      refill_tag <= {1'b0, wait_tag[in_range(refill_index)], 2'b00};
      refill_node <= probe_node[in_range(refill_index)];
    end
  end

  // wake register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      wake_valid <= 1'b0;
    end else if (!wake_valid || wake_go) begin
      wake_valid <= wake_found;
      wake_ctx <= wake_index;
      wake_node <= probe_node[in_range(wake_index)];
      wake_set <= probe_set[in_range(wake_index)];
      wake_step <= step[in_range(wake_index)];
      wake_level <= level[in_range(wake_index)];
      wake_write <= write_mode[in_range(wake_index)];
      wake_data <= (state[in_range(wake_index)] == C_DATA);
    end
  end

  // context state
  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int i = 0; i < N; i++) begin
        state[i] <= C_FREE;
        owner[i] <= 1'b0;
        refill_request[i] <= 1'b0;
        set_owed[i] <= 1'b0;
        line_owed[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < N; i++) begin
        logic [IW-1:0] id;
        id = IW'(i);

        for (int j = 0; j < N; j++) begin
          if (release_now[j]) begin
            wait_on[i][j] <= 1'b0;
          end
        end

        if (alloc_onehot[i]) begin
          wait_on[i] <= conflict & ~release_now;
          step[i] <= 3'd0;
          level[i] <= 1'b0;
          write_mode[i] <= 1'b0;
          cow_own[i] <= 1'b0;
          set_owed[i] <= 1'b0;
          line_owed[i] <= 1'b0;
          probe_node[i] <= new_root;
          probe_set[i] <= new_set;
          cow_node[i] <= new_root;
          phase[i] <= PH_LOCK;
          if (!granted) begin
            state[i] <= C_LOCK;
          end else if (new_go) begin
            state[i] <= C_FLIGHT;
          end else begin
            state[i] <= C_READY;
          end
        end

        if ((!wake_valid || wake_go) && wake_found && wake_index == id) begin
          state[i] <= C_FLIGHT;
        end

        if (fill_match[i]) begin
          owner[i] <= 1'b0;
          refill_request[i] <= 1'b0;
          line_owed[i] <= write_mode[i];
          state[i] <= write_mode[i] ? C_READY : C_DATA;
        end
        if (fill_set_match[i]) begin
          state[i] <= C_READY;
        end

        if (refill_valid && refill_accept && refill_ctx == id) begin
          refill_request[i] <= 1'b0;
        end
        if (restart && owner[i]) begin
          refill_request[i] <= 1'b1;
        end

        if (b_valid && b_ctx == id && outcome != O_RETRY) begin
          line_owed[i] <= 1'b0;
        end

        if (b_valid && b_ctx == id) begin
          case (outcome)
            O_RETRY: state[i] <= C_READY;
            O_PARK: begin
              state[i] <= C_PARK;
              wait_set[i] <= 1'b0;
              wait_tag[i] <= {b_pending[1], b_set};
            end
            O_PARK_SET: begin
              state[i] <= C_PARK;
              wait_set[i] <= 1'b1;
              wait_tag[i] <= {1'b0, b_set};
            end
            O_MISS: begin
              state[i] <= C_PARK;
              wait_set[i] <= 1'b0;
              wait_tag[i] <= {victim_way, b_set};
              owner[i] <= 1'b1;
              refill_request[i] <= 1'b1;
            end
            O_NEXT: begin
              state[i] <= b_continue ? C_FLIGHT : C_READY;
              probe_node[i] <= next_node;
              probe_set[i] <= next_set;
              step[i] <= next_step;
              level[i] <= next_level;
              if (b_step == 3'd0 && (|child_sel)) begin
                cow_node[i] <= next_node;
              end
            end
            O_RESULT: begin
              state[i] <= b_result_fast ? C_OUTPUT : C_RESULT;
              result_status[i] <= (|direct_sel) ? ST_MAPPED : ST_UNMAPPED;
              result_version[i] <= (|direct_sel) ? b_version : '0;
              result_in_place[i] <= 1'b0;
              result_pen[i] <= (|direct_sel) ? direct_value : '0;
            end
            O_COW_LOCK: begin
              state[i] <= C_SEND;
              phase[i] <= PH_LOCK;
              cow_own[i] <= 1'b1;
              cow_node[i] <= b_node;
              found_pen[i] <= direct_value;
            end
            O_COW_INSERT: begin
              state[i] <= C_READY;
              write_mode[i] <= 1'b1;
              probe_node[i] <= b_node;
              probe_set[i] <= b_set;
              cow_node[i] <= b_node;
            end
            O_WRITE: begin
              state[i] <= C_SEND;
              phase[i] <= PH_SET;
              write_mode[i] <= 1'b0;
            end
            O_FULL: begin
              state[i] <= C_SEND;
              phase[i] <= PH_FREE;
              write_mode[i] <= 1'b0;
              result_status[i] <= ST_NODE_FULL;
              result_version[i] <= ctx_req[i].path[0].version;
              result_in_place[i] <= 1'b0;
              result_pen[i] <= '0;
            end
            default: ;
          endcase
        end

        if (slow_load && result_ctx == id) begin
          state[i] <= C_OUTPUT;
        end
        if (release_now[i]) begin
          state[i] <= C_FREE;
        end

        // A replacing write goes on to its decrement without waiting for the reply to COW_SET_ONE, and
        // ends only when both replies are in, in either order.
        if (cow_send && cow_ctx == id) begin
          state[i] <= (phase[i] == PH_FREE) ? C_RESULT : C_WAIT;
          if (phase[i] == PH_SET && cow_own[i]) begin
            state[i] <= C_CHECK;
            set_owed[i] <= 1'b1;
            result_status[i] <= ST_MAPPED;
            result_version[i] <= ctx_req[i].path[0].version;
            result_in_place[i] <= 1'b0;
            result_pen[i] <= ctx_req[i].new_pen;
          end
        end

        if (rep_valid && rep_data.ctx == CTX_W'(id) && set_owed[i]
            && (state[i] != C_WAIT || phase[i] == PH_DEC)) begin
          set_owed[i] <= 1'b0;
        end else if (rep_valid && rep_data.ctx == CTX_W'(id) && state[i] == C_WAIT) begin
          case (phase[i])
            PH_LOCK: begin
              if (rep_data.code == REP_IN_PLACE) begin
                state[i] <= C_SEND;
                phase[i] <= PH_FREE;
                result_status[i] <= ST_MAPPED;
                result_version[i] <= ctx_req[i].path[0].version;
                result_in_place[i] <= 1'b1;
                result_pen[i] <= found_pen[i];
              end else if (rep_data.code == REP_BUSY) begin
                state[i] <= C_BUSY;
                busy_count[i] <= 5'd16;
              end else begin
                state[i] <= C_READY;
                write_mode[i] <= 1'b1;
                probe_node[i] <= cow_node[i];
                probe_set[i] <= node_set(cow_node[i]);
              end
            end
            PH_SET: begin
              result_status[i] <= ST_MAPPED;
              result_version[i] <= ctx_req[i].path[0].version;
              result_in_place[i] <= 1'b0;
              result_pen[i] <= ctx_req[i].new_pen;
              state[i] <= cow_own[i] ? C_CHECK : C_RESULT;
            end
            default: state[i] <= C_RESULT;
          endcase
        end

        if (state[i] == C_BUSY) begin
          busy_count[i] <= busy_count[i] - 5'd1;
          if (busy_count[i] == 5'd1) begin
            state[i] <= C_SEND;
          end
        end

        if (check_clear && check_ctx == id) begin
          state[i] <= C_SEND;
          phase[i] <= PH_DEC;
        end
      end
    end
  end

endmodule
