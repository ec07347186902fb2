module bank_work_queue
  import l2p_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic in_valid,
  input  work_t in_item,

  output logic head_valid,
  output work_t head_item,
  output logic head_stored,
  output logic [LBA_W-1:0] stored_lba,
  output logic [NODE_W-1:0] head_root,
  input  logic head_take,

  output logic credit
);

  localparam int DEPTH = WORK_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);

  work_t entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0] count;
  logic stored;
  logic front_valid;
  work_t front;
  logic front_load;
  logic front_from_input;
  logic push;
  logic pop;

  // the oldest item waits in its own register, so the head is never read through the entry mux
  assign head_valid = front_valid || in_valid;
  assign head_item = front_valid ? front : in_item;
  assign head_stored = front_valid;
  assign stored_lba = front.lba;

  // root of the first step, taken early for the first probe address
  function automatic logic [NODE_W-1:0] first_root(input logic [VER_W-1:0] version,
                                                   input logic [ROOT_BITS_W-1:0] root_bits,
                                                   input logic [LBA_W-1:0] lba);
    first_root = root_node(version, lba_bank(lba), root_bits, lba);
  endfunction

  logic [NODE_W-1:0] front_root;
  work_t front_next;

  assign front_next = front_from_input ? in_item : entry[read_ptr];
  assign head_root = front_valid ? front_root : first_root(in_item.path[0].version, in_item.path[0].root_bits, in_item.lba);
  assign stored = (count != '0);

  always_comb begin
    front_load = 1'b0;
    front_from_input = 1'b0;
    push = 1'b0;
    pop = 1'b0;
    if (front_valid) begin
      if (head_take) begin
        if (stored) begin
          front_load = 1'b1;
          pop = 1'b1;
          push = in_valid;
        end else if (in_valid) begin
          front_load = 1'b1;
          front_from_input = 1'b1;
        end
      end else begin
        push = in_valid;
      end
    end else if (in_valid && !head_take) begin
      front_load = 1'b1;
      front_from_input = 1'b1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    bank_gated_reg #(.WIDTH(WORK_W)) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(push && (write_ptr == PTR_W'(i))),
      .d(in_item),
      .q(entry[i])
    );
  end

  bank_gated_reg #(.WIDTH(WORK_W)) u_front (
    .clk(clk),
    .scan_en(scan_en),
    .enable(front_load),
    .d(front_next),
    .q(front)
  );

  always_ff @(posedge clk) begin
    if (front_load) begin
      front_root <= first_root(front_next.path[0].version, front_next.path[0].root_bits, front_next.lba);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      front_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
      if (front_load) begin
        front_valid <= 1'b1;
      end else if (head_take && front_valid) begin
        front_valid <= 1'b0;
      end
      credit <= head_valid && head_take;
    end
  end

endmodule
