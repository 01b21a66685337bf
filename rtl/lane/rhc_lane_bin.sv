// Elapsed-time bin of a history record against the step's stamp.
module rhc_lane_bin
  import rhc_pkg::*;
(
  input  logic [STAMP_W-1:0]    now,
  input  logic [STAMP_W-15:0]   now_high_less_one,   // now[31:14] - 1
  input  logic [STAMP_W-1:0]    stamp,
  output logic [3:0]            bin
);

  // Only the low 14 bits of the elapsed time are formed. The upper 18 bits are zero exactly when the
  // record's upper stamp bits equal the step's, less the borrow of the low part, so two equality compares
  // against values held per step replace the long carry chain.
  logic [13:0] half_difference;
  logic [14:0] group_generate;    // carry-in at bit 0, stamp bit b at bit b+1
  logic [14:0] group_propagate;
  logic [13:0] elapsed;
  logic        borrow;
  logic        same_high;
  logic        same_high_less_one;
  logic        long_ago;

  // The stamp arrives from the history read late in its cycle, so the low difference is built as a
  // parallel-prefix subtraction to keep its depth logarithmic.
  assign half_difference = ~(now[13:0] ^ stamp[13:0]);

  always_comb begin
    group_generate = {now[13:0] & ~stamp[13:0], 1'b1};
    group_propagate = {half_difference, 1'b0};
    for (int span = 1; span < 15; span = span * 2) begin
      for (int b = 14; b >= span; b--) begin
        group_generate[b] = group_generate[b] | (group_propagate[b] & group_generate[b-span]);
        group_propagate[b] = group_propagate[b] & group_propagate[b-span];
      end
    end
  end

  assign elapsed = half_difference ^ group_generate[13:0];
  assign borrow = !group_generate[14];
  assign same_high = stamp[STAMP_W-1:14] == now[STAMP_W-1:14];
  assign same_high_less_one = stamp[STAMP_W-1:14] == now_high_less_one;
  assign long_ago = borrow ? !same_high_less_one : !same_high;

  // Bit length of the elapsed time, with 15 for 16,384 and more
  always_comb begin
    bin = 4'd15;
    if (!long_ago) begin
      bin = 4'd0;
      for (int b = 0; b < 14; b++) begin
        if (elapsed[b]) begin
          bin = 4'(b + 1);
        end
      end
    end
  end

endmodule
