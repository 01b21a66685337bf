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
  logic [14:0] low_difference;
  logic [13:0] elapsed;
  logic        borrow;
  logic        long_ago;

  assign low_difference = {1'b0, now[13:0]} - {1'b0, stamp[13:0]};
  assign elapsed = low_difference[13:0];
  assign borrow = low_difference[14];
  assign long_ago = borrow ? (stamp[STAMP_W-1:14] != now_high_less_one) : (stamp[STAMP_W-1:14] != now[STAMP_W-1:14]);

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
