module top_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [WIDTH-1:0] entries [DEPTH];

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
        head_valid <= 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
        head_valid <= (count != $bits(count)'(1));
      end
    end
  end

  // entry storage, one gated clock per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    l2p_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_ptr == PTR_W'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entries[entry] = entry_data;
  end

  // the head is kept in its own register, so that no pointer mux sits in front of its readers
  logic [PTR_W-1:0] next_ptr;

  assign next_ptr = (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (pop) begin
      if (count >= $bits(count)'(2)) begin
        head_data <= entries[next_ptr];
      end else if (push) begin
        head_data <= push_data;
      end
    end else if (count == '0 && push) begin
      head_data <= push_data;
    end
  end

endmodule
