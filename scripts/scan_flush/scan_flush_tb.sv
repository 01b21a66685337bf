`timescale 1ns/1ps
// Shift-mode flush of every scan chain of one level's netlist.
module scan_flush_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;  // 100 MHz shift clock

  reg clk = 1'b0;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  reg [CYCLES-1:0] pattern [0:CHAINS-1];
  reg [CYCLES-1:0] observed [0:CHAINS-1];

  // Functional inputs are left open, so an X there must never reach a chain
  `DESIGN dut (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // PATTERN AND SHIFT
  // Each chain gets random runs of one level, 16 bits long on average. Any fault of
  // length, order or inversion shows at every run boundary, and the low toggle rate
  // keeps the simulation of the logic behind the flops short. Inputs change at the
  // falling edge, and each output is read just before the input of its cycle is applied.
  integer seed = 1;
  integer chain;
  integer cycle;
  reg level;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      level = $random(seed);
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        if (($random(seed) & 15) == 0)
          level = ~level;
        pattern[chain][cycle] = level;
      end
    end

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
    end
    judge();
    $finish;
  end

  // JUDGE
  // A bit shifted in before edge t leaves scan_out after edge t + length - 1, inverted
  // once for every inverting flop. A chain that fails is matched against every input
  // and delay, first exactly and then on its known bits only, and the match over the
  // most bits names what it carries instead.
  function automatic int carries(input int chain, input int source, input int delay, input bit inverted,
                                 input bit known_only);
    int index;
    int compared;
    compared = 0;
    for (index = delay; index < CYCLES; index = index + 1) begin
      if (known_only && observed[chain][index] !== 1'b0 && observed[chain][index] !== 1'b1)
        continue;
      if (observed[chain][index] !== (pattern[source][index - delay] ^ inverted))
        return 0;
      compared = compared + 1;
    end
    return compared;
  endfunction

  task automatic judge();
    int failures;
    int length;
    bit inverted;
    int mismatched;
    int unknown;
    int index;
    int best;
    int compared;
    int match [4];  // source, delay, inverting, known bits only
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = chain_length(chain);
      inverted = chain_inverts(chain);
      mismatched = 0;
      unknown = 0;
      for (index = length; index < CYCLES; index = index + 1) begin
        if (observed[chain][index] !== 1'b0 && observed[chain][index] !== 1'b1)
          unknown = unknown + 1;
        else if (observed[chain][index] !== (pattern[chain][index - length] ^ inverted))
          mismatched = mismatched + 1;
      end
      if (length < 0 || mismatched > 0 || unknown > 0) begin
        failures = failures + 1;
        $display("chain %0d FAIL: length %0d, inverting %0d, %0d of %0d bits wrong, %0d unknown",
                 chain, length, inverted, mismatched, CYCLES - length, unknown);
        best = 0;
        for (int known_only = 0; known_only < 2 && best == 0; known_only = known_only + 1)
          for (int source = 0; source < CHAINS; source = source + 1)
            for (int delay = 0; delay < CYCLES - 64; delay = delay + 1)
              for (int parity = 0; parity < 2; parity = parity + 1) begin
                compared = carries(chain, source, delay, parity, known_only);
                if (compared >= 64 && compared > best) begin
                  best = compared;
                  match = '{source, delay, parity, known_only};
                end
              end
        if (best == 0)
          $display("chain %0d carries no input pattern", chain);
        else if (match[3])
          $display("chain %0d carries scan_in[%0d] after %0d edges, inverting %0d, where known",
                   chain, match[0], match[1], match[2]);
        else
          $display("chain %0d carries scan_in[%0d] after %0d edges, inverting %0d", chain,
                   match[0], match[1], match[2]);
      end else begin
        $display("chain %0d PASS: length %0d, inverting %0d, %0d bits", chain, length, inverted,
                 CYCLES - length);
      end
    end
    $display("SCAN FLUSH %s", failures == 0 ? "PASS" : "FAIL");
  endtask

endmodule
