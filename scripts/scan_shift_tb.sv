`timescale 1ns/1ps

module scan_shift_tb;

  parameter bit TOP_LEVEL = 0;
  parameter int CHAINS = 16;
  parameter int MAX_LENGTH = 1500;

  // Every chain shows at least this many bits after it has flushed.
  localparam int WINDOW = 256;
  localparam int CYCLES = MAX_LENGTH + WINDOW;
  localparam realtime PERIOD = 5.0;

  logic clock = 1'b0;
  logic reset_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // Both clock ports carry the scan clock, and functional inputs stay open.
  if (TOP_LEVEL) begin : level
    l2p dut (
      .clk_core(clock),
      .rst_core_n(reset_n),
      .clk_mem(clock),
      .rst_mem_n(reset_n),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : level
    l2p_bank dut (
      .clk_core(clock),
      .rst_core_n(reset_n),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end

  always #(PERIOD / 2) clock = !clock;

  // patterns: alternating bits, a walking one, then a pseudo-random tail of each chain's own
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr;
      lfsr = 32'h9e3779b9 * (chain + 1) | 32'h1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < 64)
          sent[cycle][chain] = (cycle + chain) % 2;
        else if (cycle < 96)
          sent[cycle][chain] = (cycle - 64) == chain % 32;
        else begin
          sent[cycle][chain] = lfsr[0];
          lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h80200003 : 32'h0);
        end
      end
    end
  end

  // shift: drive after the falling edge, sample before the rising one
  initial begin
    if ($bits(level.dut.scan_in) != CHAINS || $bits(level.dut.scan_out) != CHAINS)
      $fatal(1, "the netlist has %0d scan inputs and %0d scan outputs, the testbench %0d chains",
             $bits(level.dut.scan_in), $bits(level.dut.scan_out), CHAINS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = sent[cycle];
      #(PERIOD / 4);
      seen[cycle] = scan_out;
      #(PERIOD * 3 / 4);
    end
    judge();
    $finish;
  end

  // A chain of n flops shows the bit sent in cycle t at cycle t + n, inverted once for
  // each QN on the way. Its length is where its output first becomes known.
  task automatic judge();
    int misses = 0;
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int wrong = -1;
      logic inverted;
      for (int cycle = 0; cycle < CYCLES && length < 0; cycle++)
        if (!$isunknown(seen[cycle][chain]))
          length = cycle;
      if (length < 0) begin
        $error("chain %0d missed: scan_out[%0d] is still unknown after %0d cycles", chain, chain, CYCLES);
        misses++;
        continue;
      end
      inverted = seen[length][chain] ^ sent[0][chain];
      for (int cycle = length; cycle < CYCLES && wrong < 0; cycle++)
        if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ inverted))
          wrong = cycle;
      if (wrong >= 0) begin
        $error("chain %0d missed: scan_out[%0d] is known from cycle %0d, but differs from scan_in[%0d] at cycle %0d",
               chain, chain, length, chain, wrong);
        misses++;
        continue;
      end
      if (length == 0 || length > MAX_LENGTH) begin
        $error("chain %0d missed: %0d flops between scan_in[%0d] and scan_out[%0d], not 1 to %0d",
               chain, length, chain, chain, MAX_LENGTH);
        misses++;
        continue;
      end
      longest = length > longest ? length : longest;
      $display("chain %0d: %0d flops, %s", chain, length, inverted ? "inverting" : "not inverting");
    end
    $display("scan shift: %0d chains, the longest %0d flops, %0d misses", CHAINS, longest, misses);
  endtask

endmodule
