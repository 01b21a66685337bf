// Dose input: pin registers, step counting, stamp, drain and distribution to the lanes.
module rhc_top_dose
  import rhc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // DOSE PORT
  input  logic        dose_valid,
  output logic        dose_ready,
  input  logic [63:0] dose_data,
  input  logic [15:0] dose_step,       // advance and row_advance

  // READINESS
  input  logic [4:0]  cfg_ready,       // every partition's clear sweep has ended
  input  logic        reorder_ready,   // no reorder reset now or in the next cycle
  input  logic [1:0]  half_free,
  output logic        sweeps_done,

  // STEP EVENTS
  output logic        step_start,
  output logic [31:0] steps,
  output logic [31:0] stamp,

  // LANE DISTRIBUTION
  output logic        lane_valid,
  output logic        lane_drain,
  output logic        lane_first,
  output logic [63:0] lane_value,
  output logic [2:0]  lane_step,
  output logic        lane_advance
);

  localparam logic [5:0] DRAIN_CYCLES = 6'd32;

  // ACCEPTANCE AND POSITION
  logic       accept;
  logic [8:0] position;               // issue position of the next word
  logic       position_first;
  logic       position_last;
  logic       after_last;             // the previous cycle accepted a step's last word
  logic       drain_start;
  logic [5:0] drain_left;
  logic [5:0] drain_left_next;
  logic       drain_clear;
  logic       half_ready;
  logic       ready_next;

  assign accept = dose_valid & dose_ready;
  assign position_first = (position == 9'd0);
  assign position_last = (position == 9'(STEP_POSITIONS - 1));
  assign drain_start = after_last & ~accept;

  always_comb begin
    if (drain_start) begin
      drain_left_next = DRAIN_CYCLES;
    end else if (drain_left != 6'd0) begin
      drain_left_next = drain_left - 6'd1;
    end else begin
      drain_left_next = 6'd0;
    end
  end

  // The pin's valid arrives late in the cycle, so it only selects between prepared terms.
  logic ready_if_accept;
  logic ready_if_idle;

  assign drain_clear = (drain_left[5:1] == 5'd0);
  assign half_ready = half_free[steps[0]];
  assign ready_if_accept = sweeps_done & reorder_ready & drain_clear & (~position_last | half_ready);
  assign ready_if_idle = sweeps_done & reorder_ready & drain_clear & ~after_last & (~position_first | half_ready);
  assign ready_next = accept ? ready_if_accept : ready_if_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= 1'b0;
      drain_left <= 6'd0;
      dose_ready <= 1'b0;
      sweeps_done <= 1'b0;
    end else begin
      after_last <= accept & position_last;
      drain_left <= drain_left_next;
      dose_ready <= ready_next;
      sweeps_done <= &cfg_ready;
    end
  end

  // PIN REGISTERS
  logic        in_accept;
  logic        in_first;
  logic [63:0] in_data;
  logic [14:0] in_advance;
  logic        in_row_advance;
  logic        data_clk;
  logic        step_clk;

  rhc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (accept | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  rhc_clock_gate u_step_gate (
    .clk       (clk),
    .enable    ((accept & position_first) | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (step_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_accept <= 1'b0;
    end else begin
      in_accept <= accept;
    end
  end

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      position <= 9'd0;
    end else begin
      position <= position + 9'd1;
    end
  end

  always_ff @(posedge data_clk) begin
    in_data <= dose_data;
    in_first <= position_first;
  end

  always_ff @(posedge step_clk) begin
    in_advance <= dose_step[14:0];
    in_row_advance <= dose_step[15];
  end

  // STEP STATE
  logic state_clk;
  logic value_clk;

  assign step_start = in_accept & in_first;

  rhc_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (step_start | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      stamp <= 32'd0;
      steps <= 32'd0;
      lane_step <= 3'd0;
      lane_advance <= 1'b0;
    end else begin
      stamp <= stamp + {17'd0, in_advance};
      steps <= steps + 32'd1;
      lane_step <= steps[2:0];
      lane_advance <= in_row_advance;
    end
  end

  // DISTRIBUTION
  rhc_clock_gate u_value_gate (
    .clk       (clk),
    .enable    (in_accept | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    lane_value <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_drain <= 1'b0;
    end else begin
      lane_valid <= in_accept;
      lane_first <= step_start;
      lane_drain <= (drain_left != 6'd0);
    end
  end

endmodule
