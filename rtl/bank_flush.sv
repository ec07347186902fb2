module bank_flush
  import l2p_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic head_valid,
  input  logic [1:0] head_kind,
  input  logic [TAG_W-1:0] head_tag,
  output logic head_take,

  input  logic walk_idle,
  input  logic walk_ready,
  input  logic update_idle,
  input  logic update_ready,
  input  logic buffer_empty,
  input  logic walk_done,
  input  logic update_done,

  output logic busy,
  output logic start,
  output logic result_valid,
  output logic [TAG_W-1:0] result_tag,
  input  logic result_taken
);

  localparam logic [1:0] S_IDLE = 2'd0;
  localparam logic [1:0] S_CLEAN = 2'd1;
  localparam logic [1:0] S_DRAIN = 2'd2;
  localparam logic [1:0] S_RESULT = 2'd3;

  logic reset_q;
  logic [1:0] state;
  logic walk_finished;
  logic update_finished;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // the flush writes lines without buffer entries, so an earlier write of the same block must have its
  // response first
  assign head_take = (state == S_IDLE) && head_valid && (head_kind == WORK_FLUSH)
                     && walk_idle && walk_ready && update_idle && update_ready && buffer_empty;
  assign start = head_take;
  assign busy = (state != S_IDLE);
  assign result_valid = (state == S_RESULT);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state <= S_IDLE;
      walk_finished <= 1'b0;
      update_finished <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          walk_finished <= 1'b0;
          update_finished <= 1'b0;
          if (head_take) begin
            result_tag <= head_tag;
            state <= S_CLEAN;
          end
        end
        S_CLEAN: begin
          walk_finished <= walk_finished || walk_done;
          update_finished <= update_finished || update_done;
          if ((walk_finished || walk_done) && (update_finished || update_done)) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (buffer_empty) begin
            state <= S_RESULT;
          end
        end
        default: begin
          if (result_taken) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

endmodule
