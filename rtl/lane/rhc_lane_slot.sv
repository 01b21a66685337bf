// Pipeline of one slot, from the history read data of a beamlet to its gray level and deposit record.
module rhc_lane_slot
  import rhc_pkg::*;
#(
  parameter int FIRST_ROW = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  input  logic                              issue_valid,
  input  logic [1:0]                        issue_row,       // row within the slot
  input  logic [6:0]                        issue_column,
  input  logic [2:0]                        issue_step,
  input  logic [DOSE_W-1:0]                 issue_dose,

  input  logic [ROWS-1:0][63:0]             bank_data,
  input  logic                              column0_valid,
  input  logic [2:0]                        column0_row,
  input  logic                              from_west_valid,
  input  logic [2:0]                        from_west_row,
  input  logic [RECORD_W-1:0]               from_west_record,
  input  logic                              from_east_valid,
  input  logic [2:0]                        from_east_row,
  input  logic [RECORD_W-1:0]               from_east_record,

  input  logic [1:0][STAMP_W-1:0]           step_stamp,
  input  logic [1:0][STAMP_W-15:0]          step_high_less_one,
  input  logic [3:0][15:0][WEIGHT_W-1:0]    kernel,
  input  logic [63:0][SCALE_W-1:0]          scale,
  input  logic [15:0]                       level_energy,
  input  logic [1:0][LANE_BLOCKS-1:0][BASE_W-1:0] base,

  input  logic [2:0]                        peer_tag_valid,  // the other slot's forwarding buffer
  input  logic [2:0][2:0]                   peer_tag_row,
  input  logic [2:0][6:0]                   peer_tag_column,
  input  logic [2:0][ENERGY_W-1:0]          peer_energy,
  output logic [2:0]                        forward_tag_valid,
  output logic [2:0][2:0]                   forward_tag_row,
  output logic [2:0][6:0]                   forward_tag_column,
  output logic [2:0][ENERGY_W-1:0]          forward_energy,

  output logic                              record_valid,
  output logic [2:0]                        record_row,
  output logic [6:0]                        record_column,
  output logic [2:0]                        record_step,
  output logic [STAMP_W-1:0]                record_stamp,
  output logic [ENERGY_W-1:0]               record_energy,
  output logic [GRAY_W-1:0]                 record_gray
);

  localparam int RECORD_STAGE = 9;       // deposit record, forward bus and write data
  localparam int LAST_STAGE = 11;        // oldest forwarded record, two cycles after the record stage
  localparam int PRODUCT_W = ENERGY_W + WEIGHT_W;

  // STAGE VALIDS AND CLOCKS
  logic [LAST_STAGE-1:0]    stage_valid;
  logic [LAST_STAGE:0]      stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-2:0], issue_valid};
    end
  end

  for (genvar s = 0; s <= LAST_STAGE; s++) begin : g_stage_gate
    logic enable;

    if (s == 0) begin : g_first
      assign enable = issue_valid || !rst_n;
    end else begin : g_next
      assign enable = stage_valid[s-1] || !rst_n;
    end

    rhc_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .test_mode (test_mode),
      .gated_clk (stage_clk[s])
    );
  end

  // BEAMLET DESCRIPTORS
  logic [LAST_STAGE-1:0][1:0] stage_row;
  logic [LAST_STAGE-1:0][6:0] stage_column;
  logic [RECORD_STAGE:0][2:0] stage_step;
  logic [6:0][DOSE_W-1:0]     stage_dose;
  logic [LAST_STAGE-1:0][1:0] row_in;
  logic [LAST_STAGE-1:0][6:0] column_in;
  logic [RECORD_STAGE:0][2:0] step_in;
  logic [6:0][DOSE_W-1:0]     dose_in;

  assign row_in = {stage_row[LAST_STAGE-2:0], issue_row};
  assign column_in = {stage_column[LAST_STAGE-2:0], issue_column};
  assign step_in = {stage_step[RECORD_STAGE-1:0], issue_step};
  assign dose_in = {stage_dose[5:0], issue_dose};

  for (genvar s = 0; s < LAST_STAGE; s++) begin : g_descriptor
    logic [1:0] row;
    logic [6:0] column;

    always_ff @(posedge stage_clk[s]) begin
      row <= row_in[s];
      column <= column_in[s];
    end

    assign stage_row[s] = row;
    assign stage_column[s] = column;

    if (s <= RECORD_STAGE) begin : g_step
      logic [2:0] step;

      always_ff @(posedge stage_clk[s]) begin
        step <= step_in[s];
      end

      assign stage_step[s] = step;
    end

    if (s <= 6) begin : g_dose
      logic [DOSE_W-1:0] dose;

      always_ff @(posedge stage_clk[s]) begin
        dose <= dose_in[s];
      end

      assign stage_dose[s] = dose;
    end
  end

  // T0 STEP STAMP
  // The stamp is selected by step parity as the beamlet enters stage 0, so the bins formed for T1 start
  // from a register.
  logic [STAMP_W-1:0]  now_t0;
  logic [STAMP_W-15:0] now_high_less_one_t0;

  always_ff @(posedge stage_clk[0]) begin
    now_t0 <= step_stamp[issue_step[0]];
    now_high_less_one_t0 <= step_high_less_one[issue_step[0]];
  end

  // T1 RECORD WINDOW AND TIME BINS
  logic [3:0][ENERGY_W-1:0] term_energy_t1;   // self, west, east, south
  logic [3:0][3:0]          term_bin_t1;
  logic [ENERGY_W-1:0]      north_energy_t1;

  rhc_lane_window #(
    .FIRST_ROW (FIRST_ROW)
  ) u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .load_clk          (stage_clk[1]),
    .read_row          (stage_row[0]),
    .read_column       (stage_column[0]),
    .done_valid        (stage_valid[1]),
    .done_row          (stage_row[1]),
    .done_column       (stage_column[1]),
    .bank_data         (bank_data),
    .column0_valid     (column0_valid),
    .column0_row       (column0_row),
    .from_west_valid   (from_west_valid),
    .from_west_row     (from_west_row),
    .from_west_record  (from_west_record),
    .from_east_valid   (from_east_valid),
    .from_east_row     (from_east_row),
    .from_east_record  (from_east_record),
    .now               (now_t0),
    .now_high_less_one (now_high_less_one_t0),
    .term_energy       (term_energy_t1),
    .term_bin          (term_bin_t1),
    .north_energy      (north_energy_t1)
  );

  // T1 FORWARDING COMPARE
  // A north deposit that is 8 to 10 cycles ahead of its consumer is not yet readable from the bank. The
  // tags of the record stage and the two cycles after it are compared one cycle early, against the stages
  // that will hold those records at T2.
  logic [2:0] own_tag_valid;
  logic [2:0][2:0] own_tag_row;
  logic [2:0][6:0] own_tag_column;
  logic [2:0] north_row;
  logic       north_exists;
  logic [2:0] own_match;
  logic [2:0] peer_match;
  logic [2:0] own_match_t1;
  logic [2:0] peer_match_t1;

  for (genvar age = 0; age < 3; age++) begin : g_tag
    assign own_tag_valid[age] = stage_valid[RECORD_STAGE-1+age];
    assign own_tag_row[age] = 3'(FIRST_ROW) + {1'b0, stage_row[RECORD_STAGE-1+age]};
    assign own_tag_column[age] = stage_column[RECORD_STAGE-1+age];
    assign own_match[age] = north_exists && own_tag_valid[age] && own_tag_row[age] == north_row
                            && own_tag_column[age] == stage_column[0];
    assign peer_match[age] = north_exists && peer_tag_valid[age] && peer_tag_row[age] == north_row
                             && peer_tag_column[age] == stage_column[0];
  end

  assign north_row = 3'(FIRST_ROW) + {1'b0, stage_row[0]} - 3'd1;
  assign north_exists = (3'(FIRST_ROW) + {1'b0, stage_row[0]}) != 3'd0;

  assign forward_tag_valid = own_tag_valid;
  assign forward_tag_row = own_tag_row;
  assign forward_tag_column = own_tag_column;

  always_ff @(posedge stage_clk[1]) begin
    own_match_t1 <= own_match;
    peer_match_t1 <= peer_match;
  end

  // T2 FORWARDING MUX AND WEIGHTS
  logic [2:0][ENERGY_W-1:0]  own_energy;
  logic [ENERGY_W-1:0]       north_energy;
  logic [3:0][WEIGHT_W-1:0]  term_weight;
  logic [4:0][ENERGY_W-1:0]  energy_t2;     // self, west, east, south, north
  logic [3:0][WEIGHT_W-1:0]  weight_t2;

  assign forward_energy = own_energy;

  always_comb begin
    north_energy = north_energy_t1;
    for (int age = 2; age >= 0; age--) begin
      if (peer_match_t1[age]) begin
        north_energy = peer_energy[age];
      end
      if (own_match_t1[age]) begin
        north_energy = own_energy[age];
      end
    end
  end

  assign term_weight[0] = kernel[0][term_bin_t1[0]];
  assign term_weight[1] = kernel[1][term_bin_t1[1]];
  assign term_weight[2] = kernel[1][term_bin_t1[2]];
  assign term_weight[3] = kernel[2][term_bin_t1[3]];

  always_ff @(posedge stage_clk[2]) begin
    energy_t2 <= {north_energy, term_energy_t1};
    weight_t2 <= term_weight;
  end

  // T3 TO T4 PRODUCTS
  // The north deposit is always from this step, so its bin is 0.
  logic [4:0][WEIGHT_W-1:0]  weight;
  logic [4:0][PRODUCT_W-1:0] product_t4;
  logic [BASE_W-1:0]         base_t4;

  assign weight = {kernel[3][0], weight_t2};

  for (genvar term = 0; term < 5; term++) begin : g_product
    rhc_lane_multiplier u_multiplier (
      .stage1_clk (stage_clk[3]),
      .stage2_clk (stage_clk[4]),
      .energy     (energy_t2[term]),
      .weight     (weight[term]),
      .product    (product_t4[term])
    );
  end

  always_ff @(posedge stage_clk[4]) begin
    base_t4 <= base[stage_step[3][2]][stage_column[3][6:3]];
  end

  // T5 SUM AND BASE
  // Adding the base at bit 12 before the shift gives the same result as adding it after.
  logic [35:0]   total;
  logic [17:0]   temperature_t5;   // temperature >> 6

  always_comb begin
    total = {8'd0, base_t4, 12'd0};
    for (int term = 0; term < 5; term++) begin
      total = total + 36'(product_t4[term]);
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    temperature_t5 <= total[35:18];
  end

  // T6 TEMPERATURE TABLE
  logic [5:0]         scale_index;
  logic [SCALE_W-1:0] scale_t6;

  assign scale_index = (temperature_t5[17:6] != '0) ? 6'd63 : temperature_t5[5:0];

  always_ff @(posedge stage_clk[6]) begin
    scale_t6 <= scale[scale_index];
  end

  // T7 TO T8 DOSE TIMES SCALE
  logic [SCALE_W+3:0] dose_low_t7;
  logic [SCALE_W+3:0] dose_high_t7;
  logic [SCALE_W+7:0] corrected;
  logic [8:0]         correction_t8;

  always_ff @(posedge stage_clk[7]) begin
    dose_low_t7 <= (SCALE_W+4)'(stage_dose[6][3:0]) * (SCALE_W+4)'(scale_t6);
    dose_high_t7 <= (SCALE_W+4)'(stage_dose[6][7:4]) * (SCALE_W+4)'(scale_t6);
  end

  assign corrected = (SCALE_W+8)'(dose_low_t7) + ((SCALE_W+8)'(dose_high_t7) << 4);

  always_ff @(posedge stage_clk[8]) begin
    correction_t8 <= 9'(corrected >> 15);
  end

  // T9 REQUANTIZE AND DEPOSIT
  logic [9:0]          rounded;
  logic [GRAY_W-1:0]   gray;
  logic [ENERGY_W-1:0] deposit;
  logic [ENERGY_W-1:0] deposit_t9;

  assign rounded = {1'b0, correction_t8} + 10'd8;
  assign gray = (rounded[9:8] != 2'd0) ? 4'd15 : 4'(rounded >> 4);
  assign deposit = ENERGY_W'(gray) * ENERGY_W'(level_energy);

  always_ff @(posedge stage_clk[RECORD_STAGE]) begin
    deposit_t9 <= deposit;
    record_gray <= gray;
  end

  // FORWARDING BUFFER
  logic [ENERGY_W-1:0] deposit_t10;
  logic [ENERGY_W-1:0] deposit_t11;

  always_ff @(posedge stage_clk[RECORD_STAGE+1]) begin
    deposit_t10 <= deposit_t9;
  end

  always_ff @(posedge stage_clk[RECORD_STAGE+2]) begin
    deposit_t11 <= deposit_t10;
  end

  assign own_energy = {deposit_t11, deposit_t10, deposit_t9};

  // RECORD
  assign record_valid = stage_valid[RECORD_STAGE];
  assign record_row = 3'(FIRST_ROW) + {1'b0, stage_row[RECORD_STAGE]};
  assign record_column = stage_column[RECORD_STAGE];
  assign record_step = stage_step[RECORD_STAGE];
  assign record_stamp = step_stamp[stage_step[RECORD_STAGE][0]];
  assign record_energy = deposit_t9;

endmodule
