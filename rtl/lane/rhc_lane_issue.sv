// Issue schedule of both slots, with slot B's one-block dose buffer and the history read requests.
module rhc_lane_issue
  import rhc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       dose_valid,
  input  logic                       dose_drain,
  input  logic                       dose_first,
  input  logic [2*DOSE_W-1:0]        dose_value,
  input  logic [STAMP_W-1:0]         dose_stamp,
  input  logic [2:0]                 dose_step,
  input  logic                       dose_advance,

  output logic [1:0]                 issue_valid,
  output logic [1:0][1:0]            issue_row,      // row within the slot
  output logic [1:0][6:0]            issue_column,
  output logic [1:0][2:0]            issue_step,
  output logic [1:0][DOSE_W-1:0]     issue_dose,

  output logic [ROWS-1:0]            read_enable,
  output logic [ROWS-1:0][6:0]       read_addr,
  output logic                       column0_valid,  // aligned with the read data
  output logic [2:0]                 column0_row,

  output logic [1:0][STAMP_W-1:0]    step_stamp,     // by step parity
  output logic [1:0][STAMP_W-15:0]   step_high_less_one,
  output logic [1:0]                 step_advance
);

  // POSITIONS
  logic [8:0] a_next;
  logic [8:0] a_position;
  logic [8:0] b_position;
  logic [5:0] b_count;      // slot B doses held, 0 to 32
  logic [2:0] b_step;
  logic       b_issue;
  logic [2:0] b_issue_step;

  assign a_position = dose_first ? 9'd0 : a_next;
  assign b_issue = dose_drain | (dose_valid & b_count[5]);

  // Slot B starts a step at slot A's position 32 of the same step, so it takes the step from the input there.
  assign b_issue_step = (b_position == 9'd0) ? dose_step : b_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_next <= '0;
      b_position <= '0;
      b_count <= '0;
      b_step <= '0;
    end else begin
      if (dose_valid) begin
        a_next <= a_position + 9'd1;
      end
      if (b_issue) begin
        b_position <= b_position + 9'd1;
        b_step <= b_issue_step;
      end
      if (dose_valid && !b_issue) begin
        b_count <= b_count + 6'd1;
      end else if (!dose_valid && b_issue) begin
        b_count <= b_count - 6'd1;
      end
    end
  end

  // SLOT B DOSE BUFFER
  logic [31:0][DOSE_W-1:0] buffer;

  for (genvar entry = 0; entry < 32; entry++) begin : g_buffer
    logic              entry_clk;
    logic [DOSE_W-1:0] dose;

    rhc_clock_gate u_gate (
      .clk       (clk),
      .enable    ((dose_valid && a_position[4:0] == 5'(entry)) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      dose <= dose_value[2*DOSE_W-1:DOSE_W];
    end

    assign buffer[entry] = dose;
  end

  // STEP STAMPS
  for (genvar parity = 0; parity < 2; parity++) begin : g_stamp
    logic                stamp_clk;
    logic [STAMP_W-1:0]  stamp;
    logic [STAMP_W-15:0] high_less_one;
    logic                advance;

    rhc_clock_gate u_gate (
      .clk       (clk),
      .enable    ((dose_valid && dose_first && dose_step[0] == 1'(parity)) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      if (!rst_n) begin
        stamp <= '0;
        high_less_one <= '1;
        advance <= 1'b0;
      end else begin
        stamp <= dose_stamp;
        high_less_one <= dose_stamp[STAMP_W-1:14] - 18'd1;
        advance <= dose_advance;
      end
    end

    assign step_stamp[parity] = stamp;
    assign step_high_less_one[parity] = high_less_one;
    assign step_advance[parity] = advance;
  end

  // ISSUE REGISTERS
  logic [1:0]      next_valid;
  logic [1:0][8:0] next_position;

  assign next_valid = {b_issue, dose_valid};
  assign next_position = {b_position, a_position};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      issue_row[slot] <= next_position[slot][4:3];
      issue_column[slot] <= {next_position[slot][8:5], next_position[slot][2:0]};
    end
    issue_step[0] <= dose_step;
    issue_step[1] <= b_issue_step;
    issue_dose[0] <= dose_value[DOSE_W-1:0];
    issue_dose[1] <= buffer[b_position[4:0]];
  end

  // COLUMN 0 READS
  // Bank r reads column 0 at the one slot A position of each step where it is idle and its old record is
  // no longer needed by the west lane: position 8(r-2) for banks 2 to 7, 496 and 504 for banks 0 and 1.
  logic       column0_next;
  logic [2:0] column0_bank;
  logic       column0_issued;
  logic [2:0] column0_issued_bank;

  assign column0_next = dose_valid && a_position[2:0] == 3'd0
                        && (a_position[8:3] < 6'd6 || a_position[8:4] == 5'b11111);
  assign column0_bank = a_position[5:3] + 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column0_issued <= 1'b0;
      column0_valid <= 1'b0;
    end else begin
      column0_issued <= column0_next;
      column0_valid <= column0_issued;
    end
  end

  always_ff @(posedge clk) begin
    column0_issued_bank <= column0_bank;
    column0_row <= column0_issued_bank;
  end

  // HISTORY READ REQUESTS
  // Each slot reads its own row one column ahead, the north row and the south row at its column.
  logic [ROWS-1:0]      next_enable;
  logic [ROWS-1:0][6:0] next_addr;

  always_comb begin
    next_enable = '0;
    next_addr = '0;
    for (int slot = 0; slot < 2; slot++) begin
      if (next_valid[slot]) begin
        automatic logic [2:0] row = {1'(slot), next_position[slot][4:3]};
        automatic logic [6:0] column = {next_position[slot][8:5], next_position[slot][2:0]};
        if (column != 7'd127) begin
          next_enable[row] = 1'b1;
          next_addr[row] = column + 7'd1;
        end
        if (row != 3'd0) begin
          next_enable[row-3'd1] = 1'b1;
          next_addr[row-3'd1] = column;
        end
        if (row != 3'd7) begin
          next_enable[row+3'd1] = 1'b1;
          next_addr[row+3'd1] = column;
        end
      end
    end
    if (column0_next) begin
      next_enable[column0_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      read_enable <= next_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= next_addr;
  end

endmodule
