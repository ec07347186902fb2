module top_rr_arbiter #(
  parameter int N = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [N-1:0] request,
  input  logic advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] last;

  // the search starts after the last winner, written out for each winner so that it stays flat
  always_comb begin
    grant = '0;
    for (int winner = 0; winner < N; winner++) begin
      for (int index = 0; index < N; index++) begin
        logic blocked;
        blocked = 1'b0;
        for (int step = 1; step < N; step++) begin
          if (step < ((index - winner + N) % N)) begin
            blocked = blocked | request[(winner + step) % N];
          end
        end
        if (index == winner) begin
          blocked = |(request & ~(N'(1) << index));
        end
        grant[index] = grant[index] | (last[winner] & request[index] & !blocked);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= N'(1) << (N - 1);
    end else if (advance && request != '0) begin
      last <= grant;
    end
  end

endmodule
