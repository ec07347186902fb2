module fakeram7_128x64 (
  output reg [64-1:0] rd_out,
  input [7-1:0] addr_in,
  input we_in,
  input [64-1:0] wd_in,
  input clk,
  input ce_in
);

  reg [64-1:0] mem [0:128-1];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
