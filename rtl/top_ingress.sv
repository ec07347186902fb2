module top_ingress
  import l2p_pkg::*;
#(
  parameter int RESULT_SLOTS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_enable,
  input  logic run_enable,

  input  logic req_valid,
  output logic req_ready,
  input  logic [127:0] req_data,

  output logic [BANKS-1:0] work_valid,
  output logic [WORK_W-1:0] work_data [BANKS],
  input  logic [BANKS-1:0] work_credit,

  input  logic reserve_valid,
  input  logic free_empty,
  input  logic [PEN_W-1:0] reserve_pen,
  output logic reserve_take,

  output logic push_valid,
  output logic [PEN_W-1:0] push_pen,
  input  logic push_ready,

  output logic depth_write,
  output logic [31:0] depth_value,
  output logic free_flush_start,
  input  logic free_flush_done,

  output logic [ADDR_W-1:0] base_node,
  output logic [ADDR_W-1:0] base_count,
  output logic [ADDR_W-6:0] base_free,

  input  logic [15:0] cow_busy,
  output logic cow_accept,
  output logic [NS_W-1:0] cow_accept_ns,

  input  logic [BANKS-1:0] bank_flush_done,
  output logic held,

  output logic result_valid,
  output logic [95:0] result_data,
  input  logic result_credit
);

  localparam int SLOT_W = $clog2(RESULT_SLOTS + 1);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_BANKS,
    FLUSH_FREE,
    FLUSH_RESULT
  } flush_state_t;

  logic ready_q;
  logic head_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] head_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic skid_valid;
  logic [127:0] skid_data;
  logic advance;
  logic apply_valid;
  logic apply_set_ns;
  logic apply_set_base;
  logic [NS_W-1:0] apply_ns;
  logic [3:0] apply_select;
  logic [ADDR_W-1:0] apply_value;

  logic [15:0] ns_valid;
  logic [VER_W-1:0] ns_version [16];

  flush_state_t flush_state;
  logic [BANKS-1:0] banks_flushed;
  logic [TAG_W-1:0] flush_tag;
  logic [4:0] credits [BANKS];
  logic [BANKS-1:0] bank_ready;
  logic [SLOT_W-1:0] result_slots;

  // input skid, so that req_ready comes from a register
  assign req_ready = ready_q && port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (advance || !head_valid) begin
        head_valid <= skid_valid || (req_valid && req_ready);
        skid_valid <= 1'b0;
        ready_q <= run_enable;
      end else if (req_valid && req_ready) begin
        skid_valid <= 1'b1;
        ready_q <= 1'b0;
      end else begin
        ready_q <= run_enable && !skid_valid;
      end
    end
  end

  // the opcode and the bank hash are decoded on the way into the ingress register
  typedef struct packed {
    logic lookup;
    logic cow;
    logic set_ns;
    logic set_ver;
    logic set_base;
    logic free_push;
    logic flush;
    logic resume;
  } opcode_flags_t;

  logic [127:0] next_data;
  logic [3:0] next_opcode;
  opcode_flags_t next_flags;
  opcode_flags_t flags;
  logic [1:0] bank;

  assign next_data = skid_valid ? skid_data : req_data;
  assign next_opcode = next_data[127:124];

  always_comb begin
    next_flags.lookup = (next_opcode == OP_LOOKUP);
    next_flags.cow = (next_opcode == OP_COW);
    next_flags.set_ns = (next_opcode == OP_SET_NS);
    next_flags.set_ver = (next_opcode == OP_SET_VER);
    next_flags.set_base = (next_opcode == OP_SET_BASE);
    next_flags.free_push = (next_opcode == OP_FREE_PUSH);
    next_flags.flush = (next_opcode == OP_FLUSH);
    next_flags.resume = (next_opcode == OP_RESUME);
  end

  always_ff @(posedge clk) begin
    if (advance || !head_valid) begin
      head_data <= next_data;
      flags <= next_flags;
      bank <= lba_bank(next_data[31:0]);
    end
    if (!skid_valid) begin
      skid_data <= req_data;
    end
  end

  // decode
  logic [3:0] opcode;
  logic [NS_W-1:0] ns;
  logic [TAG_W-1:0] tag;
  logic [LBA_W-1:0] lba;
  logic is_lookup;
  logic is_cow;
  logic is_work;
  logic is_set_ns;
  logic is_set_ver;
  logic is_set_base;
  logic is_free_push;
  logic is_flush;
  logic is_resume;
  logic is_unknown;
  logic ns_ok;
  logic [VER_W-1:0] newest;
  logic ns_changes;

  assign opcode = head_data[127:124];
  assign ns = head_data[123:120];
  assign tag = head_data[111:96];
  assign lba = head_data[31:0];

  assign is_lookup = flags.lookup;
  assign is_cow = flags.cow;
  assign is_work = is_lookup || is_cow;
  assign is_set_ns = flags.set_ns;
  assign is_set_ver = flags.set_ver;
  assign is_set_base = flags.set_base;
  assign is_free_push = flags.free_push;
  assign is_flush = flags.flush;
  assign is_resume = flags.resume;
  assign is_unknown = (flags == '0);

  assign ns_ok = ns_valid[ns];
  assign newest = ns_version[ns];
  assign ns_changes = (head_data[7] != ns_ok) || (head_data[6:0] != newest);

  // stage 1 decisions
  logic slot_ok;
  logic flushing;
  logic flush_result_now;
  logic dispatch_work;
  logic no_space;
  logic op_go;

  assign slot_ok = (result_slots != '0);
  assign flushing = (flush_state != FLUSH_IDLE);
  assign flush_result_now = (flush_state == FLUSH_RESULT);
  assign dispatch_work = is_work && !held && ns_ok && (is_lookup || reserve_valid);
  assign no_space = is_cow && !held && ns_ok && !reserve_valid && free_empty;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_ready
    assign bank_ready[b] = (credits[b] != 5'd0);
  end

  always_comb begin
    op_go = slot_ok;
    if (dispatch_work) begin
      op_go = bank_ready[bank];
    end else if (is_cow && !held && ns_ok && !free_empty) begin
      op_go = 1'b0;
    end else if (is_set_ns) begin
      op_go = slot_ok && !(ns_changes && cow_busy[ns]);
    end else if (is_set_base || is_resume) begin
      op_go = slot_ok && !flushing;
    end else if (is_flush) begin
      // the banks flush only after every accepted COW has its result, so that no update or count fetch
      // reaches a bank once its flush has started
      op_go = slot_ok && !flushing && (&bank_ready) && (cow_busy == '0);
    end else if (is_free_push) begin
      op_go = slot_ok && !flushing && push_ready;
    end
  end

  assign advance = head_valid && !flush_result_now && !apply_valid && op_go;

  assign push_valid = advance && is_free_push;
  assign push_pen = head_data[PEN_W-1:0];
  assign reserve_take = advance && is_cow && dispatch_work;
  assign cow_accept = reserve_take;
  assign cow_accept_ns = ns;

  // SET_NS and SET_BASE take effect a cycle after they leave the ingress register, which
  // stalls for that cycle, to keep the table and base writes off the advance decision

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
      apply_set_ns <= 1'b0;
      apply_set_base <= 1'b0;
    end else begin
      apply_valid <= advance && (is_set_ns || is_set_base);
      apply_set_ns <= advance && is_set_ns;
      apply_set_base <= advance && is_set_base;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      apply_ns <= ns;
      apply_select <= head_data[119:116];
      apply_value <= head_data[ADDR_W-1:0];
    end
  end

  // namespace table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ns_valid <= '0;
    end else if (apply_set_ns) begin
      ns_valid[apply_ns] <= apply_value[7];
    end
  end

  always_ff @(posedge clk) begin
    if (apply_set_ns) begin
      ns_version[apply_ns] <= apply_value[6:0];
    end
  end

  // version table, low word holds steps 0 to 3
  logic [6:0] table_addr;
  logic [63:0] path_low;
  logic [63:0] path_high;
  logic write_low;
  logic write_high;

  assign table_addr = is_set_ver ? head_data[94:88] : newest;
  assign write_low = advance && is_set_ver && !head_data[95];
  assign write_high = advance && is_set_ver && head_data[95];

  l2p_sram_128x64 u_version_low (
    .clk(clk),
    .ce((head_valid && is_work) || write_low),
    .we(is_set_ver),
    .addr(table_addr),
    .wdata(head_data[63:0]),
    .rdata(path_low)
  );

  l2p_sram_128x64 u_version_high (
    .clk(clk),
    .ce((head_valid && is_work) || write_high),
    .we(is_set_ver),
    .addr(table_addr),
    .wdata(head_data[63:0]),
    .rdata(path_high)
  );

  // base registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_node <= '0;
      base_count <= '0;
      base_free <= '0;
    end else if (apply_set_base) begin
      if (apply_select == BASE_NODE) begin
        base_node <= apply_value;
      end
      if (apply_select == BASE_COUNT) begin
        base_count <= apply_value;
      end
      if (apply_select == BASE_FREE) begin
        base_free <= apply_value[ADDR_W-1:5];
      end
    end
  end

  assign depth_write = apply_set_base && apply_select == BASE_FREE_DEPTH;
  assign depth_value = apply_value[31:0];

  // work credits
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    logic take;

    assign take = advance && ((dispatch_work && bank == 2'(b)) || is_flush);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[b] <= 5'(WORK_CREDITS);
      end else if (take && !work_credit[b]) begin
        credits[b] <= credits[b] - 5'd1;
      end else if (work_credit[b] && !take) begin
        credits[b] <= credits[b] + 5'd1;
      end
    end
  end

  // stage 2 holds the work item while the version table is read
  logic [BANKS-1:0] stage2_bank;
  logic [1:0] stage2_kind;
  logic [TAG_W-1:0] stage2_tag;
  logic [NS_W-1:0] stage2_ns;
  logic [LBA_W-1:0] stage2_lba;
  logic [PEN_W-1:0] stage2_pen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_bank <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        stage2_bank[b] <= advance && ((dispatch_work && bank == 2'(b)) || is_flush);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      stage2_kind <= is_flush ? WORK_FLUSH : (is_cow ? WORK_COW : WORK_LOOKUP);
      stage2_tag <= tag;
      stage2_ns <= ns;
      stage2_lba <= lba;
      stage2_pen <= reserve_pen;
    end
  end

  // dispatch registers, one per bank, placed along the west column
  work_t stage2_work;

  always_comb begin
    stage2_work.kind = stage2_kind;
    stage2_work.tag = stage2_tag;
    stage2_work.ns = stage2_ns;
    stage2_work.lba = stage2_lba;
    stage2_work.path = {path_high, path_low};
    stage2_work.new_pen = stage2_pen;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_dispatch
    logic dispatch_clk;
    logic [WORK_W-1:0] dispatch_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        work_valid[b] <= 1'b0;
      end else begin
        work_valid[b] <= stage2_bank[b];
      end
    end

    l2p_clock_gate u_gate (
      .clk(clk),
      .enable(stage2_bank[b]),
      .test_enable(scan_en),
      .gated_clk(dispatch_clk)
    );

    always_ff @(posedge dispatch_clk) begin
      dispatch_data <= stage2_work;
    end

    assign work_data[b] = dispatch_data;
  end

  // hold and flush sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b1;
      flush_state <= FLUSH_IDLE;
      banks_flushed <= '0;
    end else begin
      if (advance && is_flush) begin
        held <= 1'b1;
      end else if (advance && is_resume) begin
        held <= 1'b0;
      end

      case (flush_state)
        FLUSH_IDLE: begin
          banks_flushed <= '0;
          if (advance && is_flush) begin
            flush_state <= FLUSH_BANKS;
          end
        end
        FLUSH_BANKS: begin
          banks_flushed <= banks_flushed | bank_flush_done;
          if (&(banks_flushed | bank_flush_done)) begin
            flush_state <= FLUSH_FREE;
          end
        end
        FLUSH_FREE: begin
          if (free_flush_done) begin
            flush_state <= FLUSH_RESULT;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (advance && is_flush) begin
      flush_tag <= tag;
    end
  end

  assign free_flush_start = (flush_state == FLUSH_BANKS) && (&(banks_flushed | bank_flush_done));

  // own results
  logic [3:0] status;
  logic result_now;

  always_comb begin
    status = ST_DONE;
    if (is_unknown || (is_work && !ns_ok) || (is_set_base && head_data[119:118] != 2'b00)) begin
      status = ST_BAD;
    end else if (is_work && held) begin
      status = ST_HELD;
    end else if (no_space) begin
      status = ST_NO_SPACE;
    end
  end

  assign result_now = advance && !dispatch_work && !is_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_slots <= SLOT_W'(RESULT_SLOTS);
    end else begin
      result_valid <= result_now || flush_result_now;
      if ((result_now || (advance && is_flush)) && !result_credit) begin
        result_slots <= result_slots - 1'b1;
      end else if (result_credit && !(result_now || (advance && is_flush))) begin
        result_slots <= result_slots + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_result_now) begin
      result_data <= {ST_DONE, OP_FLUSH, flush_tag, 72'd0};
    end else if (head_valid) begin
      result_data <= '0;
      result_data[95:92] <= status;
      result_data[91:88] <= opcode;
      result_data[87:72] <= tag;
      if (is_work) begin
        result_data[71:68] <= ns;
        result_data[31:0] <= lba;
      end
      if (no_space) begin
        result_data[67:61] <= newest;
      end
    end
  end

endmodule
