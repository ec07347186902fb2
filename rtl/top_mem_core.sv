module top_mem_core
  import l2p_pkg::*;
#(
  parameter int RESTART_WINDOW = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic core_reset,
  input  logic mem_request,
  input  logic mem_ack,
  output logic clear_request,
  output logic drain_request,
  output logic fifo_hold,
  output logic fifo_clear,

  input  logic [BANKS-1:0] bank_valid,
  input  logic [MEM_W-1:0] bank_data [BANKS],
  input  logic [LINE_W-1:0] bank_wdata [BANKS],
  output logic [BANKS-1:0] bank_credit,

  input  logic free_valid,
  input  logic free_write,
  input  logic [ADDR_W-6:0] free_line,
  input  logic [LINE_W-1:0] free_wdata,
  output logic free_ready,
  output logic free_resp_valid,
  output logic free_resp_write,
  output logic [LINE_W-1:0] free_resp_data,
  output logic restart,

  output logic [BANKS-1:0] fill_valid,
  output logic [BANKS-1:0] fill_write_ack,
  output logic [MEM_TAG_W-1:0] fill_tag,
  output logic [LINE_W-1:0] fill_data,

  output logic command_write,
  output logic [63:0] command_data,
  input  logic [6:0] command_space,
  output logic wdata_write,
  output logic [127:0] wdata_data,
  input  logic [6:0] wdata_space,

  input  logic response_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] response_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic response_pop,
  input  logic read_data_valid,
  input  logic [LINE_W-1:0] read_data,
  output logic read_data_pop
);

  localparam int SOURCES = BANKS + 1;
  localparam logic [2:0] FREE_SOURCE = 3'd4;
  localparam int WINDOW_W = $clog2(RESTART_WINDOW + 1);

  // bridge clearing handshake
  // This state machine is never reset, because it must carry on through a core reset. The core halves of
  // the FIFOs are zeroed only once the mem side has acknowledged, and so stopped reading them, and they
  // run again only after the mem side has seen the request drop.
  typedef enum logic [1:0] {
    BRIDGE_RUN,
    BRIDGE_STOP,
    BRIDGE_ZERO,
    BRIDGE_RELEASE
  } bridge_state_t;

  bridge_state_t bridge_state;
  bridge_state_t bridge_next;
  logic zeroed;
  logic mem_up;

  always_comb begin
    bridge_next = bridge_state;
    case (bridge_state)
      BRIDGE_RUN: begin
        if (core_reset || mem_request) begin
          bridge_next = BRIDGE_STOP;
        end
      end
      BRIDGE_STOP: begin
        if (mem_ack) begin
          bridge_next = BRIDGE_ZERO;
        end
      end
      BRIDGE_ZERO: begin
        if (zeroed && !core_reset && !mem_request) begin
          bridge_next = BRIDGE_RELEASE;
        end
      end
      default: begin
        if (core_reset || mem_request) begin
          bridge_next = BRIDGE_ZERO;
        end else if (!mem_ack) begin
          bridge_next = BRIDGE_RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    bridge_state <= bridge_next;
    zeroed <= (bridge_state == BRIDGE_ZERO);
    clear_request <= (bridge_next == BRIDGE_STOP) || (bridge_next == BRIDGE_ZERO);
    if (core_reset) begin
      drain_request <= 1'b1;
    end else if (bridge_state == BRIDGE_RUN) begin
      drain_request <= 1'b0;
    end
  end

  assign mem_up = (bridge_state == BRIDGE_RUN);
  assign fifo_hold = !mem_up;
  assign fifo_clear = (bridge_state == BRIDGE_ZERO) || (bridge_state == BRIDGE_RELEASE);

  // restart after a map memory reset
  logic mem_up_q;
  logic [WINDOW_W-1:0] window;
  logic window_active;
  logic stale_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_up_q <= mem_up;
      window <= '0;
      window_active <= 1'b0;
      restart <= 1'b0;
    end else begin
      window_active <= (mem_up && !mem_up_q) || window > WINDOW_W'(1);
      mem_up_q <= mem_up;
      restart <= mem_up && !mem_up_q;
      if (mem_up && !mem_up_q) begin
        window <= WINDOW_W'(RESTART_WINDOW);
      end else if (window != '0) begin
        window <= window - 1'b1;
      end
    end
  end

  // drop every request that a bank issued before its registered fill_restart, because the bank issues
  // it again, and the window covers the relays to the banks and back
  assign stale_window = !mem_up || window_active;

  // Each bank queue takes its own copy of the window, registered from the same terms, because
  // one register could not reach the four queues along the north band in a cycle.
  logic [BANKS-1:0] stale_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_bank <= {BANKS{bridge_next != BRIDGE_RUN}};
    end else begin
      stale_bank <= {BANKS{(bridge_next != BRIDGE_RUN) || (mem_up && !mem_up_q) || window > WINDOW_W'(1)}};
    end
  end

  // request queues, one per bank
  logic [BANKS-1:0] queue_valid;
  logic [BANKS-1:0] queue_stale;
  mem_t queue_request [BANKS];
  logic [LINE_W-1:0] queue_wdata [BANKS];
  logic [BANKS-1:0] queue_pop;
  logic [BANKS-1:0] queue_drop;
  logic [SOURCES-1:0] grant_q;
  logic [SOURCES-1:0] second_q;
  logic free_first_q;
  logic free_second_q;

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    logic [MEM_W+LINE_W:0] head;
    logic [$clog2(MEM_CREDITS+1)-1:0] count_unused;

    top_queue #(.DEPTH(MEM_CREDITS), .WIDTH(MEM_W + LINE_W + 1)) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(bank_valid[b]),
      .push_data({stale_bank[b], bank_data[b], bank_wdata[b]}),
      .pop(queue_pop[b] || queue_drop[b]),
      .head_valid(queue_valid[b]),
      .head_data(head),
      .count(count_unused)
    );

    assign queue_stale[b] = head[MEM_W+LINE_W];
    assign queue_request[b] = head[MEM_W+LINE_W-1:LINE_W];
    assign queue_wdata[b] = head[LINE_W-1:0];
    assign queue_drop[b] = queue_valid[b] && (queue_stale[b] || stale_bank[b]) && !grant_q[b] && !second_q[b];
  end

  // command arbitration, registered before it steers the data, and a write takes a second
  // cycle for the upper half of its data
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] is_write;
  logic write_first;
  logic read_room;
  logic write_room;

  // The room flags, the pick stage and the FIFO writes are all registered, so the four grants
  // before this one are not yet in the space counts, and a grant needs 5 command entries and a
  // write 10 data entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_room <= 1'b0;
      write_room <= 1'b0;
    end else begin
      read_room <= mem_up && command_space >= 7'd5;
      write_room <= mem_up && command_space >= 7'd5 && wdata_space >= 7'd10;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    assign is_write[b] = queue_request[b].write;
  end

  assign is_write[BANKS] = free_write;
  assign write_first = (grant_q & is_write) != '0;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic valid;
    logic stale;

    if (s < BANKS) begin : g_bank
      assign valid = queue_valid[s] && !queue_stale[s];
      assign stale = stale_bank[s];
    end else begin : g_free
      assign valid = free_valid && !free_first_q && !free_second_q;
      assign stale = stale_window;
    end

    assign request[s] = valid && !stale && !write_first && !grant_q[s] && !second_q[s] && (is_write[s] ? write_room : read_room);
  end

  top_rr_arbiter #(.N(SOURCES)) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .advance(1'b1),
    .grant(grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_up) begin
      grant_q <= '0;
      second_q <= '0;
    end else begin
      grant_q <= grant;
      second_q <= grant_q & is_write;
    end
  end

  // pick stage
  // Each bank's granted word is registered beside its own queue before the sources are
  // merged, because the four bank queues lie along the east column and one select across
  // them did not fit the cycle. The free list instead holds its word a cycle longer and
  // is popped a cycle later, because its pick registers landed beside the free list,
  // some 450 um from the grant. Either way a command takes one cycle more.
  logic [SOURCES-1:0] active;
  mem_t picked_request [BANKS];
  logic [127:0] picked_wdata [BANKS];
  logic [SOURCES-1:0] picked_source;
  logic pick_command;
  logic pick_wdata;

  assign active = grant_q | second_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_up) begin
      pick_command <= 1'b0;
      pick_wdata <= 1'b0;
      free_first_q <= 1'b0;
      free_second_q <= 1'b0;
    end else begin
      pick_command <= (grant_q != '0);
      pick_wdata <= write_first || (second_q != '0);
      free_first_q <= grant_q[BANKS];
      free_second_q <= second_q[BANKS];
    end
  end

  always_ff @(posedge clk) begin
    picked_source <= active;
  end

  for (genvar s = 0; s < BANKS; s++) begin : g_pick
    logic pick_clk;
    mem_t request_q;
    logic [127:0] wdata_q;

    l2p_clock_gate u_pick_gate (
      .clk(clk),
      .enable(active[s] || picked_source[s] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(pick_clk)
    );

    always_ff @(posedge pick_clk) begin
      request_q <= active[s] ? queue_request[s] : '0;
      wdata_q <= !active[s] ? '0 : second_q[s] ? queue_wdata[s][255:128] : queue_wdata[s][127:0];
    end

    assign picked_request[s] = request_q;
    assign picked_wdata[s] = wdata_q;
  end

  // merge stage
  // A bank's pick register is cleared during reset and in the cycle after its grant, so the
  // words merge by OR.
  logic [2:0] id_source;
  mem_t chosen;
  logic [127:0] chosen_wdata;

  always_comb begin
    mem_t free_request;
    free_request = '0;
    free_request.write = free_write;
    free_request.line = free_line;
    chosen = {MEM_W{picked_source[BANKS]}} & free_request;
    chosen_wdata = free_second_q ? free_wdata[255:128] : {128{free_first_q}} & free_wdata[127:0];
    id_source = {3{picked_source[BANKS]}} & FREE_SOURCE;
    for (int s = 0; s < BANKS; s++) begin
      chosen = chosen | picked_request[s];
      chosen_wdata = chosen_wdata | picked_wdata[s];
      id_source = id_source | ({3{picked_source[s]}} & 3'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_up) begin
      command_write <= 1'b0;
      wdata_write <= 1'b0;
    end else begin
      command_write <= pick_command;
      wdata_write <= pick_wdata;
    end
  end

  logic wdata_clk;

  l2p_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(pick_wdata),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge clk) begin
    if (pick_command) begin
      command_data <= {chosen.write, chosen.lane_only, chosen.lane, id_source, chosen.tag, 10'd0, chosen.line};
    end
  end

  always_ff @(posedge wdata_clk) begin
    wdata_data <= chosen_wdata;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_pop[b] = second_q[b] || (grant_q[b] && !is_write[b]);
    end
  end

  assign free_ready = free_second_q || (free_first_q && !free_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_credit <= '0;
    end else begin
      bank_credit <= queue_pop | queue_drop;
    end
  end

  // responses, with the read data for R
  logic response_read;
  logic [2:0] response_source;
  logic response_take;

  assign response_read = response_data[17];
  assign response_source = response_data[14:12];
  assign response_take = mem_up && response_valid && (!response_read || read_data_valid);
  assign response_pop = response_take;
  assign read_data_pop = response_take && response_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      fill_write_ack <= '0;
      free_resp_valid <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        fill_valid[b] <= response_take && response_read && response_source == 3'(b);
        fill_write_ack[b] <= response_take && !response_read && response_source == 3'(b);
      end
      free_resp_valid <= response_take && response_source == FREE_SOURCE;
    end
  end

  always_ff @(posedge clk) begin
    if (response_take) begin
      fill_tag <= response_data[MEM_TAG_W-1:0];
      free_resp_write <= !response_read;
    end
    if (response_take && response_read) begin
      fill_data <= read_data;
    end
  end

  assign free_resp_data = fill_data;

endmodule
