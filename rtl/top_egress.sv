module top_egress
  import l2p_pkg::*;
#(
  parameter int RESULT_SLOTS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_enable,

  input  logic [BANKS-1:0] host_valid,
  input  logic [95:0] host_data [BANKS],
  output logic [BANKS-1:0] host_credit,

  input  logic result_valid,
  input  logic [95:0] result_data,
  output logic result_credit,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [95:0] rsp_data,

  output logic [BANKS-1:0] flush_done,
  output logic cow_done,
  output logic [NS_W-1:0] cow_done_ns
);

  localparam int SOURCES = BANKS + 1;

  logic [95:0] out_data;
  logic [2:0] out_source;
  logic [95:0] spare_data;
  logic [2:0] spare_source;
  logic [1:0] out_count;
  logic out_valid;
  logic out_free;
  logic leave;
  logic [2:0] leave_source;
  logic left;
  logic [2:0] left_source;

  // the result register drives the port straight, and a spare register takes the next result while
  // the port is stalled, so that rsp_ready selects the data but never reaches the arbiter
  assign rsp_valid = out_valid && port_enable;
  assign rsp_data = out_data;
  assign leave = rsp_valid && rsp_ready;
  assign leave_source = out_source;
  assign out_free = (out_count != 2'd2);

  // bank result stage
  // It captures the bank outputs with no logic in front, because the wire from the lowest bank takes
  // the whole cycle. The data loads in every cycle to keep the valid bit off 96 enables.
  logic [BANKS-1:0] stage_valid;
  logic [95:0] stage_data [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= host_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= host_data;
  end

  // bank results, queued only when they cannot go straight to the result register
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant;
  logic [95:0] candidate [SOURCES];
  logic [BANKS-1:0] is_flush;
  logic [BANKS-1:0] queue_valid;
  logic [95:0] queue_head [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic incoming;
    logic bypass;
    logic [$clog2(HOST_CREDITS+1)-1:0] count_unused;

    assign is_flush[b] = stage_data[b][91:88] == OP_FLUSH;
    assign incoming = stage_valid[b] && !is_flush[b];
    assign bypass = !queue_valid[b] && incoming && grant[b] && out_free;

    top_queue #(.DEPTH(HOST_CREDITS), .WIDTH(96)) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(incoming && !bypass),
      .push_data(stage_data[b]),
      .pop(queue_valid[b] && grant[b] && out_free),
      .head_valid(queue_valid[b]),
      .head_data(queue_head[b]),
      .count(count_unused)
    );

    assign request[b] = queue_valid[b] || incoming;
    assign candidate[b] = queue_valid[b] ? queue_head[b] : stage_data[b];
  end

  // own results of the ingress
  // A granted result leaves the queue a cycle later, so that the grant never reaches the
  // queue's head register, and the queue sits out the arbitration in that cycle. Own
  // results then leave at most every other cycle, which configuration traffic never needs.
  logic top_valid;
  logic top_taken;
  logic [95:0] top_head;
  logic [$clog2(RESULT_SLOTS+1)-1:0] top_count_unused;

  top_queue #(.DEPTH(RESULT_SLOTS), .WIDTH(96)) u_top_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(result_valid),
    .push_data(result_data),
    .pop(top_taken),
    .head_valid(top_valid),
    .head_data(top_head),
    .count(top_count_unused)
  );

  assign request[BANKS] = top_valid && !top_taken;
  assign candidate[BANKS] = top_head;

  top_rr_arbiter #(.N(SOURCES)) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .advance(out_free),
    .grant(grant)
  );

  // result register
  logic [95:0] chosen;
  logic [2:0] chosen_source;

  always_comb begin
    chosen = '0;
    chosen_source = '0;
    for (int s = 0; s < SOURCES; s++) begin
      chosen = chosen | ({96{grant[s]}} & candidate[s]);
      chosen_source = chosen_source | ({3{grant[s]}} & 3'(s));
    end
  end

  logic load;

  assign load = out_free && request != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
      out_valid <= 1'b0;
    end else begin
      out_count <= out_count + 2'(load) - 2'(leave);
      out_valid <= (out_count + 2'(load) - 2'(leave)) != 2'd0;
    end
  end

  logic fill_out;
  logic fill_spare;

  assign fill_out = (out_count == 2'd0 && load) || (leave && (out_count == 2'd2 || load));
  // the spare register also loads when the result register is taking the same result, which keeps
  // rsp_ready off its enables
  assign fill_spare = load && out_count == 2'd1;

  always_ff @(posedge clk) begin
    if (fill_out) begin
      if (out_count == 2'd2) begin
        out_data <= spare_data;
        out_source <= spare_source;
      end else begin
        out_data <= chosen;
        out_source <= chosen_source;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_spare) begin
      spare_data <= chosen;
      spare_source <= chosen_source;
    end
  end

  // credits go back when a result leaves the port, or at once for an intercepted flush result
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    logic [3:0] pending;
    logic [3:0] total;

    assign total = pending + ((left && left_source == 3'(b)) ? 4'd1 : 4'd0) + ((stage_valid[b] && is_flush[b]) ? 4'd1 : 4'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= '0;
        host_credit[b] <= 1'b0;
      end else begin
        pending <= total - ((total != 4'd0) ? 4'd1 : 4'd0);
        host_credit[b] <= (total != 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    left_source <= leave_source;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left <= 1'b0;
      flush_done <= '0;
      top_taken <= 1'b0;
      cow_done <= 1'b0;
    end else begin
      left <= leave;
      flush_done <= stage_valid & is_flush;
      top_taken <= request[BANKS] && grant[BANKS] && out_free;
      cow_done <= load && chosen_source != 3'(BANKS) && chosen[91:88] == OP_COW;
    end
  end

  assign result_credit = top_taken;

  always_ff @(posedge clk) begin
    cow_done_ns <= chosen[71:68];
  end

endmodule
