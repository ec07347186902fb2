module top_free_list
  import l2p_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  output logic reserve_valid,
  output logic [PEN_W-1:0] reserve_pen,
  output logic free_empty,
  input  logic reserve_take,

  input  logic host_push_valid,
  input  logic [PEN_W-1:0] host_push_pen,
  output logic host_push_ready,
  input  logic cow_push_valid,
  input  logic [PEN_W-1:0] cow_push_pen,
  output logic cow_push_ready,
  input  logic cow_idle,
  input  logic hold,

  input  logic [ADDR_W-6:0] base_free,
  input  logic depth_write,
  input  logic [31:0] depth_value,
  input  logic flush_start,
  output logic flush_done,
  input  logic restart,

  output logic mem_req_valid,
  output logic mem_req_write,
  output logic [ADDR_W-6:0] mem_req_line,
  output logic [LINE_W-1:0] mem_req_wdata,
  input  logic mem_req_ready,
  input  logic mem_resp_valid,
  input  logic mem_resp_write,
  input  logic [LINE_W-1:0] mem_resp_data
);

  localparam int PREFETCH = 8;
  localparam int PRE_W = $clog2(PREFETCH + 1);
  localparam int SPILL_ABOVE = 768;
  localparam int REFILL_BELOW = 256;
  localparam int READS = 16;
  localparam int READ_W = $clog2(READS + 1);

  typedef enum logic [2:0] {
    MEM_IDLE,
    MEM_COLLECT,
    MEM_WRITE_REQ,
    MEM_WRITE_WAIT,
    MEM_REST,
    MEM_STATE_REQ,
    MEM_STATE_WAIT
  } mem_state_t;

  mem_state_t mem_state;
  logic flush_mode;
  logic [31:0] depth;
  logic depth_zero;

  logic [7:0] head_row;
  logic [7:0] tail_row;
  logic [8:0] ring_rows;
  logic read_in_flight;

  logic [PEN_W-1:0] assembly [4];
  logic [2:0] assembly_count;
  logic [PEN_W-1:0] prefetch [PREFETCH];
  logic [PRE_W-1:0] prefetch_count;
  logic [PEN_W-1:0] spill [8];
  logic [3:0] spill_count;

  logic [1:0] landing_valid;
  logic landing_head;
  logic landing_tail;
  logic landing_half;
  logic [4:0] landing_count;

  logic [10:0] free_total;
  logic [10:0] free_level;
  logic ring_empty;
  logic staged_valid;
  logic [PEN_W-1:0] staged_pen;

  assign free_total = {ring_rows, 2'b00} + 11'(assembly_count) + 11'(prefetch_count) + (read_in_flight ? 11'd4 : 11'd0) + 11'(landing_count);

  // The ingress reads this in the cycle that it decides, across the die, so it takes
  // registered flags rather than the sums.
  assign ring_empty = (ring_rows == 9'd0) && (assembly_count == 3'd0) && (prefetch_count == '0) && !read_in_flight;

  // the stack counts too, with a block on its way in either direction
  assign free_empty = ring_empty && !staged_valid && depth_zero && (spill_count == '0) && (landing_valid == '0);

  // prefetch ring, popped at its head and filled at its tail
  logic spilling;
  logic spill_take;
  logic pop;
  logic [2:0] prefetch_head;
  logic [2:0] prefetch_tail;

  // A spill collects its block ahead of any reservation. Reservations alone could drain the
  // ring while a part-filled block waits, and those extents would then be in neither.
  assign spilling = (mem_state == MEM_COLLECT) || (mem_state == MEM_REST);
  assign reserve_valid = (prefetch_count != '0) && !spilling;
  assign reserve_pen = prefetch[prefetch_head];
  assign spill_take = spilling && prefetch_count != '0 && spill_count != 4'd8;
  assign pop = reserve_take || spill_take;

  // ring access
  // A landed block goes first, so that the landing slots free as soon as they can, then a
  // full assembly row, then a read.
  logic fill_row;
  logic write_row;
  logic read_row;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ring_low;
  logic [63:0] ring_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PEN_W-1:0] row_pen [4];
  logic [PEN_W-1:0] landed [2][8];
  logic [PEN_W-1:0] fill_pen [4];
  logic [63:0] write_low;
  logic [63:0] write_high;

  assign fill_row = landing_valid[landing_head] && ring_rows != 9'd256;
  assign write_row = !fill_row && (assembly_count == 3'd4) && (ring_rows != 9'd256);
  assign read_row = !fill_row && !write_row && ring_rows != 9'd0 && !read_in_flight && prefetch_count <= PRE_W'(PREFETCH - 4);

  for (genvar lane = 0; lane < 4; lane++) begin : g_fill_pen
    assign fill_pen[lane] = landed[landing_head][landing_half ? lane + 4 : lane];
  end

  assign write_low = fill_row ? {6'd0, fill_pen[1], 6'd0, fill_pen[0]} : {6'd0, assembly[1], 6'd0, assembly[0]};
  assign write_high = fill_row ? {6'd0, fill_pen[3], 6'd0, fill_pen[2]} : {6'd0, assembly[3], 6'd0, assembly[2]};

  l2p_sram_256x64 u_ring_low (
    .clk(clk),
    .ce(fill_row || write_row || read_row),
    .we(fill_row || write_row),
    .addr(read_row ? head_row : tail_row),
    .wdata(write_low),
    .rdata(ring_low)
  );

  l2p_sram_256x64 u_ring_high (
    .clk(clk),
    .ce(fill_row || write_row || read_row),
    .we(fill_row || write_row),
    .addr(read_row ? head_row : tail_row),
    .wdata(write_high),
    .rdata(ring_high)
  );

  assign row_pen[0] = ring_low[PEN_W-1:0];
  assign row_pen[1] = ring_low[32 +: PEN_W];
  assign row_pen[2] = ring_high[PEN_W-1:0];
  assign row_pen[3] = ring_high[32 +: PEN_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_row <= '0;
      tail_row <= '0;
      ring_rows <= '0;
      read_in_flight <= 1'b0;
    end else begin
      if (fill_row || write_row) begin
        tail_row <= tail_row + 1'b1;
      end
      if (read_row) begin
        head_row <= head_row + 1'b1;
      end
      ring_rows <= ring_rows + (fill_row || write_row ? 9'd1 : 9'd0) - (read_row ? 9'd1 : 9'd0);
      read_in_flight <= read_row;
    end
  end

  // pushes: the copy-on-write unit first, then the host
  logic staged_drain;
  logic push_any;
  logic [PEN_W-1:0] push_pen;
  logic direct;
  logic move;
  logic push_space;

  assign direct = ring_rows == 9'd0 && assembly_count == 3'd0 && !read_in_flight && prefetch_count != PRE_W'(PREFETCH);
  assign move = ring_rows == 9'd0 && !read_in_flight && assembly_count != 3'd0 && assembly_count != 3'd4 && prefetch_count != PRE_W'(PREFETCH);
  assign push_space = direct || assembly_count != 3'd4;

  assign cow_push_ready = push_space;
  assign staged_drain = staged_valid && push_space && !cow_push_valid;
  assign host_push_ready = !staged_valid || staged_drain;
  assign push_any = push_space && (cow_push_valid || staged_valid);
  assign push_pen = cow_push_valid ? cow_push_pen : staged_pen;

  // A host push waits a cycle in a register of its own, so that the ingress decision
  // does not also have to steer the ring entries at the far end of the die.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (host_push_valid && host_push_ready) begin
      staged_valid <= 1'b1;
    end else if (staged_drain) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (host_push_valid && host_push_ready) begin
      staged_pen <= host_push_pen;
    end
  end

  // assembly register
  logic [2:0] assembly_slot;
  logic [1:0] assembly_last;
  logic assembly_push;

  assign assembly_push = push_any && !direct;
  assign assembly_slot = move ? assembly_count - 1'b1 : assembly_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_count <= '0;
    end else if (write_row) begin
      assembly_count <= '0;
    end else begin
      assembly_count <= assembly_count + (assembly_push ? 3'd1 : 3'd0) - (move ? 3'd1 : 3'd0);
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_assembly
    logic slot_clk;
    logic [PEN_W-1:0] slot_pen;

    l2p_clock_gate u_gate (
      .clk(clk),
      .enable(assembly_push && assembly_slot == 3'(slot)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_pen <= push_pen;
    end

    assign assembly[slot] = slot_pen;
  end

  // prefetch entries
  logic single_add;
  logic [PEN_W-1:0] single_pen;

  assign single_add = (push_any && direct) || move;
  assign assembly_last = 2'(assembly_count - 1'b1);
  assign single_pen = move ? assembly[assembly_last] : push_pen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= '0;
      prefetch_head <= '0;
      prefetch_tail <= '0;
    end else begin
      prefetch_count <= prefetch_count - PRE_W'(pop) + (read_in_flight ? PRE_W'(4) : '0) + (single_add ? PRE_W'(1) : '0);
      prefetch_head <= prefetch_head + 3'(pop);
      prefetch_tail <= prefetch_tail + (read_in_flight ? 3'd4 : 3'd0) + 3'(single_add);
    end
  end

  for (genvar entry = 0; entry < PREFETCH; entry++) begin : g_prefetch
    logic entry_clk;
    logic [PEN_W-1:0] entry_pen;
    logic from_row;
    logic [2:0] offset;

    assign offset = 3'(entry) - prefetch_tail;
    assign from_row = read_in_flight && offset < 3'd4;

    l2p_clock_gate u_gate (
      .clk(clk),
      .enable(from_row || (single_add && 3'(entry) == prefetch_tail)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_pen <= from_row ? row_pen[offset[1:0]] : single_pen;
    end

    assign prefetch[entry] = entry_pen;
  end

  // spill collector
  logic spill_clk;

  l2p_clock_gate u_spill_gate (
    .clk(clk),
    .enable(spill_take),
    .test_enable(scan_en),
    .gated_clk(spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill[spill_count[2:0]] <= reserve_pen;
  end

  // free stack reads
  // Up to READS block reads are in flight, each for the block below the one before, and depth
  // counts a block until it lands. Every read carries the same AXI ID, so the blocks return in
  // the order of their reads, and the one that lands is always the top of the stack.
  logic fetch_valid;
  logic fetch_stale;
  logic fetch_taken;
  logic fetch_raise;
  logic [1:0] fetch_wait;
  logic fetch_low;
  logic fetch_room;
  logic [READ_W-1:0] fetch_live;
  logic [READ_W-1:0] live_level;
  logic [READ_W-1:0] fetch_skip;
  logic [READ_W-1:0] live_after;
  logic [READ_W-1:0] skip_after;
  logic read_none;
  logic read_response;
  logic skip_response;
  logic live_response;
  logic land;
  logic drop;
  logic retarget;
  logic write_response;
  logic reads_idle;
  logic flush_go;
  logic spill_go;

  assign write_response = mem_resp_valid && mem_resp_write;
  assign read_response = mem_resp_valid && !mem_resp_write;
  assign skip_response = read_response && fetch_skip != '0;
  assign live_response = read_response && fetch_skip == '0;
  assign land = live_response && !landing_valid[landing_tail];

  // A block that finds both landing slots full is dropped, and with it every later read, whose
  // blocks lie below it. Their responses are skipped, and the reads start again at the top.
  assign drop = live_response && landing_valid[landing_tail];
  assign retarget = drop || depth_write || restart;

  assign fetch_taken = fetch_valid && mem_req_ready;
  assign reads_idle = !fetch_valid && fetch_live == '0 && fetch_skip == '0;
  assign flush_go = flush_mode || flush_start;

  // Reads and the state machine's writes never overlap, because a block written to the stack
  // must have its response before it is read, and a block read must be off the stack before
  // the next spill takes its place.
  assign fetch_raise = !fetch_valid && fetch_wait == '0 && fetch_low && fetch_room && !read_none && !hold &&
                       mem_state == MEM_IDLE && !flush_go && !spill_go;

  assign live_after = fetch_live - READ_W'(live_response);
  assign skip_after = fetch_skip - READ_W'(skip_response);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_stale <= 1'b0;
      fetch_wait <= '0;
      fetch_live <= '0;
      fetch_skip <= '0;
    end else begin
      if (fetch_taken) begin
        fetch_valid <= 1'b0;
        fetch_stale <= 1'b0;
      end else if (fetch_raise) begin
        fetch_valid <= 1'b1;
        fetch_stale <= retarget;
      end else if (retarget) begin
        fetch_stale <= fetch_valid;
      end

      // read pacing
      // The next read waits three cycles, until the registered flags below count the last one,
      // and the gap spreads the blocks out for the landing slots.
      if (fetch_taken || retarget || write_response) begin
        fetch_wait <= 2'd3;
      end else if (fetch_wait != '0) begin
        fetch_wait <= fetch_wait - 1'b1;
      end

      if (restart) begin
        fetch_live <= '0;
        fetch_skip <= READ_W'(fetch_taken);
      end else if (drop || depth_write) begin
        fetch_live <= '0;
        fetch_skip <= skip_after + live_after + READ_W'(fetch_taken);
      end else begin
        fetch_live <= live_after + READ_W'(fetch_taken && !fetch_stale);
        fetch_skip <= skip_after + READ_W'(fetch_taken && fetch_stale);
      end
    end
  end

  always_ff @(posedge clk) begin
    free_level <= free_total;
    live_level <= fetch_live;
    spill_go <= free_total > 11'(SPILL_ABOVE);
    // blocks in flight count toward the refill level
    // Both terms are taken in the same cycle, because a landing block moves eight PENs from one
    // to the other at one edge.
    fetch_low <= (12'(free_level) + {4'd0, live_level, 3'd0}) < 12'(REFILL_BELOW);
    fetch_room <= (6'(fetch_live) + 6'(fetch_skip)) < 6'(READS);
    read_none <= depth[31:READ_W] == '0 && depth[READ_W-1:0] <= fetch_live;
  end

  // landing slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_valid <= '0;
      landing_head <= 1'b0;
      landing_tail <= 1'b0;
      landing_half <= 1'b0;
      landing_count <= '0;
    end else begin
      landing_count <= landing_count + (land ? 5'd8 : 5'd0) - (fill_row ? 5'd4 : 5'd0);
      for (int slot = 0; slot < 2; slot++) begin
        if (land && landing_tail == 1'(slot)) begin
          landing_valid[slot] <= 1'b1;
        end else if (fill_row && landing_half && landing_head == 1'(slot)) begin
          landing_valid[slot] <= 1'b0;
        end
      end
      if (land) begin
        landing_tail <= !landing_tail;
      end
      if (fill_row) begin
        landing_half <= !landing_half;
        if (landing_half) begin
          landing_head <= !landing_head;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_landing
    logic [PEN_W-1:0] slot_pen [8];

    always_ff @(posedge clk) begin
      if (land && landing_tail == 1'(slot)) begin
        for (int index = 0; index < 8; index++) begin
          slot_pen[index] <= mem_resp_data[32*index +: PEN_W];
        end
      end
    end

    assign landed[slot] = slot_pen;
  end

  // free stack writes and the flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_state <= MEM_IDLE;
      flush_mode <= 1'b0;
      depth <= '0;
      depth_zero <= 1'b1;
      spill_count <= '0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      if (flush_start) begin
        flush_mode <= 1'b1;
      end
      if (spill_take) begin
        spill_count <= spill_count + 1'b1;
      end

      case (mem_state)
        MEM_IDLE: begin
          if (reads_idle && flush_go) begin
            mem_state <= (free_total >= 11'd8) ? MEM_COLLECT : MEM_REST;
          end else if (reads_idle && spill_go) begin
            mem_state <= MEM_COLLECT;
          end
        end
        MEM_COLLECT: begin
          if (spill_count == 4'd8) begin
            mem_state <= MEM_WRITE_REQ;
          end
        end
        MEM_REST: begin
          if (spill_count == 4'd8) begin
            mem_state <= MEM_WRITE_REQ;
          end else if (free_total == 11'd0 && !staged_valid && cow_idle && !cow_push_valid) begin
            mem_state <= MEM_STATE_REQ;
          end
        end
        MEM_WRITE_REQ, MEM_STATE_REQ: begin
          if (mem_req_ready) begin
            mem_state <= mem_state_t'(mem_state + 1'b1);
          end
        end
        MEM_WRITE_WAIT: begin
          if (write_response) begin
            depth <= depth + 1'b1;
            depth_zero <= &depth;
            spill_count <= '0;
            mem_state <= MEM_IDLE;
          end
        end
        MEM_STATE_WAIT: begin
          if (write_response) begin
            spill_count <= '0;
            flush_mode <= 1'b0;
            flush_done <= 1'b1;
            mem_state <= MEM_IDLE;
          end
        end
        default: begin
          mem_state <= MEM_IDLE;
        end
      endcase

      // a landed block leaves the top of the stack
      if (land) begin
        depth <= depth - 1'b1;
        depth_zero <= (depth == 32'd1);
      end

      // a map memory reset lost the outstanding transaction, so issue it again
      if (restart) begin
        if (mem_state == MEM_WRITE_WAIT || mem_state == MEM_STATE_WAIT) begin
          mem_state <= mem_state_t'(mem_state - 1'b1);
        end
      end

      // a depth from the host wins over a block in flight, because it stands for the whole stack
      if (depth_write) begin
        depth <= depth_value;
        depth_zero <= (depth_value == '0);
      end
    end
  end

  // request to the bridge
  logic [ADDR_W-6:0] stack_line;
  logic [ADDR_W-6:0] top_line;
  logic [ADDR_W-6:0] state_line;

  // The write addresses settle a cycle after depth changes, while the request states are
  // entered. The read line is loaded as its request is raised, at depth - 1 - fetch_live, the
  // block below those in flight, which is added as the complement of fetch_live.
  always_ff @(posedge clk) begin
    stack_line <= base_free + 35'(depth);
    if (fetch_raise) begin
      top_line <= base_free + (ADDR_W-5)'(depth) + {{(ADDR_W-5-READ_W){1'b1}}, ~fetch_live};
    end
    state_line <= base_free - 1'b1;
  end

  always_comb begin
    mem_req_valid = fetch_valid || (mem_state == MEM_WRITE_REQ) || (mem_state == MEM_STATE_REQ);
    mem_req_write = (mem_state != MEM_IDLE);
    mem_req_line = top_line;
    mem_req_wdata = '0;
    if (mem_state == MEM_STATE_REQ) begin
      mem_req_line = state_line;
      mem_req_wdata[31:0] = depth;
      for (int index = 0; index < 7; index++) begin
        if (4'(index) < spill_count) begin
          mem_req_wdata[32*(index+1) +: 32] = {1'b1, 5'd0, spill[index]};
        end
      end
    end
    if (mem_state == MEM_WRITE_REQ) begin
      mem_req_line = stack_line;
      for (int index = 0; index < 8; index++) begin
        mem_req_wdata[32*index +: PEN_W] = spill[index];
      end
    end
  end

endmodule
