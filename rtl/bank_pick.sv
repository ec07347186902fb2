module bank_pick #(
  parameter int COUNT = 24,
  parameter int INDEX_W = 5
) (
  input  logic clk,
  input  logic reset,
  input  logic [COUNT-1:0] request,
  input  logic take,
  output logic found,
  output logic [INDEX_W-1:0] index
);

  logic [INDEX_W-1:0] last;
  logic [COUNT-1:0] above;
  logic found_above;
  logic [INDEX_W-1:0] index_above;
  logic [INDEX_W-1:0] index_any;

  // requests after the last one taken win, so that every requester is served
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      above[i] = request[i] && (INDEX_W'(i) > last);
    end
    found_above = |above;
    found = |request;
    index_above = '0;
    index_any = '0;
    for (int i = COUNT - 1; i >= 0; i--) begin
      if (above[i]) begin
        index_above = INDEX_W'(i);
      end
      if (request[i]) begin
        index_any = INDEX_W'(i);
      end
    end
    index = found_above ? index_above : index_any;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last <= '0;
    end else if (take && found) begin
      last <= index;
    end
  end

endmodule
