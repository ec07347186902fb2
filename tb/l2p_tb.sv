// clock periods and reset phases come from plusargs, so every delay here is set at run time
// verilator lint_off ZERODLY
module automatic l2p_tb;

  import l2p_pkg::*;
  import l2p_ref_pkg::*;

  localparam bit [39:0] NODE_BASE = 40'h10_0000_0000;
  localparam bit [39:0] COUNT_BASE = 40'h20_0000_0000;
  localparam bit [39:0] FREE_BASE = 40'h30_0000_0040;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int MEM_RESET_CYCLES = 32;
  localparam int DRAIN_MEM_CYCLES = 600;

  // estimate of the on-chip part of a refill: relays between a bank and the bridge and the FIFO crossings,
  // both ways, in core cycles
  localparam int REFILL_ON_CHIP_CYCLES = 12;

  // test=cow fails below this rate, about 10% under the 110 writes per 1,000 cycles that the design reaches,
  // so that a change that loses CoW rate fails a run instead of only lowering a figure
  localparam int COW_RATE_FLOOR = 100;

  string test = "random";
  int unsigned seed = 1;
  real period_ns = 0.869;
  int core_high_ps;
  int core_low_ps;
  int mem_phase_ps;

  logic clk_core = 0;
  logic clk_mem = 0;
  logic rst_core_n = 0;
  logic rst_mem_n = 0;
  logic scan_en = 0;
  logic [95:0] scan_in = '0;
  logic [95:0] scan_out;

  logic req_valid = 0;
  logic req_ready;
  logic [127:0] req_data = '0;
  logic rsp_valid;
  logic rsp_ready = 0;
  logic [95:0] rsp_data;

  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [AXI_ID_W-1:0] m_axi_awid;
  logic [ADDR_W-1:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [AXI_ID_W-1:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [AXI_ID_W-1:0] m_axi_arid;
  logic [ADDR_W-1:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [AXI_ID_W-1:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;

  l2p dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_mem(clk_mem),
    .rst_mem_n(rst_mem_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast)
  );

  l2p_axi_memory u_memory (
    .clk_mem(clk_mem),
    .rst_mem_n(rst_mem_n),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast)
  );

  l2p_memory_image image;
  l2p_ref_model model;
  l2p_random random;

  int bench_errors = 0;
  bit checking = 0;
  bit check_unknown = 0;
  longint cycle = 0;
  longint watchdog_end = 200_000;

  function void fail(string text);
    bench_errors++;
    if (bench_errors <= 30)
      $display("BENCH ERROR %s", text);
  endfunction

  function int total_errors();
    return bench_errors + model.errors + u_memory.errors;
  endfunction

  longint window_start = -1;
  longint window_end = -1;

  // request driver
  bit [127:0] request_queue[$];
  bit request_on_port = 0;
  bit [127:0] reset_request;
  bit reset_request_valid = 0;
  int gap_percent = 0;
  bit drive_random = 0;
  longint last_accept_cycle = 0;
  int cows_at_flush = 0;
  bit [15:0] tag_counter = 0;

  int unsigned window_idle = 0;
  int unsigned window_stalled = 0;

  function int unsent();
    return request_queue.size() + int'(request_on_port);
  endfunction

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle >= window_start && cycle < window_end) begin
      if (!req_valid)
        window_idle++;
      else if (!req_ready)
        window_stalled++;
    end
    if (drive_random) begin
      req_valid <= random.next()[0];
      req_data <= {random.next(), random.next()};
    end else if (!rst_core_n) begin
      if (checking && (req_ready || rsp_valid))
        fail($sformatf("req_ready %0b rsp_valid %0b while rst_core_n is asserted", req_ready, rsp_valid));
      if (req_valid && req_ready)
        fail($sformatf("request %032h transferred while rst_core_n is asserted", req_data));

      // the host withdraws its request and drops its queue while the engine is in reset, and may put
      // up the request that it means to send first once the reset ends
      request_queue.delete();
      request_on_port = reset_request_valid;
      req_valid <= reset_request_valid;
      if (reset_request_valid)
        req_data <= reset_request;
    end else begin
      if (req_valid && req_ready) begin
        void'(model.accept(req_data, cycle));
        if (req_data[127:124] == OP_FLUSH)
          cows_at_flush = model.cows.size();
        last_accept_cycle = cycle;
        request_on_port = 0;
        if (req_data[127:124] == OP_RESUME)
          u_memory.held = 0;
      end
      if (!request_on_port) begin
        if (request_queue.size() > 0 && !random.percent(gap_percent)) begin
          req_valid <= 1;
          req_data <= request_queue.pop_front();
          request_on_port = 1;
        end else begin
          req_valid <= 0;
        end
      end
    end
  end

  // result monitor
  int rsp_ready_percent = 100;
  bit rsp_hold = 0;
  bit rsp_waiting = 0;
  bit [95:0] rsp_last;
  bit rsp_valid_before = 0;
  longint rsp_rise_cycle = 0;
  int unsigned results = 0;
  int unsigned window_lookups = 0;
  int unsigned window_cows = 0;

  always @(posedge clk_core) begin
    if (drive_random) begin
      rsp_ready <= random.next()[0];
    end else begin
      if (check_unknown && $isunknown({req_ready, rsp_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                                       m_axi_arvalid, m_axi_rready}))
        fail($sformatf("control output unknown: req_ready %b rsp_valid %b awvalid %b wvalid %b bready %b arvalid %b rready %b",
                       req_ready, rsp_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid,
                       m_axi_rready));
      if (!rst_core_n) begin
        rsp_waiting = 0;
        rsp_valid_before = 0;
      end else if (checking) begin
        if (rsp_waiting && (!rsp_valid || rsp_data != rsp_last))
          fail($sformatf("result %024h withdrawn or changed before its transfer", rsp_last));
        if (rsp_valid && !rsp_valid_before)
          rsp_rise_cycle = cycle;
        if (rsp_valid && rsp_ready) begin
          model.answer(rsp_data, cycle);
          results++;
          if (result_opcode(rsp_data) == OP_FLUSH && result_status(rsp_data) == ST_DONE)
            u_memory.held = 1;
          if (cycle >= window_start && cycle < window_end) begin
            if (result_opcode(rsp_data) == OP_LOOKUP)
              window_lookups++;
            if (result_opcode(rsp_data) == OP_COW && result_status(rsp_data) == ST_MAPPED && !rsp_data[60])
              window_cows++;
          end
        end
        rsp_waiting = rsp_valid && !rsp_ready;
        rsp_last = rsp_data;
        rsp_valid_before = rsp_valid && !rsp_ready;
      end
      rsp_ready <= !rsp_hold && random.percent(rsp_ready_percent);
    end
  end

  // the first cycle with req_ready at 1 after a core reset must find no AXI transaction open
  bit core_in_reset = 0;
  bit drain_open = 0;
  longint reset_end_cycle = 0;
  longint drain_cycles = 0;
  longint drain_limit;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_in_reset = 1;
      drain_open = 0;
      u_memory.held = 0;
    end else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        drain_open = checking;
        reset_end_cycle = cycle;
      end
      if (drain_open && req_ready) begin
        drain_open = 0;
        drain_cycles = cycle - reset_end_cycle;
        u_memory.held = 1;
        if (u_memory.in_flight() != 0)
          fail($sformatf("request port ready %0d cycles after a core reset with AXI transactions open: %0d reads, %0d writes without data, %0d write responses, R busy %0b, B busy %0b",
                         drain_cycles, u_memory.read_queue.size(), u_memory.address_queue.size(),
                         u_memory.response_queue.size(), u_memory.read_busy, u_memory.response_busy));
        if (drain_cycles > drain_limit)
          fail($sformatf("request port ready %0d cycles after the core reset, limit %0d", drain_cycles,
                         drain_limit));
      end
    end
  end

  always @(posedge clk_core)
    if (cycle >= watchdog_end) begin
      $display("BENCH ERROR watchdog: test %s still running at core cycle %0d, %0d requests in flight", test,
               cycle, model.unanswered.size());
      $fatal(1, "BENCH FAIL watchdog");
    end

  // waiting
  task automatic tick(int count = 1);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic tick_mem(int count = 1);
    repeat (count) @(posedge clk_mem);
  endtask

  task automatic wait_sent();
    while (unsent() != 0 || req_valid)
      @(posedge clk_core);
  endtask

  task automatic wait_idle(int limit = 20_000);
    longint start = cycle;
    while (unsent() != 0 || req_valid || !model.idle()) begin
      @(posedge clk_core);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%0d requests still unanswered after %0d cycles, first %s", model.unanswered.size(),
                       limit, model.unanswered.size() > 0 ? model.describe(model.unanswered[0]) : "none"));
        return;
      end
    end
  endtask

  // requests
  function bit [15:0] next_tag();
    tag_counter++;
    while (model.by_tag.exists(tag_counter))
      tag_counter++;
    return tag_counter;
  endfunction

  function void send(bit [127:0] word);
    request_queue.push_back(word);
  endfunction

  function void lookup(int ns, bit [31:0] lba);
    send(make_lookup(4'(ns), next_tag(), lba));
  endfunction

  function void cow(int ns, bit [31:0] lba);
    send(make_cow(4'(ns), next_tag(), lba));
  endfunction

  function void set_ns(int ns, bit valid, int version);
    send(make_set_ns(4'(ns), next_tag(), valid, 7'(version)));
  endfunction

  function void set_base(bit [3:0] select, bit [39:0] value);
    send(make_set_base(select, next_tag(), value));
  endfunction

  function void free_push(bit [25:0] pen);
    send(make_simple(OP_FREE_PUSH, next_tag(), pen));
  endfunction

  function void flush();
    send(make_simple(OP_FLUSH, next_tag(), 0));
  endfunction

  function void resume();
    send(make_simple(OP_RESUME, next_tag(), 0));
  endfunction

  // host software: versions, namespaces and map memory
  bit [127:0] host_version[int];
  bit host_ns_valid[16];
  int host_ns_newest[16];
  bit [25:0] next_pen = 26'h100;
  bit [27:0] next_child = 28'h10_0000;
  int unsigned host_depth = 0;
  bit [25:0] host_pushes[$];

  function void set_version(int version, bit [15:0] steps[$]);
    bit [127:0] entry = '0;
    foreach (steps[i])
      entry[16*i +: 16] = steps[i];
    host_version[version] = entry;
    send(make_set_ver(next_tag(), 0, 7'(version), entry[63:0]));
    send(make_set_ver(next_tag(), 1, 7'(version), entry[127:64]));
  endfunction

  function void set_namespace(int ns, int version);
    host_ns_valid[ns] = 1;
    host_ns_newest[ns] = version;
    set_ns(ns, 1, version);
  endfunction

  function bit [34:0] host_node_block(bit [27:0] node);
    bit [39:0] address = NODE_BASE + {7'd0, node, 5'd0};
    return address[39:5];
  endfunction

  function void host_put_node(bit [27:0] node);
    image.write(host_node_block(node), model.node_value(node), '1, 0);
  endfunction

  function void host_count(bit [25:0] pen, bit [15:0] value);
    model.counts[pen] = value;
    image.write16(COUNT_BASE + {13'd0, pen, 1'b0}, value);
  endfunction

  function bit [25:0] new_pen();
    next_pen++;
    return next_pen;
  endfunction

  function bit [25:0] new_pen_in_bank(int bank);
    next_pen++;
    while (next_pen[3:2] != 2'(bank))
      next_pen++;
    return next_pen;
  endfunction

  // a direct entry for lba in the tree of step, in the child node that covers it if there is one
  function bit host_direct(bit [15:0] step, bit [31:0] lba, bit [25:0] pen);
    bit [27:0] node = model.insert_node({112'd0, step}, lba);
    int index = model.lowest_free(node);
    int direct;
    int child;
    model.probe(node, lba, direct, child);
    if (index < 0 || direct >= 0)
      return 0;
    model.set_node_entry(node, index, direct_entry(lba, pen));
    host_put_node(node);
    host_count(pen, model.count_of(pen) + 1);
    return 1;
  endfunction

  // a child entry in the root for the group of lba, then a direct entry in the child
  function bit host_child(bit [15:0] step, bit [31:0] lba, bit [25:0] pen);
    bit [27:0] root = root_of(step, lba);
    int direct;
    int child;
    model.probe(root, lba, direct, child);
    if (direct >= 0)
      return 0;
    if (child < 0) begin
      int index = model.lowest_free(root);
      if (index < 0)
        return 0;
      next_child++;
      model.set_node_entry(root, index, child_entry(lba, next_child));
      host_put_node(root);
    end
    return host_direct(step, lba, pen);
  endfunction

  function bit host_mapping(bit [15:0] step, bit [31:0] lba, bit [25:0] pen, bit behind_child);
    if (behind_child)
      return host_child(step, lba, pen);
    return host_direct(step, lba, pen);
  endfunction

  function void host_fill_node(bit [27:0] node);
    for (int i = 0; i < 4; i++)
      if (!model.node_entry(node, i)[63]) begin
        bit [31:0] other = 32'hf000_0000 | 32'(next_pen);
        bit [25:0] pen = new_pen();
        model.set_node_entry(node, i, direct_entry(other, pen));
        host_count(pen, 1);
      end
    host_put_node(node);
  endfunction

  // free extents: whole blocks on the stack, the rest pushed
  function void host_free(int total, bit pushed = 0);
    bit [25:0] pens[$];
    for (int i = 0; i < total; i++)
      pens.push_back(new_pen());
    if (pushed) begin
      foreach (pens[i]) begin
        host_count(pens[i], 0);
        host_pushes.push_back(pens[i]);
      end
    end else begin
      host_free_list(pens);
    end
  endfunction

  function void host_free_list(bit [25:0] pens[$]);
    while (pens.size() >= 8) begin
      bit [255:0] block = '0;
      bit [39:0] address = FREE_BASE + 40'(host_depth) * 40'd32;
      for (int j = 0; j < 8; j++) begin
        block[32*j +: 26] = pens.pop_front();
        host_count(block[32*j +: 26], 0);
      end
      image.write(address[39:5], block, '1, 0);
      host_depth++;
    end
    foreach (pens[i]) begin
      host_count(pens[i], 0);
      host_pushes.push_back(pens[i]);
    end
  endfunction

  function int unsigned flushed_depth();
    bit [39:0] address = FREE_BASE - 40'd32;
    return image.read(address[39:5])[31:0];
  endfunction

  // configuration of an engine that is held, as after a reset or a flush
  task automatic configure();
    set_base(BASE_NODE, NODE_BASE);
    set_base(BASE_COUNT, COUNT_BASE);
    set_base(BASE_FREE, FREE_BASE);
    set_base(BASE_FREE_DEPTH, 40'(host_depth));
    foreach (host_version[version]) begin
      send(make_set_ver(next_tag(), 0, 7'(version), host_version[version][63:0]));
      send(make_set_ver(next_tag(), 1, 7'(version), host_version[version][127:64]));
    end
    for (int ns = 0; ns < 16; ns++)
      if (host_ns_valid[ns])
        set_ns(ns, 1, host_ns_newest[ns]);
    foreach (host_pushes[i])
      free_push(host_pushes[i]);
    host_pushes.delete();
    resume();
    wait_idle();
  endtask

  task automatic flush_and_check();
    wait_idle();
    flush();
    wait_idle();
    model.check_memory();
    take_flushed_free_list();
  endtask

  // the host picks up the free list as the flush left it and pushes the extents of the state block again
  function void take_flushed_free_list();
    host_depth = flushed_depth();
    foreach (model.parked[pen])
      host_pushes.push_back(pen);
  endfunction

  // after a reset with no finished flush the host rewrites the whole map from its own records
  bit [25:0] saved_free[$];

  function void save_free_list();
    saved_free.delete();
    foreach (model.free_set[pen])
      saved_free.push_back(pen);
  endfunction

  function void host_rewrite_map();
    foreach (image.written[block]) begin
      bit [39:0] address = {block, 5'd0};
      bit [39:0] offset = address - NODE_BASE;
      if (address >= NODE_BASE && offset < (40'd1 << 33) && !model.nodes.exists(offset[32:5]))
        image.write(block, '0, '1, 0);
    end
    image.written.delete();
    foreach (model.nodes[node])
      host_put_node(node);
    foreach (model.counts[pen])
      host_count(pen, model.counts[pen]);
    host_depth = 0;
    host_pushes.delete();
    host_free_list(saved_free);
  endfunction

  // resets
  // with carry the host puts its first access on the port while the reset is still asserted, so that it is
  // taken at the first edge with req_ready at 1
  function void carry_first_access(bit carry);
    reset_request_valid = carry;
    if (carry)
      reset_request = make_set_base(BASE_NODE, next_tag(), NODE_BASE);
  endfunction

  task automatic core_reset(int cycles = CORE_RESET_CYCLES, real phase = 0.3, bit carry = 0);
    save_free_list();
    #(phase * period_ns * 1ns);
    rst_core_n = 0;
    model.reset_core();
    carry_first_access(carry);
    tick(cycles);
    #(0.5 * period_ns * 1ns);
    rst_core_n = 1;
    reset_request_valid = 0;
  endtask

  task automatic mem_reset(int cycles = MEM_RESET_CYCLES, real phase = 0.3);
    #(phase * 1.25ns);
    rst_mem_n = 0;
    tick_mem(cycles);
    #(0.4 * 1.25ns);
    rst_mem_n = 1;
  endtask

  task automatic both_reset(real phase = 0.3, bit carry = 0);
    save_free_list();
    #(phase * period_ns * 1ns);
    rst_core_n = 0;
    rst_mem_n = 0;
    model.reset_core();
    carry_first_access(carry);
    fork
      tick(CORE_RESET_CYCLES);
      tick_mem(MEM_RESET_CYCLES);
    join
    #(0.37ns);
    rst_mem_n = 1;
    rst_core_n = 1;
    reset_request_valid = 0;
  endtask

  // first access after a core reset; returns the cycles until it was accepted
  task automatic access_after_core_reset(output longint wait_cycles);
    longint start = cycle;
    int unsigned accepted_before = model.accepted;
    if (!request_on_port)
      set_base(BASE_NODE, NODE_BASE);
    while (model.accepted == accepted_before && cycle - start < 4000)
      @(posedge clk_core);
    wait_cycles = cycle - start;
    if (model.accepted == accepted_before)
      fail("request port never became ready after the core reset");
  endtask

  task automatic recover_after_core_reset();
    longint wait_cycles;
    host_rewrite_map();
    access_after_core_reset(wait_cycles);
    $display("core reset: first request accepted %0d core cycles after the reset ended", wait_cycles);
    configure();
  endtask

  // standard map: namespaces over versions of several depths in every bank
  int lba_pool_size = 512;
  bit [31:0] lba_pool[$];
  int standard_ns_count = 6;

  function bit [31:0] pool_lba(int bank);
    bit [31:0] lba;
    do
      lba = {random.word()[31:12] & 20'h0_00ff, random.word()[11:0]};
    while (lba_bank(lba) != 2'(bank));
    return lba;
  endfunction

  function void build_standard_map();
    bit [15:0] steps[$];
    bit [15:0] base_step = make_step(0, 6);
    bit [15:0] v1 = make_step(1, 4);
    bit [15:0] v2 = make_step(2, 5);
    bit [15:0] v3 = make_step(3, 3);
    bit [15:0] v4 = make_step(4, 4);
    bit [15:0] v5 = make_step(5, 4);
    bit [15:0] v6 = make_step(6, 2);
    bit [15:0] v7 = make_step(7, 6);

    set_version(0, '{base_step});
    set_version(1, '{v1, base_step});
    set_version(4, '{v4, base_step});
    set_version(3, '{v3, v4, base_step});
    set_version(2, '{v2, v3, v4, base_step});
    set_version(5, '{v5, base_step});
    set_version(6, '{v6, v1, base_step});
    set_version(7, '{v7, v3, v4, base_step});
    set_namespace(0, 1);
    set_namespace(1, 2);
    set_namespace(2, 5);
    set_namespace(3, 6);
    set_namespace(4, 7);
    set_namespace(5, 0);

    lba_pool.delete();
    for (int i = 0; i < lba_pool_size; i++) begin
      bit [31:0] lba = pool_lba(i % 4);
      bit [25:0] pen;
      lba_pool.push_back(lba);
      // base map holds most, in the root or behind a child node
      if (random.percent(70)) begin
        if (random.percent(50))
          void'(host_direct(base_step, lba, new_pen()));
        else
          void'(host_child(base_step, lba, new_pen()));
      end
      if (random.percent(25))
        void'(host_direct(v4, lba, new_pen()));
      if (random.percent(20))
        void'(host_child(v3, lba, new_pen()));
      if (random.percent(30))
        void'(host_mapping(v1, lba, new_pen(), random.percent(50)));
      if (random.percent(30))
        void'(host_mapping(v2, lba, new_pen(), random.percent(50)));
      // a clone shares extents with namespace 0, at count 2
      pen = new_pen();
      if (random.percent(20) && host_direct(v1, lba, pen))
        void'(host_direct(v5, lba, pen));
      if (random.percent(15))
        void'(host_direct(v7, lba, new_pen()));
    end
  endfunction

  // start from reset with the map written and the engine running
  task automatic start_engine(int free_extents = 600, bit pushed = 0);
    host_free(free_extents, pushed);
    rst_core_n = 0;
    rst_mem_n = 0;
    tick(CORE_RESET_CYCLES + 8);
    #(0.31ns);
    rst_mem_n = 1;
    rst_core_n = 1;
    checking = 1;
    u_memory.checking = 1;
    configure();
  endtask

  // random traffic over the standard map
  int snapshot_next = 40;

  task automatic snapshot(int ns);
    bit [127:0] old = host_version[host_ns_newest[ns]];
    bit [15:0] steps[$];
    int version = snapshot_next++;
    steps.push_back(make_step(7'(version), 4'(random.below(7))));
    for (int i = 0; i < 7; i++)
      if (old[16*i + 15])
        steps.push_back(old[16*i +: 16]);
    set_version(version, steps);
    set_namespace(ns, version);
  endtask

  bit traffic_stop = 0;

  task automatic random_traffic(int count, int cow_percent, int snapshot_percent);
    for (int i = 0; i < count && !traffic_stop; i++) begin
      int ns = random.below(standard_ns_count);
      bit [31:0] lba = lba_pool[random.below(lba_pool.size())];
      int pick = random.below(1000);
      while (unsent() > 8)
        @(posedge clk_core);
      if (pick < 10 * cow_percent)
        cow(ns, lba);
      else if (pick < 10 * cow_percent + snapshot_percent && snapshot_next < 127)
        snapshot(ns);
      else if (pick < 10 * cow_percent + snapshot_percent + 4)
        free_push(new_pen());
      else if (pick < 10 * cow_percent + snapshot_percent + 6)
        lookup(random.below(16), lba);
      else if (pick < 10 * cow_percent + snapshot_percent + 7)
        send(make_simple(4'(3 + random.below(4)), next_tag(), 0));
      else if (pick < 10 * cow_percent + snapshot_percent + 8)
        set_base(4'(4 + random.below(12)), 40'(random.word()));
      else
        lookup(ns, lba);
    end
  endtask

  task automatic test_random();
    int rounds = 3;
    int per_round = 900;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("requests=%d", per_round));
    gap_percent = 10;
    rsp_ready_percent = 80;
    u_memory.read_jitter = 24;
    u_memory.ready_percent = 85;
    build_standard_map();
    start_engine(400);
    for (int round = 0; round < rounds; round++) begin
      random_traffic(per_round, 25, 6);
      flush_and_check();
      if (random.percent(50))
        host_free(16 + random.below(16));
      configure();
    end
    flush_and_check();
  endtask

  // sustained lookups: 90% of probes hit, two probes each
  task automatic test_workload();
    int warmup = 3000;
    int window = 10000;
    bit [15:0] hot_step = make_step(1, 12);
    bit [15:0] base_step = make_step(0, 4);
    bit [31:0] hot[$];
    bit [31:0] cold[$];
    int cold_next = 0;
    real lookups_per_kcycle;
    real refill;
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));

    set_version(0, '{base_step});
    set_version(1, '{hot_step, base_step});
    set_namespace(0, 1);

    // hot groups: four groups share each of 16 roots per bank
    for (int bank = 0; bank < 4; bank++) begin
      int slots = 0;
      for (int slot = 0; slot < 4096 && slots < 16; slot += 37) begin
        bit [31:0] probe_lba = {18'd0, 12'(slot), 2'd0};
        if (lba_bank(probe_lba) != 2'(bank))
          continue;
        slots++;
        for (int group = 0; group < 4; group++)
          for (int low = 0; low < 4; low++) begin
            bit [31:0] lba = {14'd0, 4'(group), 12'(slot), 2'(low)};
            if (host_child(hot_step, lba, new_pen()))
              hot.push_back(lba);
          end
      end
    end

    // cold groups: one lookup each, root and child both missing in the cache
    while (cold.size() < (warmup + window) / 8 + 200) begin
      bit [31:0] lba = {random.word()[31:18] | 14'h1, random.word()[17:2], 2'(random.below(4))};
      bit [27:0] root = root_of(hot_step, lba);
      if (model.nodes.exists(root))
        continue;
      if (host_child(hot_step, lba, new_pen()))
        cold.push_back(lba);
    end
    $display("workload map: %0d hot LBAs, %0d cold groups, %0d nodes", hot.size(), cold.size(),
             model.nodes.size());

    start_engine(64);
    window_start = cycle + longint'(warmup);
    window_end = window_start + longint'(window);
    fork
      while (cycle < window_end + 200) begin
        if (unsent() < 4) begin
          if (random.percent(10) && cold_next < cold.size())
            lookup(0, cold[cold_next++]);
          else
            lookup(0, hot[random.below(hot.size())]);
        end
        @(posedge clk_core);
      end
    join
    wait_idle();
    flush_and_check();

    lookups_per_kcycle = 1000.0 * window_lookups / window;
    refill = u_memory.reads == 0 ? 0 :
             1.0 * u_memory.read_cycles / u_memory.reads * 1.25 / period_ns + REFILL_ON_CHIP_CYCLES;
    $display("workload: %0d lookups in a window of %0d cycles, %0d reads, mean AR to R %0.1f clk_mem cycles",
             window_lookups, window, u_memory.reads,
             u_memory.reads == 0 ? 0.0 : 1.0 * u_memory.read_cycles / u_memory.reads);
    $display("workload: request port not ready in %0d cycles of the window, bench idle in %0d", window_stalled,
             window_idle);
    $display("FIGURE stress_lookups_per_kcycle %0d", int'($floor(lookups_per_kcycle)));
    $display("FIGURE stress_refill_cycles %0d", int'($floor(refill + 0.5)));
  endtask

  // sustained CoW writes, each replacing an entry of count 2
  task automatic test_cow();
    int warmup = 2000;
    int window = 8000;
    bit [15:0] step_a = make_step(1, 12);
    bit [15:0] step_b = make_step(2, 12);
    bit [15:0] base_step = make_step(0, 4);
    bit [31:0] lbas[$];
    int next = 0;
    real rate;
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));

    set_version(0, '{base_step});
    set_version(1, '{step_a, base_step});
    set_version(2, '{step_b, base_step});
    set_namespace(0, 1);
    set_namespace(1, 2);
    while (lbas.size() < (warmup + window) / 3 + 400) begin
      bit [31:0] lba = random.word();
      bit [25:0] pen = new_pen();
      if (model.walk(host_version[1], 1, lba).found)
        continue;
      if (host_direct(step_a, lba, pen)) begin
        if (host_direct(step_b, lba, pen))
          lbas.push_back(lba);
        else
          fail("cow map: clone root full");
      end
    end

    start_engine(600, 1);
    window_start = cycle + longint'(warmup);
    window_end = window_start + longint'(window);
    while (cycle < window_end + 100 && next < lbas.size()) begin
      if (unsent() < 4) begin
        cow(0, lbas[next++]);
        free_push(new_pen());
      end
      @(posedge clk_core);
    end
    if (next >= lbas.size())
      fail("cow run ran out of prepared LBAs before the window closed");
    wait_idle();
    flush_and_check();
    rate = 1000.0 * window_cows / window;
    $display("cow: %0d replacing writes in a window of %0d cycles, %0d in place, %0d inserted", window_cows,
             window, model.cow_in_place, model.cow_inserted);
    $display("cow: request port not ready in %0d cycles of the window, bench idle in %0d", window_stalled,
             window_idle);
    $display("FIGURE stress_cow_writes_per_kcycle %0d", int'($floor(rate)));
    if (rate < COW_RATE_FLOOR)
      fail($sformatf("CoW rate %0.1f per 1,000 cycles, below the floor of %0d", rate, COW_RATE_FLOOR));
  endtask

  // operating point of the rate runs, from the specification: hit ratios in percent of node probes and of
  // count-line accesses, walk probes per request and refill time in core cycles
  localparam real POINT_NODE_HIT_PCT = 90.0;
  localparam real POINT_PROBES = 2.0;
  localparam real POINT_REFILL_CYCLES = 290.0;
  localparam real POINT_COUNT_HIT_PCT = 82.5;

  // a lone refill then takes 290 core cycles, measured at the ports
  localparam int POINT_READ_LATENCY = 180;

  // Lines that a rate run keeps cached go to the sets below kept_sets and lines that it misses to the sets
  // above, in the node caches and the count caches alike, so that a miss never evicts a kept line.
  int unsigned kept_lines[4][256];
  int kept_sets = 128;
  int unsigned count_lines_taken[2];
  int unsigned free_pens_taken = 0;

  // walk probes of each LBA that a rate run sends, and what the window saw
  int point_probes_of[bit [31:0]];
  int unsigned point_probes = 0;
  int unsigned point_requests = 0;
  int unsigned point_node_reads = 0;
  int unsigned point_count_reads = 0;

  always @(posedge clk_mem)
    if (rst_mem_n && m_axi_arvalid && m_axi_arready && cycle >= window_start && cycle < window_end) begin
      if (m_axi_araddr >= NODE_BASE && m_axi_araddr < COUNT_BASE)
        point_node_reads++;
      else if (m_axi_araddr >= COUNT_BASE && m_axi_araddr < FREE_BASE - 40'd32)
        point_count_reads++;
    end

  always @(posedge clk_core)
    if (rst_core_n && checking && rsp_valid && rsp_ready && cycle >= window_start && cycle < window_end
        && point_probes_of.exists(rsp_data[31:0])) begin
      if (result_opcode(rsp_data) == OP_LOOKUP
          || (result_opcode(rsp_data) == OP_COW && result_status(rsp_data) == ST_MAPPED && !rsp_data[60])) begin
        point_probes += point_probes_of[rsp_data[31:0]];
        point_requests++;
      end
    end

  // the next child node number lands in a kept or a missed set of its bank
  function void place_child(int bank, bit kept);
    bit [27:0] node = next_child + 28'd1;
    bit [7:0] set = node_cache_set(node);
    while ((set < 8'(kept_sets)) != kept || (kept && kept_lines[bank][set] >= 2)) begin
      node++;
      set = node_cache_set(node);
    end
    next_child = node - 28'd1;
    if (kept)
      kept_lines[bank][set]++;
  endfunction

  // a root of a kept set with room left, or 0 if the slot does not qualify
  function bit take_kept_root(bit [15:0] step, bit [31:0] lba);
    bit [27:0] root = root_of(step, lba);
    bit [7:0] set = node_cache_set(root);
    int bank = lba_bank(lba);
    if (set >= 8'(kept_sets) || kept_lines[bank][set] >= 2 || model.nodes.exists(root))
      return 0;
    kept_lines[bank][set]++;
    return 1;
  endfunction

  // a group under a root of its own, both in missed sets, that nothing else uses
  function bit [31:0] missed_group(bit [15:0] step);
    forever begin
      bit [31:0] lba = {random.word()[31:18] | 14'h1, random.word()[17:2], 2'd0};
      bit [27:0] root = root_of(step, lba);
      bit [7:0] set = node_cache_set(root);
      if (set < 8'(kept_sets) || model.nodes.exists(root))
        continue;
      place_child(lba_bank(lba), 0);
      return lba;
    end
  endfunction

  // first PEN of a fresh count line; the line's bank turns with every call
  function bit [25:0] count_line_pen(bit kept);
    int unsigned index = count_lines_taken[kept]++;
    int unsigned line = index / 4;
    int unsigned sets = kept ? kept_sets : 256 - kept_sets;
    bit [21:0] number = 22'h1_0000 + 22'((line / sets) * 256 + line % sets + (kept ? 0 : kept_sets));
    return {number, 2'(index % 4), 2'd0};
  endfunction

  // free extents in order, four to a count line, all in missed count sets
  function bit [25:0] next_free_pen();
    int unsigned index = free_pens_taken++;
    int unsigned line = index / 16;
    int unsigned sets = 256 - kept_sets;
    bit [21:0] number = 22'h2_0000 + 22'((line / sets) * 256 + line % sets + kept_sets);
    return {number, 4'(index % 16)};
  endfunction

  function void shuffle_lbas(ref bit [31:0] lbas[$]);
    for (int i = lbas.size() - 1; i > 0; i--) begin
      int j = random.below(i + 1);
      bit [31:0] swap = lbas[i];
      lbas[i] = lbas[j];
      lbas[j] = swap;
    end
  endfunction

  // hit ratios must lie within one point of the stated ones, other figures within 1%
  function void check_point(string name, real measured, real stated, bit ratio);
    real margin = ratio ? 1.0 : stated / 100.0;
    if (measured > stated + margin || measured < stated - margin)
      fail($sformatf("%s %0.2f is off the operating point %0.2f by more than %0.2f", name, measured, stated,
                     margin));
  endfunction

  // lone lookups whose root and child are both missed
  bit [31:0] refill_lbas[$];

  function void add_refill_lbas(bit [15:0] step);
    while (refill_lbas.size() < 9) begin
      bit [31:0] lba = missed_group(step);
      if (host_child(step, lba, new_pen()))
        refill_lbas.push_back(lba);
    end
  endfunction

  // Two missed lines add two refills to a lone lookup. Half the difference from the same lookup with its
  // lines cached, the median of nine, is the refill time with the probe that follows the fill.
  task automatic measure_refill(output real refill);
    real samples[$];
    foreach (refill_lbas[i]) begin
      int cold;
      int warm;
      tick(4);
      lookup(0, refill_lbas[i]);
      wait_idle();
      cold = int'(rsp_rise_cycle - last_accept_cycle);
      tick(4);
      lookup(0, refill_lbas[i]);
      wait_idle();
      warm = int'(rsp_rise_cycle - last_accept_cycle);
      samples.push_back((cold - warm) / 2.0);
    end
    samples.sort();
    refill = samples[4];
    $display("refill: %0.1f core cycles, %0.1f to %0.1f over nine lone lookups, memory latency %0d clk_mem cycles",
             refill, samples[0], samples[8], u_memory.read_latency);
  endtask

  // lookups at the operating point: every lookup takes a child entry of the newest root and then the
  // child, and one in ten goes to a group whose root and child are both missed
  task automatic test_lookup_rate();
    int warmup = 2000;
    int window = 8000;
    bit [15:0] step = make_step(1, 12);
    bit [15:0] base_step = make_step(0, 4);
    bit [31:0] hot[$];
    bit [31:0] cold[$];
    int cold_next = 0;
    int cold_slot;
    int sent_in_ten = 0;
    real rate;
    real node_hits;
    real probes;
    real refill;
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));

    set_version(0, '{base_step});
    set_version(1, '{step, base_step});
    set_namespace(0, 1);

    // kept groups: 16 roots a bank with four children each
    for (int bank = 0; bank < 4; bank++) begin
      int roots = 0;
      for (int slot = 0; slot < 4096 && roots < 16; slot++) begin
        bit [31:0] first = {18'd0, 12'(slot), 2'd0};
        if (lba_bank(first) != 2'(bank) || !take_kept_root(step, first))
          continue;
        roots++;
        for (int group = 0; group < 4; group++) begin
          place_child(bank, 1);
          for (int low = 0; low < 4; low++) begin
            bit [31:0] lba = {14'd0, 4'(group), 12'(slot), 2'(low)};
            if (host_child(step, lba, new_pen()))
              hot.push_back(lba);
          end
        end
      end
    end

    while (cold.size() < (warmup + window) / 10 + 200) begin
      bit [31:0] lba = missed_group(step);
      lba[1:0] = 2'(random.below(4));
      if (host_child(step, lba, new_pen()))
        cold.push_back(lba);
    end
    add_refill_lbas(step);
    foreach (hot[i])
      point_probes_of[hot[i]] = model.walk(host_version[1], 2, hot[i]).probes;
    foreach (cold[i])
      point_probes_of[cold[i]] = model.walk(host_version[1], 2, cold[i]).probes;
    $display("lookup_rate map: %0d kept LBAs, %0d missed groups, %0d nodes", hot.size(), cold.size(),
             model.nodes.size());

    u_memory.read_latency = POINT_READ_LATENCY;
    start_engine(0);
    measure_refill(refill);
    shuffle_lbas(hot);
    foreach (hot[i])
      lookup(0, hot[i]);
    wait_idle(100_000);

    window_start = cycle + longint'(warmup);
    window_end = window_start + longint'(window);
    cold_slot = random.below(10);
    while (cycle < window_end + 200) begin
      if (unsent() < 4) begin
        if (sent_in_ten == cold_slot && cold_next < cold.size())
          lookup(0, cold[cold_next++]);
        else
          lookup(0, hot[random.below(hot.size())]);
        sent_in_ten++;
        if (sent_in_ten == 10) begin
          sent_in_ten = 0;
          cold_slot = random.below(10);
        end
      end
      @(posedge clk_core);
    end
    if (cold_next >= cold.size())
      fail("lookup rate run ran out of missed groups before the window closed");
    wait_idle();
    flush_and_check();

    rate = 1000.0 * window_lookups / window;
    probes = point_requests == 0 ? 0.0 : 1.0 * point_probes / point_requests;
    node_hits = point_probes == 0 ? 0.0 : 100.0 * (1.0 - 1.0 * point_node_reads / point_probes);
    $display("lookup_rate: %0d lookups in a window of %0d cycles, %0d probes, %0d node reads", window_lookups,
             window, point_probes, point_node_reads);
    $display("lookup_rate: request port not ready in %0d cycles of the window, bench idle in %0d",
             window_stalled, window_idle);
    $display("FIGURE lookups_per_kcycle %0d", int'($floor(rate)));
    $display("FIGURE lookup_node_hit_pct %0.1f", node_hits);
    $display("FIGURE lookup_probes %0.2f", probes);
    $display("FIGURE lookup_refill_cycles %0d", int'($floor(refill + 0.5)));
    check_point("node hits per probe", node_hits, POINT_NODE_HIT_PCT, 1);
    check_point("probes per lookup", probes, POINT_PROBES, 0);
    check_point("refill cycles", refill, POINT_REFILL_CYCLES, 0);
  endtask

  // CoW writes at the operating point, each replacing an entry of count 2. A child node holds four
  // entries, and a write uses one of them, so the run writes one LBA of each kept group before the window,
  // which brings in its root, its child and the count line of its four extents.
  // Every write takes two request transfers, the write and its free push, so the run can send at most one
  // write every two cycles. The kept groups are sized for that rate over the whole run, and they need
  // three quarters of the sets of each cache for it. A miss still lands only in the sets left over.
  task automatic test_cow_rate();
    int warmup = 1000;
    int window = 6000;
    int sends_most;
    int roots_per_bank;
    bit [15:0] step_a = make_step(1, 12);
    bit [15:0] step_b = make_step(2, 12);
    bit [15:0] base_step = make_step(0, 4);
    bit [31:0] first[$];
    bit [31:0] hot[$];
    bit [31:0] cold[$];
    int hot_next = 0;
    int cold_next = 0;
    int cold_slot;
    int sent_in_ten = 0;
    real rate;
    real node_hits;
    real count_hits;
    real probes;
    real refill;
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    sends_most = (warmup + window + 100) / 2 + 4;
    roots_per_bank = (sends_most * 9 / 10 + 47) / 48 + 1;
    kept_sets = 192;

    set_version(0, '{base_step});
    set_version(1, '{step_a, base_step});
    set_version(2, '{step_b, base_step});
    set_namespace(0, 1);
    set_namespace(1, 2);

    // kept groups: roots of four children each in every bank, the clone mapping the same extents
    for (int bank = 0; bank < 4; bank++) begin
      bit [11:0] roots[$];

      // the roots take their sets before the children fill the rest
      for (int slot = 0; slot < 4096 && roots.size() < roots_per_bank; slot++) begin
        bit [31:0] lba0 = {18'd0, 12'(slot), 2'd0};
        if (lba_bank(lba0) == 2'(bank) && take_kept_root(step_a, lba0))
          roots.push_back(12'(slot));
      end
      if (roots.size() < roots_per_bank)
        fail($sformatf("cow rate map: %0d kept roots in bank %0d, %0d needed", roots.size(), bank,
                       roots_per_bank));

      foreach (roots[root]) begin
        bit [11:0] slot = roots[root];
        for (int group = 0; group < 4; group++) begin
          bit [25:0] pen = count_line_pen(1);
          place_child(bank, 1);
          for (int low = 0; low < 4; low++) begin
            bit [31:0] lba = {14'd0, 4'(group), 12'(slot), 2'(low)};
            if (!host_child(step_a, lba, pen + 26'(low)) || !host_child(step_b, lba, pen + 26'(low)))
              fail("cow rate map: no room for a kept entry");
            else if (low == 0)
              first.push_back(lba);
            else
              hot.push_back(lba);
          end
        end
      end
    end

    while (cold.size() < sends_most / 10 + 8) begin
      bit [31:0] lba = missed_group(step_a);
      bit [25:0] pen = count_line_pen(0);
      if (host_child(step_a, lba, pen) && host_child(step_b, lba, pen))
        cold.push_back(lba);
    end
    add_refill_lbas(step_a);
    shuffle_lbas(hot);
    foreach (hot[i])
      point_probes_of[hot[i]] = model.walk(host_version[1], 2, hot[i]).probes;
    foreach (cold[i])
      point_probes_of[cold[i]] = model.walk(host_version[1], 2, cold[i]).probes;
    $display("cow_rate map: %0d kept groups, %0d missed groups, %0d nodes", first.size(), cold.size(),
             model.nodes.size());

    for (int i = 0; i < 600; i++) begin
      bit [25:0] pen = next_free_pen();
      host_count(pen, 0);
      host_pushes.push_back(pen);
    end
    u_memory.read_latency = POINT_READ_LATENCY;
    start_engine(0);
    measure_refill(refill);
    shuffle_lbas(first);
    foreach (first[i]) begin
      cow(0, first[i]);
      free_push(next_free_pen());
    end
    wait_idle(100_000);

    window_start = cycle + longint'(warmup);
    window_end = window_start + longint'(window);
    cold_slot = random.below(10);
    while (cycle < window_end + 100 && hot_next < hot.size()) begin
      if (unsent() < 4) begin
        if (sent_in_ten == cold_slot && cold_next < cold.size())
          cow(0, cold[cold_next++]);
        else
          cow(0, hot[hot_next++]);
        free_push(next_free_pen());
        sent_in_ten++;
        if (sent_in_ten == 10) begin
          sent_in_ten = 0;
          cold_slot = random.below(10);
        end
      end
      @(posedge clk_core);
    end
    if (hot_next >= hot.size() || cold_next >= cold.size())
      fail("cow rate run ran out of prepared LBAs before the window closed");
    wait_idle();
    flush_and_check();

    rate = 1000.0 * window_cows / window;
    probes = point_requests == 0 ? 0.0 : 1.0 * point_probes / point_requests;
    node_hits = point_probes == 0 ? 0.0 : 100.0 * (1.0 - 1.0 * point_node_reads / point_probes);
    count_hits = point_requests == 0 ? 0.0 : 100.0 * (1.0 - 0.5 * point_count_reads / point_requests);
    $display("cow_rate: %0d replacing writes in a window of %0d cycles, %0d probes, %0d node reads, %0d count reads",
             window_cows, window, point_probes, point_node_reads, point_count_reads);
    $display("cow_rate: request port not ready in %0d cycles of the window, bench idle in %0d", window_stalled,
             window_idle);
    $display("FIGURE cow_writes_per_kcycle %0d", int'($floor(rate)));
    $display("FIGURE cow_node_hit_pct %0.1f", node_hits);
    $display("FIGURE cow_count_hit_pct %0.1f", count_hits);
    $display("FIGURE cow_probes %0.2f", probes);
    $display("FIGURE cow_refill_cycles %0d", int'($floor(refill + 0.5)));
    check_point("node hits per probe", node_hits, POINT_NODE_HIT_PCT, 1);
    check_point("count hits per access", count_hits, POINT_COUNT_HIT_PCT, 1);
    check_point("probes per write", probes, POINT_PROBES, 0);
    check_point("refill cycles", refill, POINT_REFILL_CYCLES, 0);
  endtask

  // CoW streams: every written LBA is a direct entry of a newest root and shares its PEN with one other
  // LBA (count 2). An old count line holds one LBA of count 1 and three such pairs, in a bank drawn at
  // random. Roots and old count lines are cached before the stream, and the old lines take the count
  // sets below 128, the free extents those above. The rate is taken over the middle three quarters of
  // the results, which leaves out the pipeline filling and draining.
  localparam int STREAM_RATE_FLOOR = 245;

  int stream_index = 0;
  real stream_rate;
  bit stream_recording = 0;
  longint stream_result_cycles[$];
  bit [31:0] stream_written[$];
  bit [31:0] stream_singles[$];
  bit [31:0] stream_roots[$];
  bit [25:0] stream_free[$];
  int stream_lines_in_bank[4];

  always @(posedge clk_core)
    if (rst_core_n && checking && stream_recording && rsp_valid && rsp_ready
        && result_opcode(rsp_data) == OP_COW && result_status(rsp_data) == ST_MAPPED && !rsp_data[60])
      stream_result_cycles.push_back(cycle);

  // Each stream of a run has its own version, PENs and cache placement, and starts from a reset with
  // the map that memory holds after the last flush and an empty free list.
  function void stream_map(int writes, int free_total);
    bit [6:0] version = 7'(10 + stream_index);
    bit [15:0] step = make_step(version, 12);
    bit [15:0] base_step = make_step(0, 4);
    int lines = (writes + 2) / 3;
    bit [31:0] slots[$];
    bit [31:0] partners[$];

    model.reset_core();
    host_depth = 0;
    host_pushes.delete();
    foreach (kept_lines[bank, set])
      kept_lines[bank][set] = 0;
    stream_written.delete();
    stream_singles.delete();
    stream_roots.delete();
    stream_free.delete();
    stream_lines_in_bank = '{default: 0};
    window_start = -1;
    window_end = -1;
    point_node_reads = 0;
    point_count_reads = 0;
    window_stalled = 0;
    window_idle = 0;

    // configure() sends the tables once the engine has been reset
    host_version[0] = {112'd0, base_step};
    host_version[version] = {96'd0, base_step, step};
    host_ns_valid[0] = 1;
    host_ns_newest[0] = version;

    // The written and count-1 LBAs fill roots that stay cached, at most two to a node set. The roots of
    // one version reach a quarter of the sets of a bank, 128 roots, so the other LBA of each pair goes
    // to a root that the stream never reads.
    for (int slot = 0; slot < 4096; slot++) begin
      bit [31:0] lba = {18'd0, 12'(slot), 2'd0};
      bit [7:0] set = node_cache_set(root_of(step, lba));
      int bank = lba_bank(lba);
      if (kept_lines[bank][set] < 2 && slots.size() < 4 * lines) begin
        kept_lines[bank][set]++;
        stream_roots.push_back(lba);
        for (int low = 0; low < 4; low++)
          slots.push_back(lba | 32'(low));
      end else begin
        for (int low = 0; low < 4; low++)
          partners.push_back(lba | 32'(low));
      end
    end
    if (slots.size() < 4 * lines || partners.size() < 3 * lines)
      fail($sformatf("stream map: %0d LBAs in cached roots and %0d in others, %0d and %0d needed", slots.size(),
                     partners.size(), 4 * lines, 3 * lines));
    shuffle_lbas(slots);

    // old count lines
    for (int line = 0; line < lines && slots.size() >= 4 && partners.size() >= 3; line++) begin
      int bank = random.below(4);
      int unsigned index = stream_lines_in_bank[bank]++;
      bit [21:0] number = 22'h3_0000 + 22'(stream_index * 'h1000 + (index / 128) * 256 + index % 128);
      bit [25:0] pen = {number, 2'(bank), 2'd0};
      if (index >= 256)
        fail($sformatf("stream map: %0d old count lines in bank %0d", index + 1, bank));
      stream_singles.push_back(slots[0]);
      void'(host_direct(step, slots.pop_front(), pen));
      for (int lane = 1; lane < 4; lane++) begin
        stream_written.push_back(slots[0]);
        void'(host_direct(step, slots.pop_front(), pen + 26'(lane)));
        void'(host_direct(step, partners.pop_front(), pen + 26'(lane)));
      end
    end
    while (stream_written.size() > writes)
      void'(stream_written.pop_back());

    // free extents, 16 consecutive PENs at a time
    for (int i = 0; i < free_total; i++) begin
      int line = i / 16;
      bit [21:0] number = 22'h4_0000 + 22'(stream_index * 'h1000 + (line / 128) * 256 + 128 + line % 128);
      bit [25:0] pen = {number, 4'(i % 16)};
      host_count(pen, 0);
      stream_free.push_back(pen);
    end
    $display("stream map: %0d roots, old count lines in banks 0 to 3: %0d %0d %0d %0d, %0d writes",
             stream_roots.size(), stream_lines_in_bank[0], stream_lines_in_bank[1], stream_lines_in_bank[2],
             stream_lines_in_bank[3], stream_written.size());
  endfunction

  // Scattered streams: a version of 8 root bits, four LBAs of four groups on each root slot of every
  // bank, old count lines each in a random bank and count set, and free extents in blocks of 16
  // consecutive PENs at random places.
  function void scattered_map(int writes, int free_total);
    bit [6:0] version = 7'(10 + stream_index);
    bit [15:0] step = make_step(version, 8);
    bit [15:0] base_step = make_step(0, 4);
    int lines = (writes + 2) / 3;
    int on_slot[4][256];
    bit [31:0] lbas[$];
    bit taken[bit [23:0]];

    model.reset_core();
    host_depth = 0;
    host_pushes.delete();
    stream_written.delete();
    stream_singles.delete();
    stream_roots.delete();
    stream_free.delete();
    stream_lines_in_bank = '{default: 0};
    window_start = -1;
    window_end = -1;
    point_node_reads = 0;
    point_count_reads = 0;
    window_stalled = 0;
    window_idle = 0;

    host_version[0] = {112'd0, base_step};
    host_version[version] = {96'd0, base_step, step};
    host_ns_valid[0] = 1;
    host_ns_newest[0] = version;

    // roots and their LBAs
    for (int group = 0; group < 8192 && lbas.size() < 4096; group++) begin
      bit [31:0] lba = {group[29:0], 2'(random.below(4))};
      int bank = lba_bank(lba);
      int slot = int'(root_of(step, lba) & 28'hff);
      if (on_slot[bank][slot] >= 4)
        continue;
      if (on_slot[bank][slot] == 0)
        stream_roots.push_back(lba);
      on_slot[bank][slot]++;
      lbas.push_back(lba);
    end
    if (lbas.size() < 7 * lines)
      fail($sformatf("scattered map: %0d LBAs on the roots, %0d needed", lbas.size(), 7 * lines));
    shuffle_lbas(lbas);

    // old count lines: one count-1 LBA and three PENs of two LBAs each
    for (int line = 0; line < lines && lbas.size() >= 7; line++) begin
      int bank = random.below(4);
      bit [21:0] number;
      bit [25:0] pen;
      do
        number = 22'h20_0000 + 22'(stream_index * 'h1000 + random.below('h1000));
      while (taken.exists({number, 2'(bank)}));
      taken[{number, 2'(bank)}] = 1;
      stream_lines_in_bank[bank]++;
      pen = {number, 2'(bank), 2'd0};
      stream_singles.push_back(lbas[0]);
      void'(host_direct(step, lbas.pop_front(), pen));
      for (int lane = 1; lane < 4; lane++) begin
        stream_written.push_back(lbas[0]);
        void'(host_direct(step, lbas.pop_front(), pen + 26'(lane)));
        void'(host_direct(step, lbas.pop_front(), pen + 26'(lane)));
      end
    end
    shuffle_lbas(stream_written);
    while (stream_written.size() > writes)
      void'(stream_written.pop_back());

    // free extents
    taken.delete();
    for (int block = 0; block < (free_total + 15) / 16; block++) begin
      bit [21:0] number;
      do
        number = 22'h30_0000 + 22'(stream_index * 'h1000 + random.below('h1000));
      while (taken.exists({2'd0, number}));
      taken[{2'd0, number}] = 1;
      for (int i = 0; i < 16 && stream_free.size() < free_total; i++) begin
        bit [25:0] pen = {number, 4'(i)};
        host_count(pen, 0);
        stream_free.push_back(pen);
      end
    end
    $display("scattered map: %0d roots, old count lines in banks 0 to 3: %0d %0d %0d %0d, %0d writes",
             stream_roots.size(), stream_lines_in_bank[0], stream_lines_in_bank[1], stream_lines_in_bank[2],
             stream_lines_in_bank[3], stream_written.size());
  endfunction

  // start held, push the free extents, resume and bring in the roots and old count lines
  task automatic stream_start(int pushed);
    repeat (pushed)
      host_pushes.push_back(stream_free.pop_front());
    u_memory.read_latency = POINT_READ_LATENCY;

    // the reset of a later stream must not fall on an edge of either clock
    #(0.3 * period_ns * 1ns);
    while ((longint'($realtime / 1ps) - mem_phase_ps) % 625 < 40 || (longint'($realtime / 1ps) - mem_phase_ps) % 625 > 585)
      #(50ps);
    start_engine(0);
    foreach (stream_roots[i])
      lookup(0, stream_roots[i]);
    foreach (stream_singles[i])
      cow(0, stream_singles[i]);
    wait_idle(100_000);
  endtask

  task automatic stream_run(string name, bit push_each);
    int total;
    int first;
    int last;
    real rate;
    stream_rate = 0.0;
    stream_result_cycles.delete();
    stream_recording = 1;
    window_start = cycle;
    window_end = cycle + 1_000_000;
    foreach (stream_written[i]) begin
      while (unsent() >= 4)
        @(posedge clk_core);
      cow(0, stream_written[i]);
      if (push_each)
        free_push(stream_free.pop_front());
      @(posedge clk_core);
    end
    wait_idle(100_000);
    window_end = cycle;
    stream_recording = 0;
    stream_index++;

    total = stream_result_cycles.size();
    if (total != stream_written.size())
      fail($sformatf("%s: %0d of %0d writes replaced their entry", name, total, stream_written.size()));
    if (total < 16) begin
      fail($sformatf("%s: %0d results, too few to measure", name, total));
      return;
    end
    first = total / 8;
    last = total - 1 - total / 8;
    rate = 1000.0 * (last - first) / (stream_result_cycles[last] - stream_result_cycles[first]);
    stream_rate = rate;
    $display("%s: results %0d to %0d of %0d in cycles %0d to %0d, %0d node reads, %0d count reads", name, first,
             last, total, stream_result_cycles[first], stream_result_cycles[last], point_node_reads,
             point_count_reads);
    $display("%s: request port not ready in %0d of %0d cycles, bench idle in %0d", name, window_stalled,
             window_end - window_start, window_idle);
    $display("FIGURE cow_writes_per_kcycle %0d", int'($floor(rate)));
    if (rate < STREAM_RATE_FLOOR)
      fail($sformatf("%s: CoW rate %0.1f per 1,000 cycles, below %0d", name, rate, STREAM_RATE_FLOOR));
    flush_and_check();
  endtask

  // free extents from the free stack: the ring spills down to 768 while held
  task automatic test_cow_stack();
    stream_map(1500, 1564);
    stream_start(1564);
    stream_run("cow_stack", 0);
  endtask

  // a free push after each write, 200 free extents in the ring at the start
  task automatic test_cow_push();
    stream_map(1500, 1700);
    stream_start(200);
    stream_run("cow_push", 1);
  endtask

  // free extents in the ring only, below the spill point
  task automatic test_cow_ring();
    stream_map(740, 752);
    stream_start(752);
    stream_run("cow_ring", 0);
  endtask

  // scattered streams, 52 placements a run unless +placements=N
  task automatic test_cow_scattered(bit push_each, int placements = 52);
    real lowest = 1.0e9;
    void'($value$plusargs("placements=%d", placements));
    // each placement runs about 20,000 cycles
    if (watchdog_end < cycle + 40_000 * placements)
      watchdog_end = cycle + 40_000 * placements;
    for (int placement = 0; placement < placements; placement++) begin
      scattered_map(1500, push_each ? 1700 : 1564);
      u_memory.write_latency = 24;
      u_memory.write_jitter = 16;
      stream_start(push_each ? 200 : 1564);
      // writes are answered as late as reads in the window
      u_memory.write_latency = POINT_READ_LATENCY;
      u_memory.write_jitter = 0;
      stream_run(push_each ? "cow_scattered_push" : "cow_scattered_stack", push_each);
      lowest = stream_rate < lowest ? stream_rate : lowest;
    end
    $display("cow_scattered: lowest rate of %0d placements", placements);
    $display("FIGURE cow_writes_per_kcycle %0d", int'($floor(lowest)));
  endtask

  // The bench takes twelve runs at most, so one run takes the operating point, the three streams and
  // one placement of each scattered stream in turn. Sign-off reads the last figure of a run, so the run
  // ends with the lowest of the six rates.
  task automatic test_cow_rates();
    real lowest;
    test_cow_rate();
    lowest = 1000.0 * window_cows / (window_end - window_start);
    test_cow_stack();
    lowest = stream_rate < lowest ? stream_rate : lowest;
    test_cow_push();
    lowest = stream_rate < lowest ? stream_rate : lowest;
    test_cow_ring();
    lowest = stream_rate < lowest ? stream_rate : lowest;
    test_cow_scattered(1, 1);
    lowest = stream_rate < lowest ? stream_rate : lowest;
    test_cow_scattered(0, 1);
    lowest = stream_rate < lowest ? stream_rate : lowest;
    $display("cow_rates: lowest rate of the operating point and the five streams");
    $display("FIGURE cow_writes_per_kcycle %0d", int'($floor(lowest)));
  endtask

  // refill level: after RESUME with 100 blocks on the stack and an empty ring, the free list reads
  // blocks until it holds 256 PENs, counting blocks in flight, which a flush writes back as 32 blocks
  task automatic test_refill_level();
    longint first_reads;
    longint first_writes;
    int reads;
    int written;
    build_standard_map();
    first_reads = u_memory.source_reads[4];
    start_engine(800);
    tick(3000);
    reads = int'(u_memory.source_reads[4] - first_reads);
    $display("refill_level: %0d blocks read of %0d on the stack", reads, 100);
    if (reads != 32)
      fail($sformatf("refill_level: %0d blocks read after RESUME, 32 expected", reads));
    first_writes = u_memory.source_writes[4];
    flush_and_check();
    // the state block is the flush's last free-list write
    written = int'(u_memory.source_writes[4] - first_writes) - 1;
    $display("refill_level: the flush writes %0d blocks of the ring, depth %0d", written, flushed_depth());
    if (written != 32)
      fail($sformatf("refill_level: the flush writes %0d blocks of the ring, 32 expected", written));
  endtask

  // newest-version hits, one at a time, after the lines are warm
  task automatic test_latency();
    bit [15:0] step = make_step(1, 4);
    bit [15:0] base_step = make_step(0, 4);
    bit [31:0] targets[$];
    int probes[$];
    int worst = 0;
    int worst_by[2][4];
    bit [31:0] wide;

    set_version(0, '{base_step});
    set_version(1, '{step, base_step});
    set_namespace(0, 1);
    for (int bank = 0; bank < 4; bank++)
      for (int kind = 0; kind < 2; kind++)
        for (int copy = 0; copy < 3; copy++) begin
          bit placed = 0;
          while (!placed) begin
            bit [31:0] lba = pool_lba(bank);
            if (model.walk(host_version[1], 2, lba).found)
              continue;
            placed = kind == 0 ? host_direct(step, lba, new_pen()) : host_child(step, lba, new_pen());
            if (placed) begin
              targets.push_back(lba);
              probes.push_back(kind + 1);
            end
          end
        end
    wide = high_pen_map();
    alias_pen_map();
    start_engine(32);

    foreach (targets[i]) begin
      lookup(0, targets[i]);
      wait_idle();
    end
    for (int round = 0; round < 3; round++)
      foreach (targets[i]) begin
        int latency;
        walk_t outcome = model.walk(host_version[1], 2, targets[i]);
        wait_idle();
        tick(4);
        lookup(0, targets[i]);
        wait_idle();
        latency = int'(rsp_rise_cycle - last_accept_cycle);
        if (outcome.probes != probes[i] || outcome.step != 0)
          fail("latency map: target is not a newest-version hit of the planned depth");
        if (latency > worst)
          worst = latency;
        if (latency > worst_by[probes[i] - 1][lba_bank(targets[i])])
          worst_by[probes[i] - 1][lba_bank(targets[i])] = latency;
      end
    for (int bank = 0; bank < 4; bank++)
      $display("latency bank %0d: one probe %0d cycles, two probes %0d cycles", bank, worst_by[0][bank],
               worst_by[1][bank]);
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst == 0)
      fail("no hit latency was measured");

    high_pen_writes(wide);
    alias_pen_writes();
    node_rewrite();
  endtask

  // wide root slots behind a snapshot, and count lines of PENs with high bits set
  bit [31:0] high_pen_lbas[$];

  function automatic bit [31:0] high_pen_map();
    bit [15:0] base_step = make_step(0, 4);
    bit [15:0] wide_step = make_step(20, 12);
    bit [15:0] top_step = make_step(21, 4);
    bit [15:0] clone_step = make_step(22, 4);
    bit [25:0] pens[4] = '{26'h080010, 26'h0f0010, 26'h0d0010, 26'h0a0010};
    bit [31:0] lba;

    set_version(20, '{wide_step, base_step});
    set_version(21, '{top_step, wide_step, base_step});
    set_version(22, '{clone_step, base_step});
    set_namespace(14, 21);
    set_namespace(15, 22);

    // slot bit 9 set (lba[11]) in bank 0, mapped in the wide version only
    lba = 32'h0000_0808;
    void'(host_direct(wide_step, lba, new_pen()));
    void'(host_direct(wide_step, lba | 32'h0000_0200, new_pen()));

    // entries of count 2 shared with a clone, all in one count set of bank 0
    high_pen_lbas.delete();
    foreach (pens[i]) begin
      bit [31:0] candidate;
      do
        candidate = pool_lba(0);
      while (model.walk(host_version[21], 3, candidate).found || model.walk(host_version[22], 2, candidate).found
             || !host_direct(top_step, candidate, pens[i]));
      void'(host_direct(clone_step, candidate, pens[i]));
      high_pen_lbas.push_back(candidate);
    end
    return lba;
  endfunction

  task automatic high_pen_writes(bit [31:0] wide);
    lookup(14, wide);
    lookup(14, wide | 32'h0000_0200);
    wait_idle();
    foreach (high_pen_lbas[i]) begin
      cow(14, high_pen_lbas[i]);
      wait_idle();
    end
    foreach (high_pen_lbas[i]) begin
      lookup(14, high_pen_lbas[i]);
      lookup(15, high_pen_lbas[i]);
    end
    flush_and_check();
  endtask

  // count lines that differ only in PEN bit 19, two of count 1 and two of count 2, all in one count set of bank 0
  bit [25:0] alias_pens[4] = '{26'h280350, 26'h2a0350, 26'h220350, 26'h200350};
  bit [31:0] alias_lbas[$];

  function automatic void alias_pen_map();
    bit [15:0] top_step = make_step(21, 4);
    bit [15:0] clone_step = make_step(22, 4);

    alias_lbas.delete();
    foreach (alias_pens[i]) begin
      bit [31:0] candidate;
      do
        candidate = pool_lba(i % 4);
      while (model.walk(host_version[21], 3, candidate).found || model.walk(host_version[22], 2, candidate).found
             || !host_direct(top_step, candidate, alias_pens[i]));
      if (alias_pens[i][19] == 0 && !host_direct(clone_step, candidate, alias_pens[i]))
        fail("alias map: clone root full");
      alias_lbas.push_back(candidate);
    end
  endfunction

  // the writes at count 1 go first, because a count line filed under the tag of its alias would then let a
  // write at count 2 complete in place
  task automatic alias_pen_writes();
    configure();
    foreach (alias_lbas[i]) begin
      cow(14, alias_lbas[i]);
      wait_idle();
    end
    foreach (alias_lbas[i]) begin
      lookup(14, alias_lbas[i]);
      lookup(15, alias_lbas[i]);
    end
    flush_and_check();
    configure();
  endtask

  // node cache set: the node number folded by XOR in pieces of eight bits
  function automatic bit [7:0] node_cache_set(bit [27:0] node);
    bit [7:0] set = '0;
    for (int low = 0; low < 28; low += 8)
      set ^= 8'(node >> low);
    return set;
  endfunction

  // a root made dirty, evicted, written again and evicted again while its first write has no response
  task automatic node_rewrite();
    bit [15:0] step = make_step(30, 12);
    bit [27:0] roots[$];
    bit [31:0] lbas[$];
    bit [31:0] second;

    set_version(30, '{step});
    set_namespace(1, 30);

    // four roots of bank 0 in one set
    for (int i = 0; i < 4096 && lbas.size() < 4; i++) begin
      bit [31:0] lba = {18'd0, 12'(i), 2'd0};
      bit [27:0] root = root_of(step, lba);
      if (lba_bank(lba) != 2'd0)
        continue;
      if (lbas.size() > 0 && (node_cache_set(root) != node_cache_set(roots[0]) || root inside {roots}))
        continue;
      roots.push_back(root);
      lbas.push_back(lba);
    end
    second = lbas[0] ^ 32'h0004_0004;
    if (lbas.size() < 4 || root_of(step, second) != roots[0] || lba_bank(second) != 2'd0)
      fail("node rewrite: no four roots of one set");

    u_memory.write_latency = 3000;
    cow(1, lbas[0]);
    wait_idle();
    for (int round = 0; round < 2; round++) begin
      for (int i = 1; i < lbas.size(); i++) begin
        lookup(1, lbas[i]);
        wait_idle();
      end
      if (round == 0) begin
        cow(1, second);
        wait_idle();
      end
    end
    if (u_memory.response_queue.size() == 0)
      fail("node rewrite: the first write of the root had its response before the second eviction");
    u_memory.write_latency = 24;
    lookup(1, lbas[0]);
    lookup(1, second);
    flush_and_check();
  endtask

  function bit [25:0] new_pen_own_line(int bank);
    next_pen = (next_pen | 26'hf) + 26'd1 + 26'(4 * bank);
    next_pen += 3;
    return next_pen - 26'd3;
  endfunction

  function bit [31:0] fresh_lba(int bank, bit [127:0] path);
    bit [31:0] lba;
    do
      lba = pool_lba(bank);
    while (model.walk(path, 8, lba).found || model.lba_orders.exists(lba));
    return lba;
  endfunction

  // write, snapshot, write, then read the snapshot and allocate again
  task automatic scenario_snapshot();
    bit [15:0] base_step = make_step(0, 6);
    bit [15:0] v10 = make_step(10, 4);
    bit [15:0] v11 = make_step(11, 3);
    bit [15:0] v14 = make_step(14, 2);
    bit [31:0] lbas[$];
    bit [31:0] late;

    for (int bank = 0; bank < 4; bank++)
      lbas.push_back(fresh_lba(bank, host_version[10]));
    foreach (lbas[i])
      cow(6, lbas[i]);
    set_version(11, '{v11, v10, base_step});
    set_namespace(6, 11);
    foreach (lbas[i])
      cow(6, lbas[i]);
    set_namespace(7, 10);
    foreach (lbas[i]) begin
      lookup(7, lbas[i]);
      lookup(6, lbas[i]);
    end
    for (int i = 0; i < 8; i++)
      cow(6, fresh_lba(i % 4, host_version[11]));
    wait_idle();

    // snapshot packet while a write waits on a refill
    late = fresh_lba(2, host_version[11]);
    cow(6, late);
    set_version(14, '{v14, v11, v10, base_step});
    set_namespace(6, 14);
    lookup(6, late);
    lookup(7, late);
    wait_idle();
  endtask

  // a clone at count 2, and two writes on one LBA from both namespaces
  task automatic scenario_clone(bit [31:0] lbas[$]);
    foreach (lbas[i]) begin
      cow(8, lbas[i]);
      lookup(9, lbas[i]);
      cow(9, lbas[i]);
      lookup(8, lbas[i]);
      lookup(9, lbas[i]);
    end
    wait_idle();
  endtask

  // two writes on different LBAs whose entries hold one PEN of count 2
  task automatic scenario_shared_pen(bit [31:0] pairs[$]);
    for (int i = 0; i + 1 < pairs.size(); i += 2) begin
      cow(10, pairs[i]);
      cow(11, pairs[i + 1]);
    end
    wait_idle();
    foreach (pairs[i]) begin
      lookup(10, pairs[i]);
      lookup(11, pairs[i]);
    end
    wait_idle();
  endtask

  // walks of three and four steps to the base map in every bank
  task automatic scenario_deep_walks(bit [31:0] lbas[$]);
    foreach (lbas[i]) begin
      lookup(1, lbas[i]);
      lookup(4, lbas[i]);
    end
    wait_idle();
  endtask

  // back-to-back writes to one LBA
  task automatic scenario_same_lba();
    for (int bank = 0; bank < 4; bank++) begin
      bit [31:0] lba = lba_pool[bank];
      cow(0, lba);
      cow(0, lba);
      cow(2, lba);
      cow(0, lba);
      lookup(0, lba);
      lookup(2, lba);
    end
    wait_idle();
  endtask

  // inserts into one node: one free entry, two free entries, none
  task automatic scenario_node_room(bit [31:0] tight[$], bit [31:0] roomy[$], bit [31:0] full[$]);
    cow(12, tight[0]);
    cow(12, tight[1]);
    cow(12, roomy[0]);
    cow(12, roomy[1]);
    cow(12, full[0]);
    wait_idle();
    foreach (tight[i])
      lookup(12, tight[i]);
    foreach (roomy[i])
      lookup(12, roomy[i]);
    lookup(12, full[0]);
    wait_idle();
  endtask

  // flush, answers while held, then resume
  task automatic scenario_hold();
    bit [31:0] lba = lba_pool[5];
    wait_idle();
    flush();
    free_push(new_pen());
    lookup(0, lba);
    cow(0, lba);
    cow(15, lba);
    lookup(13, lba);
    set_base(4'(4 + random.below(12)), 40'(random.word()));
    wait_idle();
    model.check_memory();
    take_flushed_free_list();
    foreach (host_pushes[i])
      free_push(host_pushes[i]);
    host_pushes.delete();
    set_ns(13, 1, 1);
    free_push(new_pen());
    lookup(13, lba);
    wait_idle();
    resume();
    lookup(0, lba);
    lookup(13, lba);
    set_ns(13, 0, 0);
    lookup(13, lba);
    wait_idle();
  endtask

  // a lookup result held at the port while writes could free its extent
  task automatic scenario_result_order(bit [31:0] first, bit [31:0] second);
    wait_idle();
    rsp_hold = 1;
    tick(2);
    lookup(0, first);
    tick(40);
    cow(0, first);
    cow(0, second);
    for (int i = 0; i < 6; i++)
      cow(0, fresh_lba(i % 4, host_version[1]));
    tick(400);
    rsp_hold = 0;
    wait_idle();
    lookup(0, first);
    lookup(0, second);
    wait_idle();
  endtask

  // free pool at zero and at one extent, with lookups queued behind
  task automatic scenario_empty_pool();
    bit [31:0] lba = lba_pool[9];
    bit [31:0] other = fresh_lba(1, host_version[1]);
    bit [31:0] third = fresh_lba(3, host_version[1]);
    flush_and_check();
    host_depth = 0;
    host_pushes.delete();
    configure();

    tick(300);
    cow(0, lba);
    lookup(0, lba);
    lookup(0, lba);
    wait_idle();
    if (model.status_count[ST_NO_SPACE] == 0)
      fail("no NO_SPACE from an empty free list");

    free_push(new_pen());
    wait_idle();
    tick(300);
    cow(0, other);
    lookup(0, other);
    cow(0, third);
    lookup(0, third);
    lookup(0, other);
    wait_idle();
    flush_and_check();
    host_free(160);
    configure();
  endtask

  // count lines evicted and refilled while their writebacks may still be open
  task automatic scenario_count_evict(bit [31:0] lbas[$], int lag);
    u_memory.write_latency = 120;
    for (int i = 0; i < lbas.size() + lag; i++) begin
      while (unsent() > 6)
        @(posedge clk_core);
      if (i < lbas.size())
        cow(12, lbas[i]);
      if (i >= lag)
        cow(13, lbas[i - lag]);
    end
    wait_idle(60_000);
    u_memory.write_latency = 24;
  endtask

  // the ring spilled by a flush and read back at once
  task automatic scenario_ring_refill();
    flush_and_check();
    u_memory.write_latency = 150;
    void'($value$plusargs("ring_write_latency=%d", u_memory.write_latency));
    for (int i = 0; i < 40; i++)
      free_push(new_pen());
    flush_and_check();
    configure();
    for (int i = 0; i < 40; i++)
      cow(0, fresh_lba(i % 4, host_version[1]));
    wait_idle();
    u_memory.write_latency = 24;
  endtask

  // FLUSH accepted behind COW writes that still wait on refills, then host edits while held
  task automatic scenario_flush_behind_cows(bit [31:0] lbas[$]);
    bit [15:0] v22 = make_step(22, 8);

    flush_and_check();
    configure();
    for (int round = 0; round < 2; round++) begin
      foreach (lbas[i])
        cow(14, lbas[i]);
      flush();
      lookup(14, lbas[0]);
      cow(14, lbas[1]);
      free_push(new_pen());
      wait_idle();
      $display("flush behind COWs %0d: %0d COWs in flight at the FLUSH; %0d replaced, %0d in place, %0d inserted",
               round, cows_at_flush, model.cow_replaced, model.cow_in_place, model.cow_inserted);
      if (cows_at_flush == 0)
        fail("FLUSH was accepted with no COW in flight");
      model.check_memory();
      take_flushed_free_list();

      // the host clones the new entries while held, so each extent now has count 2 in memory alone
      if (round == 0)
        foreach (lbas[i]) begin
          walk_t outcome = model.walk(host_version[20], 2, lbas[i]);
          if (outcome.found)
            void'(host_direct(v22, lbas[i], outcome.pen));
        end
      configure();
    end

    foreach (lbas[i])
      lookup(14, lbas[i]);
    wait_idle();
  endtask

  // COW writes from every bank whose entries hold one extent of bank 0, more of them than its update entries
  // can park for the lock (tests/cases/bank_lock_wait_busy.txt)
  task automatic scenario_lock_wait_busy();
    bit [15:0] step = make_step(23, 8);
    bit [15:0] base_step = make_step(0, 6);
    bit [25:0] shared = new_pen_in_bank(0);
    bit [31:0] lbas[$];

    flush_and_check();
    set_version(23, '{step, base_step});
    set_namespace(15, 23);
    while (lbas.size() < 40) begin
      bit [31:0] lba = fresh_lba(lbas.size() % 4, host_version[23]);
      if (host_direct(step, lba, shared))
        lbas.push_back(lba);
    end
    host_count(shared, model.count_of(shared) + 2);

    // Free extents come from the other banks only, so that the update entries of bank 0 hold nothing but
    // the lock requests on the shared extent.
    host_depth = 0;
    host_pushes.delete();
    for (int i = 0; i < 48; i++) begin
      bit [25:0] pen = new_pen_in_bank(1 + i % 3);
      host_count(pen, 0);
      host_pushes.push_back(pen);
    end
    configure();

    foreach (lbas[i])
      cow(15, lbas[i]);
    wait_idle();
    foreach (lbas[i])
      lookup(15, lbas[i]);
    wait_idle();
  endtask

  task automatic test_collide();
    bit [15:0] base_step = make_step(0, 6);
    bit [15:0] v12 = make_step(12, 4);
    bit [15:0] v13 = make_step(13, 4);
    bit [15:0] v15 = make_step(15, 4);
    bit [15:0] v16 = make_step(16, 4);
    bit [15:0] v17 = make_step(17, 0);
    bit [15:0] v18 = make_step(18, 8);
    bit [15:0] v19 = make_step(19, 8);
    bit [31:0] clone_lbas[$];
    bit [31:0] pairs[$];
    bit [31:0] deep[$];
    bit [31:0] tight[$];
    bit [31:0] roomy[$];
    bit [31:0] full[$];
    bit [31:0] evict[$];
    bit [31:0] order_first;
    bit [31:0] order_second;
    int evict_count = 600;
    bit [31:0] behind_flush[$];
    bit [13:0] scenarios = '1;
    void'($value$plusargs("evict=%d", evict_count));

    u_memory.read_jitter = 16;
    rsp_ready_percent = 90;
    build_standard_map();
    set_version(10, '{make_step(10, 4), base_step});
    set_namespace(6, 10);
    set_version(12, '{v12, base_step});
    set_version(13, '{v13, base_step});
    set_namespace(8, 12);
    set_namespace(9, 13);
    set_version(15, '{v15, base_step});
    set_version(16, '{v16, base_step});
    set_namespace(10, 15);
    set_namespace(11, 16);
    set_version(17, '{v17, base_step});
    set_namespace(12, 17);
    set_version(20, '{make_step(20, 4), base_step});
    set_namespace(14, 20);

    // clone: one extent in two namespaces
    for (int bank = 0; bank < 4; bank++) begin
      bit [31:0] lba = fresh_lba(bank, host_version[12]);
      bit [25:0] pen = new_pen();
      void'(host_direct(v12, lba, pen));
      void'(host_direct(v13, lba, pen));
      clone_lbas.push_back(lba);
    end

    // one extent under two LBAs of two namespaces, in each pair of banks
    for (int bank = 0; bank < 4; bank++) begin
      bit [31:0] first = fresh_lba(bank, host_version[15]);
      bit [31:0] second = fresh_lba((bank + 2) % 4, host_version[16]);
      bit [25:0] pen = new_pen_in_bank((bank + 1) % 4);
      void'(host_direct(v15, first, pen));
      void'(host_direct(v16, second, pen));
      pairs.push_back(first);
      pairs.push_back(second);
    end
    begin
      bit [31:0] lba = fresh_lba(3, host_version[15]);
      bit [25:0] pen = new_pen();
      void'(host_direct(v15, lba, pen));
      void'(host_direct(v16, lba, pen));
      pairs.push_back(lba);
      pairs.push_back(lba);
    end

    // mappings found only after three or four steps
    for (int bank = 0; bank < 4; bank++) begin
      bit [31:0] lba = fresh_lba(bank, host_version[2]);
      void'(host_direct(base_step, lba, new_pen()));
      deep.push_back(lba);
      lba = fresh_lba(bank, host_version[2]);
      void'(host_child(make_step(4, 4), lba, new_pen()));
      deep.push_back(lba);
      lba = fresh_lba(bank, host_version[2]);
      void'(host_child(make_step(3, 3), lba, new_pen()));
      deep.push_back(lba);
    end

    // version 17 has one root per bank: three, two and four entries taken
    begin
      bit [31:0] lba;
      lba = fresh_lba(0, host_version[17]);
      host_fill_node(root_of(v17, lba));
      model.set_node_entry(root_of(v17, lba), 3, '0);
      host_put_node(root_of(v17, lba));
      tight.push_back(fresh_lba(0, host_version[17]));
      tight.push_back(fresh_lba(0, host_version[17]));
      lba = fresh_lba(1, host_version[17]);
      host_fill_node(root_of(v17, lba));
      model.set_node_entry(root_of(v17, lba), 1, '0);
      model.set_node_entry(root_of(v17, lba), 2, '0);
      host_put_node(root_of(v17, lba));
      roomy.push_back(fresh_lba(1, host_version[17]));
      roomy.push_back(fresh_lba(1, host_version[17]));
      lba = fresh_lba(2, host_version[17]);
      host_fill_node(root_of(v17, lba));
      full.push_back(fresh_lba(2, host_version[17]));
    end

    // writes that a FLUSH follows: replacing at count 2, in place at count 1, and inserting
    for (int bank = 0; bank < 4; bank++) begin
      bit [31:0] lba;
      bit [25:0] pen;
      for (int copy = 0; copy < 2; copy++) begin
        lba = fresh_lba(bank, host_version[20]);
        pen = new_pen_in_bank((bank + 1 + copy) % 4);
        void'(host_direct(make_step(20, 4), lba, pen));
        void'(host_direct(make_step(21, 4), lba, pen));
        behind_flush.push_back(lba);
      end
      lba = fresh_lba(bank, host_version[20]);
      void'(host_direct(make_step(20, 4), lba, new_pen()));
      behind_flush.push_back(lba);
      behind_flush.push_back(fresh_lba(bank, host_version[20]));
    end

    // two LBAs of namespace 0 share one extent of count 2
    begin
      bit [25:0] pen = new_pen();
      order_first = fresh_lba(0, host_version[1]);
      order_second = fresh_lba(3, host_version[1]);
      void'(host_direct(make_step(1, 4), order_first, pen));
      void'(host_direct(make_step(1, 4), order_second, pen));
    end

    // count lines of bank 0, one line for each extent
    set_version(18, '{v18, base_step});
    set_version(19, '{v19, base_step});
    for (int i = 0; i < evict_count; i++) begin
      bit [31:0] lba = fresh_lba(i % 4, host_version[18]);
      bit [25:0] pen = new_pen_own_line(0);
      if (!host_direct(v18, lba, pen))
        continue;
      void'(host_direct(v19, lba, pen));
      evict.push_back(lba);
    end

    start_engine(400);
    void'($value$plusargs("scenarios=%h", scenarios));
    if (scenarios[0])
      scenario_snapshot();
    if (scenarios[1])
      scenario_clone(clone_lbas);
    if (scenarios[2])
      scenario_shared_pen(pairs);
    if (scenarios[3])
      scenario_deep_walks(deep);
    if (scenarios[4])
      scenario_same_lba();
    if (scenarios[5])
      scenario_node_room(tight, roomy, full);
    if (scenarios[6])
      scenario_hold();
    if (scenarios[7])
      scenario_result_order(order_first, order_second);

    // eviction needs a pool for every write
    flush_and_check();
    host_free(evict.size() + 64, 1);
    set_namespace(12, 18);
    set_namespace(13, 19);
    configure();
    if (scenarios[8])
      scenario_count_evict(evict, 520);
    if (scenarios[9])
      scenario_ring_refill();
    if (scenarios[10])
      random_traffic(600, 30, 2);
    flush_and_check();
    configure();
    if (scenarios[11])
      scenario_empty_pool();
    if (scenarios[12])
      scenario_flush_behind_cows(behind_flush);
    if (scenarios[13])
      scenario_lock_wait_busy();
    flush_and_check();
  endtask

  // crowded sets: every case sends its COW writes together and ends with a flush and a check of the map
  function automatic bit [25:0] count_set_pen(int bank, bit [7:0] set, int line, int lane);
    return {14'(line), set, 2'(bank), 2'(lane)};
  endfunction

  // an entry of the newest tree that shares its extent with the base map, so that a COW replaces it
  function automatic void shared_entry(bit [15:0] step, bit [15:0] base_step, bit [31:0] lba, bit [25:0] pen,
                                       bit behind_child);
    if (!host_mapping(step, lba, pen, behind_child) || !host_direct(base_step, lba, pen))
      fail($sformatf("crowded set: no room for a shared entry of LBA %08h", lba));
  endfunction

  // roots of one bank in one node-cache set, and one LBA under each
  function automatic void crowded_roots(bit [15:0] step, int bank, bit [7:0] set, int count,
                                        ref bit [31:0] lbas[$]);
    bit [27:0] roots[$];
    for (int i = 0; i < (1 << 15) && roots.size() < count; i++) begin
      bit [31:0] lba = {14'd0, 16'(i), 2'd0};
      bit [27:0] root = root_of(step, lba);
      if (lba_bank(lba) != 2'(bank) || node_cache_set(root) != set || root inside {roots})
        continue;
      roots.push_back(root);
      lbas.push_back(lba);
    end
    if (roots.size() < count)
      fail($sformatf("crowded set: no %0d roots of bank %0d in set %0d", count, bank, set));
  endfunction

  // other LBAs of one root differ by the same offset in both folded halves
  function automatic bit [31:0] root_neighbour(bit [15:0] step, bit [31:0] lba, int offset);
    bit [31:0] neighbour = lba ^ (32'(offset) << 2) ^ (32'(offset) << 18);
    if (root_of(step, neighbour) != root_of(step, lba) || lba_bank(neighbour) != lba_bank(lba))
      fail($sformatf("crowded set: LBA %08h left the root of %08h", neighbour, lba));
    return neighbour;
  endfunction

  function automatic void crowded_versions(int base_version, bit [15:0] step, bit [15:0] base_step);
    set_version(base_version, '{base_step});
    set_version(base_version + 1, '{step, base_step});
    set_namespace(2, base_version + 1);
  endfunction

  task automatic crowded_case(string name, int latency, bit [31:0] lbas[$]);
    longint start = cycle;
    int errors = total_errors();
    u_memory.read_latency = latency;
    u_memory.write_latency = latency;
    foreach (lbas[i])
      cow(2, lbas[i]);
    wait_idle(40_000);
    flush_and_check();
    $display("crowded_set %s: %0d writes at latency %0d, %0d cycles, %0d errors", name, lbas.size(), latency,
             cycle - start, total_errors() - errors);
  endtask

  // Reads of crowded roots: a measurement, which judges only the results and the map as every test does.
  // Roots of bank 0 in the first node-cache set that holds enough of them, each with inserting writes on
  // LBAs of different groups, sent offset by offset or root by root. It prints, for each case, how often
  // the roots were read, and the most reads of one root with no write of it between.
  int unsigned watched_reads[bit [34:0]];
  int unsigned watched_run[bit [34:0]];
  int unsigned watched_most[bit [34:0]];

  always @(posedge clk_mem)
    if (rst_mem_n) begin
      if (m_axi_arvalid && m_axi_arready && watched_reads.exists(m_axi_araddr[39:5])) begin
        watched_reads[m_axi_araddr[39:5]]++;
        watched_run[m_axi_araddr[39:5]]++;
        if (watched_run[m_axi_araddr[39:5]] > watched_most[m_axi_araddr[39:5]])
          watched_most[m_axi_araddr[39:5]] = watched_run[m_axi_araddr[39:5]];
      end
      if (m_axi_awvalid && m_axi_awready && watched_reads.exists(m_axi_awaddr[39:5]))
        watched_run[m_axi_awaddr[39:5]] = 0;
    end

  task automatic crowded_reads_case(int base_version, int roots, int writes, int latency, bit root_major);
    bit [31:0] lbas[$];
    bit [31:0] root_lbas[$];
    bit [15:0] base_step = make_step(7'(base_version), 15);
    bit [15:0] step = make_step(7'(base_version + 1), 15);
    int per_set[256];
    bit [27:0] seen[$];
    int set = 0;
    int total = 0;
    int most = 0;
    crowded_versions(base_version, step, base_step);
    for (int i = 0; i < (1 << 15); i++) begin
      bit [31:0] lba = {14'd0, 16'(i), 2'd0};
      bit [27:0] root = root_of(step, lba);
      if (lba_bank(lba) != 2'd0 || root inside {seen})
        continue;
      seen.push_back(root);
      per_set[node_cache_set(root)]++;
    end
    while (set < 255 && per_set[set] < roots)
      set++;
    crowded_roots(step, 0, 8'(set), roots, root_lbas);
    watched_reads.delete();
    watched_run.delete();
    watched_most.delete();
    foreach (root_lbas[i]) begin
      bit [34:0] block = host_node_block(root_of(step, root_lbas[i]));
      watched_reads[block] = 0;
      watched_run[block] = 0;
      watched_most[block] = 0;
    end
    if (root_major)
      foreach (root_lbas[i])
        for (int offset = 0; offset < writes; offset++)
          lbas.push_back(root_neighbour(step, root_lbas[i], offset));
    else
      for (int offset = 0; offset < writes; offset++)
        foreach (root_lbas[i])
          lbas.push_back(root_neighbour(step, root_lbas[i], offset));
    host_free(40, 1);
    configure();
    crowded_case($sformatf("%0d roots of bank 0 in set %0d, %0d writes each, %s", roots, set, writes,
                           root_major ? "root by root" : "offset by offset"), latency, lbas);
    foreach (watched_reads[block]) begin
      total += watched_reads[block];
      if (watched_most[block] > most)
        most = watched_most[block];
    end
    $display("crowded_reads roots %0d writes %0d latency %0d %s: %0d reads, at most %0d of one root in a row",
             roots, writes, latency, root_major ? "root by root" : "offset by offset", total, most);
    watched_reads.delete();
  endtask

  task automatic test_crowded_reads();
    int version = 62;
    watchdog_end = 2_000_000;
    rsp_ready_percent = 100;
    start_engine(0, 1);
    flush_and_check();
    foreach (crowded_roots_counts[r])
      for (int writes = 3; writes <= 4; writes++)
        foreach (crowded_latencies[l])
          for (int root_major = 0; root_major < 2; root_major++) begin
            crowded_reads_case(version, crowded_roots_counts[r], writes, crowded_latencies[l], 1'(root_major));
            version += 2;
          end
  endtask

  int crowded_roots_counts[] = '{4, 6, 8};
  int crowded_latencies[] = '{10, 60, 150, 197, 250};

  task automatic test_crowded_set();
    bit [31:0] lbas[$];
    bit [31:0] root_lbas[$];
    bit [15:0] base_step;
    bit [15:0] step;
    bit [27:0] child;
    rsp_ready_percent = 100;

    // new extents in ten count lines of bank 0, set 77, and the replaced ones in four more
    base_step = make_step(50, 15);
    step = make_step(51, 15);
    crowded_versions(50, step, base_step);
    for (int line = 0; line < 10; line++)
      for (int lane = 0; lane < 4; lane++) begin
        bit [25:0] pen = count_set_pen(0, 8'd77, 'h200 + line, lane);
        host_count(pen, 0);
        host_pushes.push_back(pen);
      end
    for (int i = 0; i < 32; i++) begin
      bit [31:0] lba = {14'd0, 16'(i), 2'd0};
      if (i < 8)
        shared_entry(step, base_step, lba, count_set_pen(0, 8'd77, 'h210 + i / 2, i % 2), 0);
      lbas.push_back(lba);
    end
    start_engine(0, 1);
    crowded_case("new and old count lines", 10, lbas);

    // replaced extents in six count lines of bank 3, set 200
    base_step = make_step(52, 15);
    step = make_step(53, 15);
    crowded_versions(52, step, base_step);
    lbas.delete();
    for (int i = 0; i < 12; i++) begin
      bit [31:0] lba = {14'd0, 16'(100 + i), 2'd0};
      shared_entry(step, base_step, lba, count_set_pen(3, 8'd200, 'h220 + i / 2, i % 2), 0);
      lbas.push_back(lba);
    end
    host_free(40, 1);
    configure();
    crowded_case("old count lines", 210, lbas);

    // eight roots of bank 1 in set 180 with four inserting writes each
    base_step = make_step(30, 15);
    step = make_step(31, 15);
    crowded_versions(30, step, base_step);
    root_lbas.delete();
    crowded_roots(step, 1, 8'd180, 8, root_lbas);
    lbas.delete();
    for (int offset = 0; offset < 4; offset++)
      foreach (root_lbas[i])
        lbas.push_back(root_neighbour(step, root_lbas[i], offset));
    host_free(40, 1);
    configure();
    crowded_case("eight roots", 197, lbas);

    // three roots of bank 2 in set 60, two replacing and two inserting writes each
    base_step = make_step(54, 15);
    step = make_step(55, 15);
    crowded_versions(54, step, base_step);
    root_lbas.delete();
    crowded_roots(step, 2, 8'd60, 3, root_lbas);
    lbas.delete();
    for (int offset = 0; offset < 4; offset++)
      foreach (root_lbas[i]) begin
        bit [31:0] lba = root_neighbour(step, root_lbas[i], offset);
        if (offset < 2)
          shared_entry(step, base_step, lba, new_pen(), 0);
        lbas.push_back(lba);
      end
    host_free(40, 1);
    configure();
    crowded_case("three roots", 10, lbas);

    // six child nodes of bank 3 in set 90, one replacing and three inserting writes each
    base_step = make_step(56, 15);
    step = make_step(57, 15);
    crowded_versions(56, step, base_step);
    lbas.delete();
    child = next_child;
    for (int i = 0; i < 6; i++) begin
      bit [31:0] group = {14'd0, 16'(200 + 4 * i), 2'd0};
      while (lba_bank(group) != 2'd3)
        group += 32'd4;
      do
        child++;
      while (node_cache_set(child) != 8'd90 || model.nodes.exists(child));
      next_child = child - 28'd1;
      shared_entry(step, base_step, group, new_pen(), 1);
      for (int lane = 0; lane < 4; lane++)
        lbas.push_back(group | 32'(lane));
    end
    host_free(40, 1);
    configure();
    crowded_case("six child nodes", 210, lbas);
  endtask

  // traffic that a reset cuts off
  task automatic traffic_until_stopped(int cow_percent);
    traffic_stop = 0;
    while (!traffic_stop)
      random_traffic(50, cow_percent, 0);
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    tick(1);
  endtask

  task automatic traffic_then_stop(int cow_percent, int cycles);
    fork
      traffic_until_stopped(cow_percent);
      begin
        tick(cycles);
        stop_traffic();
      end
    join
    traffic_stop = 0;
  endtask

  // reset in the cycle in which a request is transferred
  task automatic reset_on_handshake();
    for (int i = 0; i < 8; i++)
      lookup(0, lba_pool[i]);
    do
      @(posedge clk_core);
    while (!(req_valid && req_ready));
    #(0.2 * period_ns * 1ns);
    if (!(req_valid && req_ready))
      fail("bench lost the handshake cycle it meant to reset in");
    core_reset(CORE_RESET_CYCLES, 0.0);
    recover_after_core_reset();
  endtask

  task automatic test_reset_core();
    longint wait_cycles;
    longint writes_before;
    u_memory.read_jitter = 8;
    build_standard_map();
    start_engine(400);

    // alone, in mid-traffic with refills and writebacks open
    for (int round = 0; round < 3; round++) begin
      traffic_then_stop(30, 300 + random.below(400));
      $display("core reset %0d: %0d requests in flight, %0d AXI transactions open", round,
               model.unanswered.size(), u_memory.in_flight());
      core_reset(CORE_RESET_CYCLES, 0.1 + 0.25 * round);
      access_after_core_reset(wait_cycles);
      $display("core reset %0d: first request accepted %0d cycles after the reset ended", round, wait_cycles);
      host_rewrite_map();
      configure();
      random_traffic(200, 20, 0);
      wait_idle();
    end

    reset_on_handshake();

    // flush, then reset: the map in memory is complete and the reset writes nothing
    random_traffic(400, 30, 2);
    flush_and_check();
    writes_before = u_memory.writes;
    core_reset();
    access_after_core_reset(wait_cycles);
    if (u_memory.writes != writes_before)
      fail($sformatf("%0d writes to map memory between a finished flush and the end of the next core reset",
                     u_memory.writes - writes_before));
    configure();
    random_traffic(400, 30, 0);
    flush_and_check();
  endtask

  task automatic test_reset_mem();
    u_memory.read_jitter = 8;
    build_standard_map();
    start_engine(400);

    // alone, in mid-traffic with refills open
    for (int round = 0; round < 3; round++) begin
      fork
        random_traffic(700, 20, 0);
        begin
          while (u_memory.read_queue.size() < 4)
            @(posedge clk_core);
          $display("mem reset %0d: %0d reads and %0d writes open", round, u_memory.read_queue.size(),
                   u_memory.response_queue.size());
          mem_reset(MEM_RESET_CYCLES, 0.2 + 0.3 * round);
        end
      join
      wait_idle();
    end
    flush_and_check();
    configure();

    // writebacks between W and B, then read the written blocks back
    u_memory.write_latency = 300;
    for (int round = 0; round < 2; round++) begin
      random_traffic(500, 50, 0);
      wait_idle();
      flush();
      wait_sent();
      while (u_memory.response_queue.size() < 6 && !model.idle())
        @(posedge clk_mem);
      $display("mem reset during flush: %0d writes wait for their response", u_memory.response_queue.size());
      if (u_memory.response_queue.size() == 0)
        fail("flush finished before the bench could reset with writebacks open");
      mem_reset(MEM_RESET_CYCLES, 0.5);
      wait_idle();
      model.check_memory();
      take_flushed_free_list();
      configure();
      foreach (lba_pool[i])
        if (i % 2 == round)
          lookup(i % standard_ns_count, lba_pool[i]);
      wait_idle();
    end
    u_memory.write_latency = 24;
    flush_and_check();
  endtask

  // random inputs before the first reset, then resets of each kind swept across the crossings
  task automatic test_reset_both();
    int sweep = 9;
    void'($value$plusargs("sweep=%d", sweep));
    u_memory.read_jitter = 4;
    rst_core_n = 1;
    rst_mem_n = 1;
    drive_random = 1;
    u_memory.scramble = 1;
    tick(20 + random.below(40));
    build_standard_map();
    host_free(400);
    #(0.13ns);
    rst_core_n = 0;
    rst_mem_n = 0;
    drive_random = 0;
    u_memory.scramble = 0;
    req_valid = 0;
    rsp_ready = 0;
    checking = 1;
    u_memory.checking = 1;
    fork
      tick(CORE_RESET_CYCLES);
      tick_mem(MEM_RESET_CYCLES);
    join
    #(0.29ns);
    rst_mem_n = 1;
    rst_core_n = 1;
    configure();
    random_traffic(300, 25, 0);
    flush_and_check();
    configure();

    for (int step = 0; step < sweep; step++) begin
      int kind = step % 3;
      int offset = step / 3;
      bit carry = offset == 1;
      real phase = 0.1 + 0.8 * ((step * 37) % 100) / 100.0;
      bit [31:0] lba = lba_pool[random.below(lba_pool.size())];
      longint reads_before = u_memory.reads;

      // cold lines, so every lookup crosses to map memory and back
      flush_and_check();
      configure();
      lookup(0, lba);
      lookup(1, lba);
      lookup(2, lba_pool[random.below(lba_pool.size())]);
      if (step % 2 == 0) begin
        wait_sent();
        tick(offset * 2);
      end else begin
        while (u_memory.reads == reads_before)
          @(posedge clk_mem);
        tick_mem(offset);
      end
      case (kind)
        0: core_reset(CORE_RESET_CYCLES, phase, carry);
        1: mem_reset(MEM_RESET_CYCLES, phase);
        default: both_reset(phase, carry);
      endcase
      if (kind == 1) begin
        lookup(0, lba);
        wait_idle();
      end else begin
        recover_after_core_reset();
        lookup(0, lba);
        lookup(3, lba);
        wait_idle();
      end
    end
    random_traffic(300, 25, 2);
    flush_and_check();
  endtask

  // four-state check of the control outputs after reset
  task automatic test_xprop(bit apply_reset);
    lba_pool_size = 32;
    if (!apply_reset) begin
      rst_core_n = 1;
      rst_mem_n = 1;
    end
    watchdog_end = 20_000;
    build_standard_map();
    host_free(64, 1);
    tick(2);
    check_unknown = 1;
    if (apply_reset) begin
      tick(CORE_RESET_CYCLES + 8);
      rst_mem_n = 1;
      rst_core_n = 1;
    end else begin
      tick(CORE_RESET_CYCLES + 8);
    end
    checking = 1;
    u_memory.checking = 1;
    configure();
    random_traffic(200, 10, 0);
    wait_idle(3000);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog=%d", watchdog_end));
    random = new(64'(seed) * 64'd7919 + 64'd17);
    image = new;
    model = new(image);
    void'($value$plusargs("trace_pen=%h", model.traced_pen));
    drain_limit = longint'($ceil(DRAIN_MEM_CYCLES * 1.25 / period_ns)) + 16;
    u_memory.image = image;
    u_memory.state_block = 35'((FREE_BASE - 40'd32) >> 5);
    u_memory.random = new(64'(seed) * 64'd104729 + 64'd3);

    core_high_ps = int'(period_ns * 1000.0) / 2;
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    mem_phase_ps = 1 + random.below(1249);
    $display("test %s seed %0d: clk_core %0d ps, clk_mem 1250 ps at phase %0d ps", test, seed,
             core_high_ps + core_low_ps, mem_phase_ps);

    fork
      forever begin
        #(core_low_ps * 1ps);
        clk_core = 1;
        #(core_high_ps * 1ps);
        clk_core = 0;
      end
      begin
        #(mem_phase_ps * 1ps);
        forever begin
          clk_mem = 1;
          #(625ps);
          clk_mem = 0;
          #(625ps);
        end
      end
    join_none

    case (test)
      "workload": test_workload();
      "cow": test_cow();
      "lookup_rate": test_lookup_rate();
      "cow_rate": test_cow_rate();
      "cow_stack": test_cow_stack();
      "cow_push": test_cow_push();
      "cow_ring": test_cow_ring();
      "cow_rates": test_cow_rates();
      "cow_scattered_push": test_cow_scattered(1);
      "cow_scattered_stack": test_cow_scattered(0);
      "latency": test_latency();
      "refill_level": test_refill_level();
      "collide": test_collide();
      "crowded_set": test_crowded_set();
      "crowded_reads": test_crowded_reads();
      "reset_core": test_reset_core();
      "reset_mem": test_reset_mem();
      "reset_both": test_reset_both();
      "random": test_random();
      "xprop": test_xprop(1);
      "xprop_noreset": test_xprop(0);
      default: fail($sformatf("unknown test %s", test));
    endcase

    tick(20);
    $display("%s: %0d requests, %0d results, %0d errors; memory %0d reads %0d writes, %0d dropped by resets",
             test, model.accepted, model.answered, total_errors(), u_memory.reads, u_memory.writes,
             u_memory.dropped_reads + u_memory.dropped_writes);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", total_errors());
    end
  end

endmodule
