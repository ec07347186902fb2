module l2p_bank
  import l2p_pkg::*;
#(
  parameter int WALK_CONTEXTS = 24,
  parameter int SCAN_CHAINS = 20
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  // scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,

  // new work from dispatch
  input  logic req_work_valid,
  input  logic [WORK_W-1:0] req_work_data,
  output logic req_work_credit,

  // update operations from the CoW unit
  input  logic req_upd_valid,
  input  logic [UPD_W-1:0] req_upd_data,
  output logic req_upd_credit,

  // replies to this bank's contexts
  input  logic req_rep_valid,
  input  logic [REP_IN_W-1:0] req_rep_data,

  // refill data and write responses
  input  logic fill_restart,
  input  logic fill_valid,
  input  logic fill_write_ack,
  input  logic [MEM_TAG_W-1:0] fill_tag,
  input  logic [LINE_W-1:0] fill_data,

  // host results
  output logic rsp_host_valid,
  output logic [95:0] rsp_host_data,
  input  logic rsp_host_credit,

  // context requests to the CoW unit
  output logic rsp_cow_valid,
  output logic [COW_W-1:0] rsp_cow_data,
  input  logic rsp_cow_credit,

  // replies from update operations
  output logic rsp_rep_valid,
  output logic [REP_OUT_W-1:0] rsp_rep_data,
  input  logic rsp_rep_credit,

  // refill reads and writebacks
  output logic mem_valid,
  output logic [MEM_W-1:0] mem_data,
  output logic [LINE_W-1:0] mem_wdata,
  input  logic mem_credit,

  // base registers, static while work is in flight, 32-byte aligned
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ADDR_W-1:0] base_node,
  input  logic [ADDR_W-1:0] base_count
  // verilator lint_on UNUSEDSIGNAL
);

  // reset distribution
  // rst_core_n comes from a register of the top on this clock, so one input register is enough. A longer
  // chain would keep the port registers in reset after the dispatch of the top can already send work.
  logic reset;
  logic reset_ports;

  always_ff @(posedge clk_core) begin
    reset <= !rst_core_n;
  end

  // the port registers leave reset in the same cycle as the units behind them
  always_ff @(posedge clk_core) begin
    reset_ports <= reset;
  end

  assign scan_out = '0;

  // port registers
  logic work_valid_q;
  work_t work_data_q;
  logic upd_valid_q;
  upd_t upd_data_q;
  logic rep_valid_q;
  rep_in_t rep_data_q;
  logic fill_restart_q;
  logic fill_valid_q;
  logic fill_write_ack_q;
  logic [MEM_TAG_W-1:0] fill_tag_q;
  logic [LINE_W-1:0] fill_data_q;
  logic host_credit_q;
  logic cow_credit_q;
  logic rep_credit_q;
  logic mem_credit_q;
  logic [ADDR_W-6:0] base_node_q;
  logic [ADDR_W-6:0] base_count_q;

  always_ff @(posedge clk_core) begin
    if (reset_ports) begin
      work_valid_q <= 1'b0;
      upd_valid_q <= 1'b0;
      rep_valid_q <= 1'b0;
      fill_restart_q <= 1'b0;
      fill_valid_q <= 1'b0;
      fill_write_ack_q <= 1'b0;
      host_credit_q <= 1'b0;
      cow_credit_q <= 1'b0;
      rep_credit_q <= 1'b0;
      mem_credit_q <= 1'b0;
    end else begin
      work_valid_q <= req_work_valid;
      upd_valid_q <= req_upd_valid;
      rep_valid_q <= req_rep_valid;
      fill_restart_q <= fill_restart;
      fill_valid_q <= fill_valid;
      fill_write_ack_q <= fill_write_ack;
      host_credit_q <= rsp_host_credit;
      cow_credit_q <= rsp_cow_credit;
      rep_credit_q <= rsp_rep_credit;
      mem_credit_q <= mem_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    work_data_q <= req_work_data;
    upd_data_q <= req_upd_data;
    rep_data_q <= req_rep_data;
    fill_tag_q <= fill_tag;
    fill_data_q <= fill_data;
    base_node_q <= base_node[ADDR_W-1:5];
    base_count_q <= base_count[ADDR_W-1:5];
  end

  // input queue
  logic head_valid;
  work_t head_item;
  logic head_stored;
  logic [LBA_W-1:0] stored_lba;
  logic [NODE_W-1:0] head_root;
  logic walk_take;
  logic flush_take;

  bank_work_queue u_queue (
    .clk(clk_core),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(work_valid_q),
    .in_item(work_data_q),
    .head_valid(head_valid),
    .head_item(head_item),
    .head_stored(head_stored),
    .stored_lba(stored_lba),
    .head_root(head_root),
    .head_take(walk_take || flush_take),
    .credit(req_work_credit)
  );

  // fill events, from memory or from the writeback buffer
  logic event_valid;
  logic [MEM_TAG_W-1:0] event_tag;
  logic [LINE_W-1:0] event_data;

  logic node_push;
  logic [ADDR_W-6:0] node_push_line;
  logic [LINE_W-1:0] node_push_data;
  logic count_push;
  logic [ADDR_W-6:0] count_push_line;
  logic [1:0] count_push_lane;
  logic [LINE_W-1:0] count_push_data;
  logic push_ok;
  logic buffer_empty;
  logic node_write_want;
  logic node_write;
  logic node_write_ok;
  logic count_write;
  logic count_write_ok;
  logic write_idle;

  logic node_refill_valid;
  logic [MEM_TAG_W-1:0] node_refill_tag;
  logic [NODE_W-1:0] node_refill_node;
  logic node_refill_accept;
  logic count_refill_valid;
  logic [MEM_TAG_W-1:0] count_refill_tag;
  logic [PEN_W-1:2] count_refill_pen;
  logic count_refill_accept;

  // flush sequencing
  logic flush_busy;
  logic flush_start;
  logic flush_result_valid;
  logic [TAG_W-1:0] flush_result_tag;
  logic flush_result_taken;
  logic walk_idle;
  logic walk_ready;
  logic walk_flush_done;
  logic update_idle;
  logic update_ready;
  logic update_flush_done;

  bank_flush u_flush (
    .clk(clk_core),
    .reset(reset),
    .head_valid(head_valid),
    .head_kind(head_item.kind),
    .head_tag(head_item.tag),
    .head_take(flush_take),
    .walk_idle(walk_idle),
    .walk_ready(walk_ready),
    .update_idle(update_idle),
    .update_ready(update_ready),
    .buffer_empty(buffer_empty),
    .walk_done(walk_flush_done),
    .update_done(update_flush_done),
    .busy(flush_busy),
    .start(flush_start),
    .result_valid(flush_result_valid),
    .result_tag(flush_result_tag),
    .result_taken(flush_result_taken)
  );

  // walk contexts and node cache
  cow_t cow_data;

  bank_walk #(.CONTEXTS(WALK_CONTEXTS)) u_walk (
    .clk(clk_core),
    .reset(reset),
    .scan_en(scan_en),
    .base_node(base_node_q),
    .head_valid(head_valid),
    .head_item(head_item),
    .head_stored(head_stored),
    .stored_lba(stored_lba),
    .input_lba(work_data_q.lba),
    .head_root(head_root),
    .head_take(walk_take),
    .hold(flush_busy),
    .flush_start(flush_start),
    .flush_done(walk_flush_done),
    .idle(walk_idle),
    .ready(walk_ready),
    .flush_result_valid(flush_result_valid),
    .flush_result_tag(flush_result_tag),
    .flush_result_taken(flush_result_taken),
    .fill_valid(event_valid),
    .fill_tag(event_tag[MEM_TAG_W-1:2]),
    .fill_data(event_data),
    .restart(fill_restart_q),
    .rep_valid(rep_valid_q),
    .rep_data(rep_data_q),
    .host_valid(rsp_host_valid),
    .host_data(rsp_host_data),
    .host_credit(host_credit_q),
    .cow_valid(rsp_cow_valid),
    .cow_data(cow_data),
    .cow_credit(cow_credit_q),
    .wb_push(node_push),
    .wb_push_line(node_push_line),
    .wb_push_data(node_push_data),
    .wb_ok(push_ok),
    .wb_write_want(node_write_want),
    .wb_write(node_write),
    .wb_write_ok(node_write_ok),
    .wb_write_idle(write_idle),
    .refill_valid(node_refill_valid),
    .refill_tag(node_refill_tag),
    .refill_node(node_refill_node),
    .refill_accept(node_refill_accept)
  );

  assign rsp_cow_data = cow_data;

  // update operations and reference counts
  rep_out_t rep_data;

  bank_update u_update (
    .clk(clk_core),
    .reset(reset),
    .base_count(base_count_q),
    .upd_valid(upd_valid_q),
    .upd_data(upd_data_q),
    .upd_credit(req_upd_credit),
    .fill_valid(event_valid),
    .fill_tag(event_tag),
    .fill_data(event_data),
    .restart(fill_restart_q),
    .rep_valid(rsp_rep_valid),
    .rep_data(rep_data),
    .rep_credit(rep_credit_q),
    .wb_push(count_push),
    .wb_push_line(count_push_line),
    .wb_push_lane(count_push_lane),
    .wb_push_data(count_push_data),
    .wb_ok(push_ok),
    .wb_write(count_write),
    .wb_write_ok(count_write_ok),
    .wb_write_idle(write_idle),
    .refill_valid(count_refill_valid),
    .refill_tag(count_refill_tag),
    .refill_pen(count_refill_pen),
    .refill_accept(count_refill_accept),
    .flush_start(flush_start),
    .flush_done(update_flush_done),
    .idle(update_idle),
    .ready(update_ready)
  );

  assign rsp_rep_data = rep_data;

  // writeback buffer and map memory requests
  mem_t mem_request;

  bank_writeback u_writeback (
    .clk(clk_core),
    .reset(reset),
    .scan_en(scan_en),
    .base_node(base_node_q),
    .base_count(base_count_q),
    .node_push(node_push),
    .node_push_line(node_push_line),
    .node_push_data(node_push_data),
    .count_push(count_push),
    .count_push_line(count_push_line),
    .count_push_lane(count_push_lane),
    .count_push_data(count_push_data),
    .push_ok(push_ok),
    .empty(buffer_empty),
    .node_write_want(node_write_want),
    .node_write(node_write),
    .node_write_ok(node_write_ok),
    .count_write(count_write),
    .count_write_ok(count_write_ok),
    .write_idle(write_idle),
    .node_refill_valid(node_refill_valid),
    .node_refill_tag(node_refill_tag),
    .node_refill_node(node_refill_node),
    .node_refill_accept(node_refill_accept),
    .count_refill_valid(count_refill_valid),
    .count_refill_tag(count_refill_tag),
    .count_refill_pen(count_refill_pen),
    .count_refill_accept(count_refill_accept),
    .fill_valid(fill_valid_q),
    .fill_write_ack(fill_write_ack_q),
    .fill_tag(fill_tag_q),
    .fill_data(fill_data_q),
    .restart(fill_restart_q),
    .event_valid(event_valid),
    .event_tag(event_tag),
    .event_data(event_data),
    .mem_valid(mem_valid),
    .mem_data(mem_request),
    .mem_wdata(mem_wdata),
    .mem_credit(mem_credit_q)
  );

  assign mem_data = mem_request;

endmodule
