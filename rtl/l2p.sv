// scan_in[95:80] feed the top's own chains, which are stitched after synthesis
/* verilator lint_off UNUSEDSIGNAL */
module l2p
  import l2p_pkg::*;
#(
  parameter int SCAN_CHAINS = 96
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_mem,
  input  logic rst_mem_n,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // requests
  input  logic req_valid,
  output logic req_ready,
  input  logic [127:0] req_data,

  // results
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [95:0] rsp_data,

  // map memory, AXI4 master
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [AXI_ID_W-1:0] m_axi_awid,
  output logic [ADDR_W-1:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0] m_axi_wstrb,
  output logic m_axi_wlast,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [AXI_ID_W-1:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [AXI_ID_W-1:0] m_axi_arid,
  output logic [ADDR_W-1:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [AXI_ID_W-1:0] m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast
);
  /* verilator lint_on UNUSEDSIGNAL */

  // The channels from the banks into the north band take two stages, because the lower banks are too
  // far away for one. A credit loop is then about five cycles for four credits, which still carries
  // several times the message rate of these channels.
  localparam int NORTH_RELAY_STAGES = 2;
  localparam int FILL_RELAY_STAGES = 1;

  // A slot returns five cycles after its result leaves the ingress, so two slots carry an
  // ingress result every 2.5 cycles. That covers a FREE_PUSH after every COW up to 400 writes
  // per 1,000 cycles, above what the update pipelines reach. Each slot is a 96-bit queue entry
  // in the crowded east column.
  localparam int RESULT_SLOTS = 2;

  // resets
  logic core_sync_n;
  logic mem_sync_n;
  logic west_rst_n;
  logic east_rst_n;
  logic north_rst_n;
  logic [BANKS-1:0] bank_rst_n;
  logic mem_rst_n;

  l2p_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n(core_sync_n)
  );

  // The result port on the east edge has its own synchronizer, because one beside the request
  // port could not reach both edges in a cycle. Its release may fall a cycle apart from the
  // core's, which the result port does not see: the egress holds rsp_valid at 0 through its own
  // reset, which follows the core's.
  logic result_sync_n;

  l2p_reset_sync u_result_reset (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n(result_sync_n)
  );

  l2p_reset_sync u_mem_reset (
    .clk(clk_mem),
    .rst_async_n(rst_mem_n),
    .rst_sync_n(mem_sync_n)
  );

  always_ff @(posedge clk_core) begin
    west_rst_n <= core_sync_n;
    east_rst_n <= core_sync_n;
    north_rst_n <= core_sync_n;
    bank_rst_n <= {BANKS{core_sync_n}};
  end

  always_ff @(posedge clk_mem) begin
    mem_rst_n <= mem_sync_n;
  end

  // bridge handshake across the clock domains
  logic clear_request;
  logic clear_request_mem;
  logic clear_ack;
  logic clear_ack_core;
  logic mem_request;
  logic mem_request_core;
  logic drain_request;
  logic drain_request_mem;
  logic drain_busy;
  logic drain_busy_core;
  logic core_fifo_hold;
  logic core_fifo_clear;
  logic mem_fifo_hold;
  logic mem_fifo_clear;

  l2p_sync u_clear_request_sync (
    .clk(clk_mem),
    .d(clear_request),
    .q(clear_request_mem)
  );

  l2p_sync u_drain_request_sync (
    .clk(clk_mem),
    .d(drain_request),
    .q(drain_request_mem)
  );

  l2p_sync u_clear_ack_sync (
    .clk(clk_core),
    .d(clear_ack),
    .q(clear_ack_core)
  );

  l2p_sync u_mem_request_sync (
    .clk(clk_core),
    .d(mem_request),
    .q(mem_request_core)
  );

  l2p_sync u_drain_sync (
    .clk(clk_core),
    .d(drain_busy),
    .q(drain_busy_core)
  );

  // bank channels
  logic [BANKS-1:0] work_valid;
  logic [WORK_W-1:0] work_data [BANKS];
  logic [BANKS-1:0] work_credit;
  logic [BANKS-1:0] upd_valid;
  logic [UPD_W-1:0] upd_data [BANKS];
  logic [BANKS-1:0] upd_credit;
  logic [BANKS-1:0] reply_valid;
  logic [REP_IN_W-1:0] reply_data [BANKS];
  logic [BANKS-1:0] host_valid;
  logic [95:0] host_data [BANKS];
  logic [BANKS-1:0] host_credit;
  logic [BANKS-1:0] cow_valid;
  logic [COW_W-1:0] cow_data [BANKS];
  logic [BANKS-1:0] cow_credit;
  logic [BANKS-1:0] rep_valid;
  logic [REP_OUT_W-1:0] rep_data [BANKS];
  logic [BANKS-1:0] rep_credit;
  logic [BANKS-1:0] mem_valid;
  logic [MEM_W-1:0] mem_data [BANKS];
  logic [LINE_W-1:0] mem_wdata [BANKS];
  logic [BANKS-1:0] mem_credit;
  logic [BANKS-1:0] fill_restart;
  logic [BANKS-1:0] fill_valid;
  logic [BANKS-1:0] fill_write_ack;
  logic [MEM_TAG_W-1:0] fill_tag [BANKS];
  logic [LINE_W-1:0] fill_data [BANKS];
  logic [ADDR_W-1:0] base_node;
  logic [ADDR_W-1:0] base_count;

  // relays into the north band
  logic [BANKS-1:0] cow_relay_valid;
  logic [COW_W-1:0] cow_relay_data [BANKS];
  logic [BANKS-1:0] rep_relay_valid;
  logic [REP_OUT_W-1:0] rep_relay_data [BANKS];
  logic [BANKS-1:0] mem_relay_valid;
  logic [MEM_W-1:0] mem_relay_data [BANKS];
  logic [LINE_W-1:0] mem_relay_wdata [BANKS];
  logic [BANKS-1:0] core_fill_valid;
  logic [BANKS-1:0] core_fill_write_ack;
  logic core_restart;
  logic [MEM_TAG_W-1:0] core_fill_tag;
  logic [LINE_W-1:0] core_fill_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_relay
    top_relay #(.STAGES(NORTH_RELAY_STAGES), .CONTROL_W(1), .DATA_W(COW_W)) u_cow_relay (
      .clk(clk_core),
      .rst_n(north_rst_n),
      .in_control(cow_valid[b]),
      .in_data(cow_data[b]),
      .out_control(cow_relay_valid[b]),
      .out_data(cow_relay_data[b])
    );

    top_relay #(.STAGES(NORTH_RELAY_STAGES), .CONTROL_W(1), .DATA_W(REP_OUT_W)) u_rep_relay (
      .clk(clk_core),
      .rst_n(north_rst_n),
      .in_control(rep_valid[b]),
      .in_data(rep_data[b]),
      .out_control(rep_relay_valid[b]),
      .out_data(rep_relay_data[b])
    );

    top_relay #(.STAGES(NORTH_RELAY_STAGES), .CONTROL_W(1), .DATA_W(MEM_W + LINE_W)) u_mem_relay (
      .clk(clk_core),
      .rst_n(north_rst_n),
      .in_control(mem_valid[b]),
      .in_data({mem_data[b], mem_wdata[b]}),
      .out_control(mem_relay_valid[b]),
      .out_data({mem_relay_data[b], mem_relay_wdata[b]})
    );

    top_relay #(.STAGES(FILL_RELAY_STAGES), .CONTROL_W(3), .DATA_W(MEM_TAG_W + LINE_W)) u_fill_relay (
      .clk(clk_core),
      .rst_n(west_rst_n),
      .in_control({core_restart, core_fill_valid[b], core_fill_write_ack[b]}),
      .in_data({core_fill_tag, core_fill_data}),
      .out_control({fill_restart[b], fill_valid[b], fill_write_ack[b]}),
      .out_data({fill_tag[b], fill_data[b]})
    );
  end

  // credits and base addresses beside the banks
  // Update credits return two cycles later, which four credits cover at the update rate.
  // Work credits leave the bank's east edge and must round the bank to reach the ingress,
  // so they return a cycle later too. Sixteen credits cover that loop.
  // The ingress takes no request in the cycle that applies a base address, so a relayed
  // base still reaches a bank ahead of the next request.
  logic [BANKS-1:0] bank_upd_credit;
  logic [BANKS-1:0] upd_credit_near;
  logic [BANKS-1:0] bank_work_credit;
  logic [ADDR_W-1:0] bank_base_node [BANKS];
  logic [ADDR_W-1:0] bank_base_count [BANKS];

  always_ff @(posedge clk_core) begin
    if (!north_rst_n) begin
      upd_credit_near <= '0;
      upd_credit <= '0;
    end else begin
      upd_credit_near <= bank_upd_credit;
      upd_credit <= upd_credit_near;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!west_rst_n) begin
      work_credit <= '0;
    end else begin
      work_credit <= bank_work_credit;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_base_relay
    logic [ADDR_W-1:0] node;
    logic [ADDR_W-1:0] count;

    always_ff @(posedge clk_core) begin
      node <= base_node;
      count <= base_count;
    end

    assign bank_base_node[b] = node;
    assign bank_base_count[b] = count;
  end

  // ingress, tables and dispatch
  logic reserve_valid;
  logic [PEN_W-1:0] reserve_pen;
  logic free_empty;
  logic reserve_take;
  logic host_push_valid;
  logic [PEN_W-1:0] host_push_pen;
  logic host_push_ready;
  logic depth_write;
  logic [31:0] depth_value;
  logic free_flush_start;
  logic free_flush_done;
  logic [ADDR_W-6:0] base_free;
  logic [15:0] cow_busy;
  logic cow_accept;
  logic [NS_W-1:0] cow_accept_ns;
  logic [BANKS-1:0] bank_flush_done;
  logic engine_held;
  logic result_valid;
  logic [95:0] result_data;
  logic result_credit;

  top_ingress #(.RESULT_SLOTS(RESULT_SLOTS)) u_ingress (
    .clk(clk_core),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .port_enable(core_sync_n),
    .run_enable(!drain_busy_core && !drain_request),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .work_valid(work_valid),
    .work_data(work_data),
    .work_credit(work_credit),
    .reserve_valid(reserve_valid),
    .free_empty(free_empty),
    .reserve_pen(reserve_pen),
    .reserve_take(reserve_take),
    .push_valid(host_push_valid),
    .push_pen(host_push_pen),
    .push_ready(host_push_ready),
    .depth_write(depth_write),
    .depth_value(depth_value),
    .free_flush_start(free_flush_start),
    .free_flush_done(free_flush_done),
    .base_node(base_node),
    .base_count(base_count),
    .base_free(base_free),
    .cow_busy(cow_busy),
    .cow_accept(cow_accept),
    .cow_accept_ns(cow_accept_ns),
    .bank_flush_done(bank_flush_done),
    .held(engine_held),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_credit(result_credit)
  );

  // egress
  logic cow_done;
  logic [NS_W-1:0] cow_done_ns;
  logic east_result_valid;
  logic [95:0] east_result_data;

  // The ingress results cross the bank column in a cycle of their own. No result of the
  // ingress is ordered against a bank result, so the extra cycle changes no outcome.
  top_relay #(.STAGES(1), .CONTROL_W(1), .DATA_W(96)) u_result_relay (
    .clk(clk_core),
    .rst_n(east_rst_n),
    .in_control(result_valid),
    .in_data(result_data),
    .out_control(east_result_valid),
    .out_data(east_result_data)
  );

  top_egress #(.RESULT_SLOTS(RESULT_SLOTS)) u_egress (
    .clk(clk_core),
    .rst_n(east_rst_n),
    .scan_en(scan_en),
    .port_enable(result_sync_n),
    .host_valid(host_valid),
    .host_data(host_data),
    .host_credit(host_credit),
    .result_valid(east_result_valid),
    .result_data(east_result_data),
    .result_credit(result_credit),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .flush_done(bank_flush_done),
    .cow_done(cow_done),
    .cow_done_ns(cow_done_ns)
  );

  // copy-on-write unit
  logic cow_push_valid;
  logic [PEN_W-1:0] cow_push_pen;
  logic cow_push_ready;
  logic cow_idle;

  top_cow u_cow (
    .clk(clk_core),
    .rst_n(north_rst_n),
    .scan_en(scan_en),
    .cow_valid(cow_relay_valid),
    .cow_data(cow_relay_data),
    .cow_credit(cow_credit),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_credit(upd_credit),
    .rep_valid(rep_relay_valid),
    .rep_data(rep_relay_data),
    .rep_credit(rep_credit),
    .reply_valid(reply_valid),
    .reply_data(reply_data),
    .push_valid(cow_push_valid),
    .push_pen(cow_push_pen),
    .push_ready(cow_push_ready),
    .idle(cow_idle),
    .accept_valid(cow_accept),
    .accept_ns(cow_accept_ns),
    .accept_pen(reserve_pen),
    .done_valid(cow_done),
    .done_ns(cow_done_ns),
    .busy(cow_busy)
  );

  // free-extent list
  logic free_req_valid;
  logic free_req_write;
  logic [ADDR_W-6:0] free_req_line;
  logic [LINE_W-1:0] free_req_wdata;
  logic free_req_ready;
  logic free_resp_valid;
  logic free_resp_write;
  logic [LINE_W-1:0] free_resp_data;

  top_free_list u_free_list (
    .clk(clk_core),
    .rst_n(north_rst_n),
    .scan_en(scan_en),
    .reserve_valid(reserve_valid),
    .reserve_pen(reserve_pen),
    .free_empty(free_empty),
    .reserve_take(reserve_take),
    .host_push_valid(host_push_valid),
    .host_push_pen(host_push_pen),
    .host_push_ready(host_push_ready),
    .cow_push_valid(cow_push_valid),
    .cow_push_pen(cow_push_pen),
    .cow_push_ready(cow_push_ready),
    .cow_idle(cow_idle),
    .hold(engine_held),
    .base_free(base_free),
    .depth_write(depth_write),
    .depth_value(depth_value),
    .flush_start(free_flush_start),
    .flush_done(free_flush_done),
    .restart(core_restart),
    .mem_req_valid(free_req_valid),
    .mem_req_write(free_req_write),
    .mem_req_line(free_req_line),
    .mem_req_wdata(free_req_wdata),
    .mem_req_ready(free_req_ready),
    .mem_resp_valid(free_resp_valid),
    .mem_resp_write(free_resp_write),
    .mem_resp_data(free_resp_data)
  );

  // AXI bridge, core side
  logic command_write;
  logic [63:0] command_wdata;
  logic [6:0] command_space;
  logic wdata_write;
  logic [127:0] wdata_wdata;
  logic [6:0] wdata_space;
  logic response_valid;
  logic [63:0] response_rdata;
  logic response_pop;
  logic read_data_valid;
  logic [LINE_W-1:0] read_data_rdata;
  logic read_data_pop;

  top_mem_core #(.RESTART_WINDOW(FILL_RELAY_STAGES + NORTH_RELAY_STAGES + 2)) u_mem_core (
    .clk(clk_core),
    .rst_n(north_rst_n),
    .scan_en(scan_en),
    .core_reset(!core_sync_n),
    .mem_request(mem_request_core),
    .mem_ack(clear_ack_core),
    .clear_request(clear_request),
    .drain_request(drain_request),
    .fifo_hold(core_fifo_hold),
    .fifo_clear(core_fifo_clear),
    .bank_valid(mem_relay_valid),
    .bank_data(mem_relay_data),
    .bank_wdata(mem_relay_wdata),
    .bank_credit(mem_credit),
    .free_valid(free_req_valid),
    .free_write(free_req_write),
    .free_line(free_req_line),
    .free_wdata(free_req_wdata),
    .free_ready(free_req_ready),
    .free_resp_valid(free_resp_valid),
    .free_resp_write(free_resp_write),
    .free_resp_data(free_resp_data),
    .restart(core_restart),
    .fill_valid(core_fill_valid),
    .fill_write_ack(core_fill_write_ack),
    .fill_tag(core_fill_tag),
    .fill_data(core_fill_data),
    .command_write(command_write),
    .command_data(command_wdata),
    .command_space(command_space),
    .wdata_write(wdata_write),
    .wdata_data(wdata_wdata),
    .wdata_space(wdata_space),
    .response_valid(response_valid),
    .response_data(response_rdata),
    .response_pop(response_pop),
    .read_data_valid(read_data_valid),
    .read_data(read_data_rdata),
    .read_data_pop(read_data_pop)
  );

  // two-clock FIFOs
  logic command_valid;
  logic [63:0] command_rdata;
  logic command_pop;
  logic wdata_valid;
  logic [127:0] wdata_rdata;
  logic wdata_pop;
  logic response_write;
  logic [63:0] response_wdata;
  logic [6:0] response_space;
  logic read_data_write;
  logic [LINE_W-1:0] read_data_wdata;
  logic [6:0] read_data_space;

  top_cdc_fifo #(.MACROS(1)) u_command_fifo (
    .write_clk(clk_core),
    .write_hold(core_fifo_hold),
    .write_clear(core_fifo_clear),
    .write_enable(command_write),
    .write_data(command_wdata),
    .write_space(command_space),
    .read_clk(clk_mem),
    .read_hold(mem_fifo_hold),
    .read_clear(mem_fifo_clear),
    .read_valid(command_valid),
    .read_data(command_rdata),
    .read_pop(command_pop)
  );

  top_cdc_fifo #(.MACROS(2)) u_wdata_fifo (
    .write_clk(clk_core),
    .write_hold(core_fifo_hold),
    .write_clear(core_fifo_clear),
    .write_enable(wdata_write),
    .write_data(wdata_wdata),
    .write_space(wdata_space),
    .read_clk(clk_mem),
    .read_hold(mem_fifo_hold),
    .read_clear(mem_fifo_clear),
    .read_valid(wdata_valid),
    .read_data(wdata_rdata),
    .read_pop(wdata_pop)
  );

  top_cdc_fifo #(.MACROS(1)) u_response_fifo (
    .write_clk(clk_mem),
    .write_hold(mem_fifo_hold),
    .write_clear(mem_fifo_clear),
    .write_enable(response_write),
    .write_data(response_wdata),
    .write_space(response_space),
    .read_clk(clk_core),
    .read_hold(core_fifo_hold),
    .read_clear(core_fifo_clear),
    .read_valid(response_valid),
    .read_data(response_rdata),
    .read_pop(response_pop)
  );

  top_cdc_fifo #(.MACROS(4)) u_read_data_fifo (
    .write_clk(clk_mem),
    .write_hold(mem_fifo_hold),
    .write_clear(mem_fifo_clear),
    .write_enable(read_data_write),
    .write_data(read_data_wdata),
    .write_space(read_data_space),
    .read_clk(clk_core),
    .read_hold(core_fifo_hold),
    .read_clear(core_fifo_clear),
    .read_valid(read_data_valid),
    .read_data(read_data_rdata),
    .read_pop(read_data_pop)
  );

  // AXI bridge, map memory side
  top_mem_axi u_mem_axi (
    .clk(clk_mem),
    .rst_n(mem_rst_n),
    .scan_en(scan_en),
    .port_enable(mem_sync_n),
    .clear_request(clear_request_mem),
    .drain_request(drain_request_mem),
    .mem_request(mem_request),
    .clear_ack(clear_ack),
    .fifo_hold(mem_fifo_hold),
    .fifo_clear(mem_fifo_clear),
    .drain_busy(drain_busy),
    .command_valid(command_valid),
    .command_data(command_rdata),
    .command_pop(command_pop),
    .wdata_valid(wdata_valid),
    .wdata_data(wdata_rdata),
    .wdata_pop(wdata_pop),
    .response_write(response_write),
    .response_data(response_wdata),
    .response_space(response_space),
    .read_data_write(read_data_write),
    .read_data_data(read_data_wdata),
    .read_data_space(read_data_space),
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
    .m_axi_rresp(m_axi_rresp)
  );

  // scan, the top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:4*20] = '0;

  // map banks, stacked in one column
  l2p_bank u_bank0 (
    .clk_core(clk_core),
    .rst_core_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:0]),
    .scan_out(scan_out[19:0]),
    .req_work_valid(work_valid[0]),
    .req_work_data(work_data[0]),
    .req_work_credit(bank_work_credit[0]),
    .req_upd_valid(upd_valid[0]),
    .req_upd_data(upd_data[0]),
    .req_upd_credit(bank_upd_credit[0]),
    .req_rep_valid(reply_valid[0]),
    .req_rep_data(reply_data[0]),
    .fill_restart(fill_restart[0]),
    .fill_valid(fill_valid[0]),
    .fill_write_ack(fill_write_ack[0]),
    .fill_tag(fill_tag[0]),
    .fill_data(fill_data[0]),
    .rsp_host_valid(host_valid[0]),
    .rsp_host_data(host_data[0]),
    .rsp_host_credit(host_credit[0]),
    .rsp_cow_valid(cow_valid[0]),
    .rsp_cow_data(cow_data[0]),
    .rsp_cow_credit(cow_credit[0]),
    .rsp_rep_valid(rep_valid[0]),
    .rsp_rep_data(rep_data[0]),
    .rsp_rep_credit(rep_credit[0]),
    .mem_valid(mem_valid[0]),
    .mem_data(mem_data[0]),
    .mem_wdata(mem_wdata[0]),
    .mem_credit(mem_credit[0]),
    .base_node(bank_base_node[0]),
    .base_count(bank_base_count[0])
  );

  l2p_bank u_bank1 (
    .clk_core(clk_core),
    .rst_core_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[39:20]),
    .scan_out(scan_out[39:20]),
    .req_work_valid(work_valid[1]),
    .req_work_data(work_data[1]),
    .req_work_credit(bank_work_credit[1]),
    .req_upd_valid(upd_valid[1]),
    .req_upd_data(upd_data[1]),
    .req_upd_credit(bank_upd_credit[1]),
    .req_rep_valid(reply_valid[1]),
    .req_rep_data(reply_data[1]),
    .fill_restart(fill_restart[1]),
    .fill_valid(fill_valid[1]),
    .fill_write_ack(fill_write_ack[1]),
    .fill_tag(fill_tag[1]),
    .fill_data(fill_data[1]),
    .rsp_host_valid(host_valid[1]),
    .rsp_host_data(host_data[1]),
    .rsp_host_credit(host_credit[1]),
    .rsp_cow_valid(cow_valid[1]),
    .rsp_cow_data(cow_data[1]),
    .rsp_cow_credit(cow_credit[1]),
    .rsp_rep_valid(rep_valid[1]),
    .rsp_rep_data(rep_data[1]),
    .rsp_rep_credit(rep_credit[1]),
    .mem_valid(mem_valid[1]),
    .mem_data(mem_data[1]),
    .mem_wdata(mem_wdata[1]),
    .mem_credit(mem_credit[1]),
    .base_node(bank_base_node[1]),
    .base_count(bank_base_count[1])
  );

  l2p_bank u_bank2 (
    .clk_core(clk_core),
    .rst_core_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[59:40]),
    .scan_out(scan_out[59:40]),
    .req_work_valid(work_valid[2]),
    .req_work_data(work_data[2]),
    .req_work_credit(bank_work_credit[2]),
    .req_upd_valid(upd_valid[2]),
    .req_upd_data(upd_data[2]),
    .req_upd_credit(bank_upd_credit[2]),
    .req_rep_valid(reply_valid[2]),
    .req_rep_data(reply_data[2]),
    .fill_restart(fill_restart[2]),
    .fill_valid(fill_valid[2]),
    .fill_write_ack(fill_write_ack[2]),
    .fill_tag(fill_tag[2]),
    .fill_data(fill_data[2]),
    .rsp_host_valid(host_valid[2]),
    .rsp_host_data(host_data[2]),
    .rsp_host_credit(host_credit[2]),
    .rsp_cow_valid(cow_valid[2]),
    .rsp_cow_data(cow_data[2]),
    .rsp_cow_credit(cow_credit[2]),
    .rsp_rep_valid(rep_valid[2]),
    .rsp_rep_data(rep_data[2]),
    .rsp_rep_credit(rep_credit[2]),
    .mem_valid(mem_valid[2]),
    .mem_data(mem_data[2]),
    .mem_wdata(mem_wdata[2]),
    .mem_credit(mem_credit[2]),
    .base_node(bank_base_node[2]),
    .base_count(bank_base_count[2])
  );

  l2p_bank u_bank3 (
    .clk_core(clk_core),
    .rst_core_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[79:60]),
    .scan_out(scan_out[79:60]),
    .req_work_valid(work_valid[3]),
    .req_work_data(work_data[3]),
    .req_work_credit(bank_work_credit[3]),
    .req_upd_valid(upd_valid[3]),
    .req_upd_data(upd_data[3]),
    .req_upd_credit(bank_upd_credit[3]),
    .req_rep_valid(reply_valid[3]),
    .req_rep_data(reply_data[3]),
    .fill_restart(fill_restart[3]),
    .fill_valid(fill_valid[3]),
    .fill_write_ack(fill_write_ack[3]),
    .fill_tag(fill_tag[3]),
    .fill_data(fill_data[3]),
    .rsp_host_valid(host_valid[3]),
    .rsp_host_data(host_data[3]),
    .rsp_host_credit(host_credit[3]),
    .rsp_cow_valid(cow_valid[3]),
    .rsp_cow_data(cow_data[3]),
    .rsp_cow_credit(cow_credit[3]),
    .rsp_rep_valid(rep_valid[3]),
    .rsp_rep_data(rep_data[3]),
    .rsp_rep_credit(rep_credit[3]),
    .mem_valid(mem_valid[3]),
    .mem_data(mem_data[3]),
    .mem_wdata(mem_wdata[3]),
    .mem_credit(mem_credit[3]),
    .base_node(bank_base_node[3]),
    .base_count(bank_base_count[3])
  );

endmodule
