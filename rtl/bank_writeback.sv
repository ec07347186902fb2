module bank_writeback
  import l2p_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [ADDR_W-6:0] base_node,
  input  logic [ADDR_W-6:0] base_count,

  input  logic node_push,
  input  logic [ADDR_W-6:0] node_push_line,
  input  logic [LINE_W-1:0] node_push_data,
  input  logic count_push,
  input  logic [ADDR_W-6:0] count_push_line,
  input  logic [1:0] count_push_lane,
  input  logic [LINE_W-1:0] count_push_data,
  output logic push_ok,
  output logic empty,

  input  logic node_write_want,
  input  logic node_write,
  output logic node_write_ok,
  input  logic count_write,
  output logic count_write_ok,
  output logic write_idle,

  input  logic node_refill_valid,
  input  logic [MEM_TAG_W-1:0] node_refill_tag,
  input  logic [NODE_W-1:0] node_refill_node,
  output logic node_refill_accept,
  input  logic count_refill_valid,
  input  logic [MEM_TAG_W-1:0] count_refill_tag,
  input  logic [PEN_W-1:2] count_refill_pen,
  output logic count_refill_accept,

  input  logic fill_valid,
  input  logic fill_write_ack,
  input  logic [MEM_TAG_W-1:0] fill_tag,
  input  logic [LINE_W-1:0] fill_data,
  input  logic restart,
  output logic event_valid,
  output logic [MEM_TAG_W-1:0] event_tag,
  output logic [LINE_W-1:0] event_data,

  output logic mem_valid,
  output mem_t mem_data,
  output logic [LINE_W-1:0] mem_wdata,
  input  logic mem_credit
);

  // Four entries stay free for pushes in flight, and the others cover a count miss every 40 cycles
  // of one bank while writes take 260 cycles to their response.
  localparam int ENTRIES = 12;
  localparam int EW = $clog2(ENTRIES);
  localparam int MEM_CREDITS_W = $clog2(MEM_CREDITS) + 1;
  localparam int OPEN_W = 11;
  // flushed lines go out with this tag, which no buffer entry uses
  localparam logic [MEM_TAG_W-1:0] DIRECT_TAG = MEM_TAG_W'(1) << (MEM_TAG_W - 1);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // buffer entries
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] send;
  logic [ENTRIES-1:0] acked;
  logic [ENTRIES-1:0] serve;
  logic [ENTRIES-1:0] newest;
  logic [ENTRIES-1:0] hold;
  logic [EW-1:0] hold_index [ENTRIES];
  logic [ENTRIES-1:0] lane_only;
  logic [1:0] lane [ENTRIES];
  logic [ADDR_W-6:0] line [ENTRIES];
  logic [MEM_TAG_W-1:0] serve_tag [ENTRIES];
  logic [LINE_W-1:0] data [ENTRIES];
  logic [ENTRIES-1:0] load_node;
  logic [ENTRIES-1:0] load_count;

  logic [EW:0] free_count;
  logic [EW-1:0] low_free;
  logic [EW-1:0] high_free;

  always_comb begin
    free_count = '0;
    low_free = '0;
    high_free = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_count = free_count + (EW+1)'(!valid[e]);
      if (!valid[e]) begin
        high_free = EW'(e);
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        low_free = EW'(e);
      end
    end
    load_node = '0;
    load_count = '0;
    if (node_push) begin
      load_node[low_free] = 1'b1;
    end
    if (count_push) begin
      load_count[high_free] = 1'b1;
    end
  end

  // both caches may push in this cycle and the next before the count is seen again
  always_ff @(posedge clk) begin
    if (reset_q) begin
      push_ok <= 1'b0;
    end else begin
      push_ok <= (free_count >= (EW+1)'(4));
    end
  end
  assign empty = (valid == '0);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    bank_gated_reg #(.WIDTH(LINE_W)) u_data (
      .clk(clk),
      .scan_en(scan_en),
      .enable(load_node[e] || load_count[e]),
      .d(load_node[e] ? node_push_data : count_push_data),
      .q(data[e])
    );
  end

  logic entry_ack;
  logic direct_ack;

  assign entry_ack = fill_write_ack && !fill_tag[MEM_TAG_W-1];
  assign direct_ack = fill_write_ack && fill_tag[MEM_TAG_W-1];

  // earlier write of the pushed block
  // A block pushed again while its earlier write has no response waits for that response,
  // because AXI4 can complete two writes to one address in either order.
  logic [ENTRIES-1:0] outstanding;
  logic [ENTRIES-1:0] node_before;
  logic [ENTRIES-1:0] count_before;
  logic [EW-1:0] node_before_index;
  logic [EW-1:0] count_before_index;

  always_comb begin
    node_before_index = '0;
    count_before_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      outstanding[e] = valid[e] && !acked[e] && newest[e] && !(entry_ack && fill_tag[EW-1:0] == EW'(e));
      node_before[e] = outstanding[e] && (line[e] == node_push_line);
      count_before[e] = outstanding[e] && (line[e] == count_push_line);
      if (node_before[e]) begin
        node_before_index = EW'(e);
      end
      if (count_before[e]) begin
        count_before_index = EW'(e);
      end
    end
  end

  // refill address
  logic refill_valid;
  logic refill_count;
  logic [MEM_TAG_W-1:0] refill_tag;
  logic [ADDR_W-6:0] refill_line;
  logic [1:0] refill_lane;
  logic refill_prefer_count;
  logic [ENTRIES-1:0] refill_match;
  logic refill_move;

  // buffer match, one cycle after the address
  logic check_valid;
  logic [MEM_TAG_W-1:0] check_tag;
  logic [ADDR_W-6:0] check_line;
  logic [1:0] check_lane;
  logic [ENTRIES-1:0] check_match;
  logic [ENTRIES-1:0] check_hit_vector;
  logic check_hit;
  logic check_send;
  logic check_done;

  assign check_hit_vector = check_match & ~acked;
  assign check_hit = check_valid && (|check_hit_vector) && !restart;
  assign check_done = check_hit || check_send;
  assign refill_move = refill_valid && (!check_valid || check_done);

  assign node_refill_accept = node_refill_valid && (!refill_valid || refill_move)
                              && !(count_refill_valid && refill_prefer_count);
  assign count_refill_accept = count_refill_valid && (!refill_valid || refill_move) && !node_refill_accept;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      refill_match[e] = valid[e] && !acked[e] && newest[e] && (line[e] == refill_line)
                        && (lane_only[e] == refill_count) && (!refill_count || lane[e] == refill_lane);
    end
  end

  // memory requests
  // Nothing is sent in the restart cycle. The top drops every request that the bank sent before it, and the
  // walk and the update unit ask again for every refill that has had no fill, so a request that left later
  // would be answered twice.
  logic [MEM_CREDITS_W-1:0] mem_credits;
  logic send_allowed;
  logic [ENTRIES-1:0] send_ready;
  logic send_found;
  logic [EW-1:0] send_index;
  logic write_send;

  always_comb begin
    send_ready = send & ~hold;
    send_found = |send_ready;
    send_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (send_ready[e]) begin
        send_index = EW'(e);
      end
    end
  end

  assign send_allowed = (mem_credits != '0) && !restart;
  assign check_send = check_valid && !check_hit && send_allowed;
  assign write_send = send_found && !check_send && send_allowed;

  // flushed lines, sent without a buffer entry whenever the port is free
  logic direct_free;
  logic direct_send;
  logic [OPEN_W-1:0] direct_open;

  assign direct_free = send_allowed && !check_valid && !send_found;
  assign node_write_ok = direct_free;
  assign count_write_ok = direct_free && !node_write_want;
  assign direct_send = node_write || count_write;
  assign write_idle = (direct_open == '0);

  always_ff @(posedge clk) begin
    if (reset_q || restart) begin
      direct_open <= '0;
    end else if (direct_send && !direct_ack) begin
      direct_open <= direct_open + 1'b1;
    end else if (!direct_send && direct_ack && direct_open != '0) begin
      direct_open <= direct_open - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      refill_valid <= 1'b0;
      refill_prefer_count <= 1'b0;
      check_valid <= 1'b0;
      mem_credits <= MEM_CREDITS_W'(MEM_CREDITS);
      mem_valid <= 1'b0;
    end else begin
      if (node_refill_accept) begin
        refill_valid <= 1'b1;
        refill_count <= 1'b0;
        refill_tag <= node_refill_tag;
        refill_line <= base_node + (ADDR_W-5)'(node_refill_node);
        refill_lane <= 2'b00;
        refill_prefer_count <= 1'b1;
      end else if (count_refill_accept) begin
        refill_valid <= 1'b1;
        refill_count <= 1'b1;
        refill_tag <= count_refill_tag;
        refill_line <= base_count + (ADDR_W-5)'(count_refill_pen[PEN_W-1:4]);
        refill_lane <= count_refill_pen[3:2];
        refill_prefer_count <= 1'b0;
      end else if (refill_move) begin
        refill_valid <= 1'b0;
      end
      if (refill_move) begin
        check_valid <= 1'b1;
      end else if (check_done) begin
        check_valid <= 1'b0;
      end
      mem_credits <= mem_credits + MEM_CREDITS_W'(mem_credit) - MEM_CREDITS_W'(check_send || write_send || direct_send);
      mem_valid <= check_send || write_send || direct_send;

      // refills not yet sent are asked for again
      if (restart) begin
        refill_valid <= 1'b0;
        check_valid <= 1'b0;
      end
    end
  end

  // a matched entry whose write completes is read from memory instead
  always_ff @(posedge clk) begin
    if (refill_move) begin
      check_tag <= refill_tag;
      check_line <= refill_line;
      check_lane <= refill_lane;
      check_match <= refill_match;
    end else begin
      check_match <= check_match & ~acked;
    end
  end

  always_ff @(posedge clk) begin
    if (check_send) begin
      mem_data.write <= 1'b0;
      mem_data.lane_only <= 1'b0;
      mem_data.lane <= check_lane;
      mem_data.tag <= check_tag;
      mem_data.line <= check_line;
      mem_wdata <= '0;
    end else if (direct_send) begin
      mem_data.write <= 1'b1;
      mem_data.lane_only <= count_write;
      mem_data.lane <= count_write ? count_push_lane : 2'b00;
      mem_data.tag <= DIRECT_TAG;
      mem_data.line <= count_write ? count_push_line : node_push_line;
      mem_wdata <= count_write ? count_push_data : node_push_data;
    end else begin
      mem_data.write <= 1'b1;
      mem_data.lane_only <= lane_only[send_index];
      mem_data.lane <= lane[send_index];
      mem_data.tag <= MEM_TAG_W'(send_index);
      mem_data.line <= line[send_index];
      mem_wdata <= data[send_index];
    end
  end

  // fills served from the buffer take the cycles that memory leaves free
  // Serves still waiting at a restart are dropped, and so is a fill event in the restart cycle itself,
  // because the refills behind them are asked for again.
  logic serve_found;
  logic [EW-1:0] serve_index;
  logic serve_go;
  logic event_pending;

  always_comb begin
    serve_found = |serve;
    serve_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (serve[e]) begin
        serve_index = EW'(e);
      end
    end
  end

  assign serve_go = serve_found && !fill_valid && !restart;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      event_pending <= 1'b0;
    end else begin
      event_pending <= fill_valid || serve_go;
    end
    event_tag <= fill_valid ? fill_tag : serve_tag[serve_index];
  end

  assign event_valid = event_pending && !restart;

  bank_gated_reg #(.WIDTH(LINE_W)) u_event_data (
    .clk(clk),
    .scan_en(scan_en),
    .enable(fill_valid || serve_go),
    .d(fill_valid ? fill_data : data[serve_index]),
    .q(event_data)
  );

  // entry state
  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid <= '0;
      send <= '0;
      acked <= '0;
      serve <= '0;
      newest <= '0;
      hold <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (load_node[e] || load_count[e]) begin
          valid[e] <= 1'b1;
          send[e] <= 1'b1;
          acked[e] <= 1'b0;
          serve[e] <= 1'b0;
          newest[e] <= 1'b1;
          hold[e] <= load_count[e] ? (|count_before) : (|node_before);
          hold_index[e] <= load_count[e] ? count_before_index : node_before_index;
          lane_only[e] <= load_count[e];
          lane[e] <= load_count[e] ? count_push_lane : 2'b00;
          line[e] <= load_count[e] ? count_push_line : node_push_line;
        end else begin
          if (write_send && send_index == EW'(e)) begin
            send[e] <= 1'b0;
          end
          if (entry_ack && fill_tag[EW-1:0] == EW'(e) && valid[e]) begin
            acked[e] <= 1'b1;
          end
          if (entry_ack && fill_tag[EW-1:0] == hold_index[e]) begin
            hold[e] <= 1'b0;
          end
          if ((node_push && node_before[e]) || (count_push && count_before[e])) begin
            newest[e] <= 1'b0;
          end
          if (check_hit && check_hit_vector[e]) begin
            serve[e] <= 1'b1;
            serve_tag[e] <= check_tag;
          end
          if (serve_go && serve_index == EW'(e)) begin
            serve[e] <= 1'b0;
          end
          if (valid[e] && acked[e] && !serve[e]) begin
            valid[e] <= 1'b0;
          end
          if (restart && valid[e] && !acked[e]) begin
            send[e] <= 1'b1;
          end
          if (restart) begin
            serve[e] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
