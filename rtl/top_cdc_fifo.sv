module top_cdc_fifo #(
  parameter int MACROS = 1
) (
  input  logic write_clk,
  input  logic write_hold,
  input  logic write_clear,
  input  logic write_enable,
  input  logic [64*MACROS-1:0] write_data,
  output logic [6:0] write_space,

  input  logic read_clk,
  input  logic read_hold,
  input  logic read_clear,
  output logic read_valid,
  output logic [64*MACROS-1:0] read_data,
  input  logic read_pop
);

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // write side
  logic [6:0] write_ptr;
  logic [6:0] write_gray;
  logic [6:0] read_gray_sync;
  logic [6:0] write_used;
  logic [6:0] read_ptr;
  logic [6:0] read_gray;
  logic [6:0] write_gray_sync;
  logic [6:0] read_waiting;
  logic [1:0] slot_count;
  logic [64*MACROS-1:0] slot_data [2];
  logic in_flight;
  logic [1:0] after_pop;
  logic issue;
  logic [64*MACROS-1:0] macro_data;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_enable && !write_hold) begin
      write_ptr <= write_ptr + 1'b1;
      write_gray <= (write_ptr + 1'b1) ^ ((write_ptr + 1'b1) >> 1);
    end
  end

  l2p_sync #(.WIDTH(7)) u_read_ptr_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_sync)
  );

  assign write_used = write_ptr - gray_to_binary(read_gray_sync);
  assign write_space = write_hold ? 7'd0 : 7'd64 - write_used;

  // read side

  l2p_sync #(.WIDTH(7)) u_write_ptr_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_sync)
  );

  assign read_waiting = gray_to_binary(write_gray_sync) - read_ptr;
  assign after_pop = slot_count - ((read_pop && slot_count != 2'd0) ? 2'd1 : 2'd0);
  assign issue = !read_hold && read_waiting != 7'd0 && (after_pop + (in_flight ? 2'd1 : 2'd0)) <= 2'd1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_ptr <= '0;
      read_gray <= '0;
      in_flight <= 1'b0;
      slot_count <= '0;
    end else begin
      if (issue) begin
        read_ptr <= read_ptr + 1'b1;
        read_gray <= (read_ptr + 1'b1) ^ ((read_ptr + 1'b1) >> 1);
      end
      in_flight <= issue;
      slot_count <= after_pop + (in_flight ? 2'd1 : 2'd0);
    end
  end

  // two output slots, slot 0 is the head
  always_ff @(posedge read_clk) begin
    if (read_pop && slot_count == 2'd2) begin
      slot_data[0] <= slot_data[1];
    end
    if (in_flight) begin
      if (after_pop == 2'd0) begin
        slot_data[0] <= macro_data;
      end else begin
        slot_data[1] <= macro_data;
      end
    end
  end

  assign read_valid = !read_hold && slot_count != 2'd0;
  assign read_data = slot_data[0];

  // macros side by side
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    l2p_regfile_64x64 u_regfile (
      .write_clk(write_clk),
      .write_enable(write_enable && !write_hold),
      .write_addr(write_ptr[5:0]),
      .write_data(write_data[64*macro +: 64]),
      .read_clk(read_clk),
      .read_enable(issue),
      .read_addr(read_ptr[5:0]),
      .read_data(macro_data[64*macro +: 64])
    );
  end

endmodule
