// Output assembly of the lane: gray half words, block heat and the edge records for both neighbours.
module rhc_lane_collect
  import rhc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic [1:0]                    record_valid,
  input  logic [1:0][2:0]               record_row,
  input  logic [1:0][6:0]               record_column,
  input  logic [1:0][2:0]               record_step,
  input  logic [1:0][STAMP_W-1:0]       record_stamp,
  input  logic [1:0][ENERGY_W-1:0]      record_energy,
  input  logic [1:0][GRAY_W-1:0]        record_gray,
  input  logic [1:0]                    step_advance,

  input  logic [ROWS-1:0][63:0]         bank_data,
  input  logic                          column0_valid,
  input  logic [2:0]                    column0_row,

  output logic [1:0]                    gray_valid,
  output logic [15:0]                   gray_addr,
  output logic [63:0]                   gray_data,

  output logic                          heat_valid,
  output logic [3:0]                    heat_block,
  output logic [HEAT_W-1:0]             heat_value,
  output logic                          heat_advance,

  output logic                          edge_to_east_valid,
  output logic [2:0]                    edge_to_east_row,
  output logic [RECORD_W-1:0]           edge_to_east_record,
  output logic                          edge_to_west_valid,
  output logic [2:0]                    edge_to_west_row,
  output logic [RECORD_W-1:0]           edge_to_west_record
);

  localparam int HALF_LEVELS = 8;
  localparam int HALF_W = HALF_LEVELS * GRAY_W;
  localparam int HELD_W = HALF_W - GRAY_W;    // the first seven levels of a half word
  localparam int SLOT_SUM_W = ENERGY_W + 5;   // 32 deposits of one slot
  localparam int BLOCK_SUM_W = ENERGY_W + 6;  // 64 deposits of a block

  // GRAY HALF WORDS
  logic [1:0] segment_end;

  for (genvar slot = 0; slot < 2; slot++) begin : g_gray
    logic [HELD_W-1:0] levels;
    logic              shift_clk;
    logic              word_clk;
    logic [HALF_W-1:0] half_word;
    logic [7:0]        half_addr;

    assign segment_end[slot] = record_valid[slot] && record_column[slot][2:0] == 3'd7;

    rhc_clock_gate u_shift_gate (
      .clk       (clk),
      .enable    (record_valid[slot] || !rst_n),
      .test_mode (test_mode),
      .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      levels <= {record_gray[slot], levels[HELD_W-1:GRAY_W]};
    end

    rhc_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (segment_end[slot] || !rst_n),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      half_word <= {record_gray[slot], levels};
      half_addr <= {record_step[slot][0], record_row[slot], record_column[slot][6:3]};
    end

    assign gray_data[slot*HALF_W +: HALF_W] = half_word;
    assign gray_addr[slot*8 +: 8] = half_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gray_valid <= '0;
    end else begin
      gray_valid <= segment_end;
    end
  end

  // BLOCK HEAT
  // Slot A's sum of block j waits for slot B, which ends block j in the same cycle as slot A ends block j+1.
  // The block sum is at most 64 x 15 x 65,535, so after the shift it never reaches the 16-bit limit.
  logic [1:0]                 block_end;
  logic [SLOT_SUM_W-1:0]      sum_a;
  logic [SLOT_SUM_W-1:0]      sum_b;
  logic [SLOT_SUM_W-1:0]      held_a;
  logic [BLOCK_SUM_W-1:0]     block_sum;
  logic                       sum_clk;
  logic                       heat_clk;

  for (genvar slot = 0; slot < 2; slot++) begin : g_block_end
    assign block_end[slot] = segment_end[slot] && record_row[slot][1:0] == 2'd3;
  end

  rhc_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (record_valid != 2'd0 || !rst_n),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      sum_a <= '0;
      sum_b <= '0;
      held_a <= '0;
    end else begin
      if (block_end[0]) begin
        held_a <= sum_a + SLOT_SUM_W'(record_energy[0]);
        sum_a <= '0;
      end else if (record_valid[0]) begin
        sum_a <= sum_a + SLOT_SUM_W'(record_energy[0]);
      end
      if (block_end[1]) begin
        sum_b <= '0;
      end else if (record_valid[1]) begin
        sum_b <= sum_b + SLOT_SUM_W'(record_energy[1]);
      end
    end
  end

  assign block_sum = BLOCK_SUM_W'(held_a) + BLOCK_SUM_W'(sum_b) + BLOCK_SUM_W'(record_energy[1]);

  rhc_clock_gate u_heat_gate (
    .clk       (clk),
    .enable    (block_end[1] || !rst_n),
    .test_mode (test_mode),
    .gated_clk (heat_clk)
  );

  always_ff @(posedge heat_clk) begin
    heat_value <= HEAT_W'(block_sum >> 10);
    heat_block <= record_column[1][6:3];
    heat_advance <= step_advance[record_step[1][0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      heat_valid <= 1'b0;
    end else begin
      heat_valid <= block_end[1];
    end
  end

  // EDGE RECORDS
  // The two slots never reach column 127 in the same cycle, because slot B is then at column 119.
  logic [1:0] east_edge;
  logic       east_clk;
  logic       west_clk;

  for (genvar slot = 0; slot < 2; slot++) begin : g_east_edge
    assign east_edge[slot] = record_valid[slot] && record_column[slot] == 7'd127;
  end

  rhc_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (east_edge != 2'd0 || !rst_n),
    .test_mode (test_mode),
    .gated_clk (east_clk)
  );

  always_ff @(posedge east_clk) begin
    if (east_edge[0]) begin
      edge_to_east_row <= record_row[0];
      edge_to_east_record <= {record_stamp[0], record_energy[0]};
    end else begin
      edge_to_east_row <= record_row[1];
      edge_to_east_record <= {record_stamp[1], record_energy[1]};
    end
  end

  rhc_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (column0_valid || !rst_n),
    .test_mode (test_mode),
    .gated_clk (west_clk)
  );

  always_ff @(posedge west_clk) begin
    edge_to_west_row <= column0_row;
    edge_to_west_record <= {bank_data[column0_row][63:32], bank_data[column0_row][ENERGY_W-1:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_to_east_valid <= 1'b0;
      edge_to_west_valid <= 1'b0;
    end else begin
      edge_to_east_valid <= east_edge != 2'd0;
      edge_to_west_valid <= column0_valid;
    end
  end

endmodule
