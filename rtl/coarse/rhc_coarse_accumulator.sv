// Heat accumulators of the two group parities, with the group end and row advance tracking.
module rhc_coarse_accumulator
  import rhc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,
  input  logic [LANES-1:0]        heat_valid,
  input  logic [4*LANES-1:0]      heat_block,
  input  logic [HEAT_W*LANES-1:0] heat_value,
  input  logic [LANES-1:0]        heat_advance,
  input  logic                    group_accept,
  output logic                    group_ready,
  output logic                    group_advance,
  output logic                    group_parity,
  input  logic                    merge_parity,
  input  logic                    merge_request,
  input  logic [3:0]              merge_word,
  output logic [63:0]             merge_cells
);

  localparam int COLUMNS = LANES * LANE_BLOCKS;
  localparam int WORDS = COLUMNS / 4;

  logic [CELL_W-1:0] cells [2][COLUMNS];
  logic [CELL_W-1:0] write_value [LANES];
  logic [LANES-1:0]  write_valid;
  logic [LANES-1:0]  write_parity;
  logic [3:0]        write_block [LANES];
  logic [LANES-1:0]  lane_parity;
  logic [LANES-1:0]  lane_advance;
  logic [1:0]        clear;
  logic [1:0]        advance_seen;
  logic [1:0]        advance_set;
  logic [1:0]        advance_taken;

  // LANE READ, ADD AND WRITE
  // The read, the add and the write of one heat value take three cycles. A lane sends
  // each block once per step, so a read never meets a pending write of the same entry.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0]        count;   // heat values of this lane, bit 6 is the group parity
    logic [3:0]        block;
    logic [CELL_W-1:0] current;
    logic              read_valid;
    logic              read_parity;
    logic [3:0]        read_block;
    logic [CELL_W-1:0] read_value;
    logic [HEAT_W-1:0] read_heat;
    logic [CELL_W:0]   sum;

    assign block = heat_block[4*lane +: 4];
    assign lane_parity[lane] = count[6];
    assign lane_advance[lane] = heat_valid[lane] && heat_advance[lane];

    // One-hot AND-OR read, cheaper and shallower than a mux tree over 32 entries.
    always_comb begin
      current = '0;
      for (int parity = 0; parity < 2; parity++) begin
        for (int entry = 0; entry < LANE_BLOCKS; entry++) begin
          if ((count[6] == 1'(parity)) && (block == 4'(entry))) begin
            current = current | cells[parity][LANE_BLOCKS*lane + entry];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '0;
        read_valid <= 1'b0;
        write_valid[lane] <= 1'b0;
      end else begin
        read_valid <= heat_valid[lane];
        write_valid[lane] <= read_valid;
        if (heat_valid[lane]) begin
          count <= count + 7'd1;
        end
      end
    end

    assign sum = {1'b0, read_value} + {1'b0, read_heat};

    always_ff @(posedge clk) begin
      read_parity <= count[6];
      read_block <= block;
      read_value <= current;
      read_heat <= heat_value[HEAT_W*lane +: HEAT_W];
      write_parity[lane] <= read_parity;
      write_block[lane] <= read_block;
      write_value[lane] <= sum[CELL_W] ? '1 : sum[CELL_W-1:0];
    end
  end

  // ACCUMULATOR ENTRIES
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    logic [CELL_W-1:0] data [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_data
      assign data[lane] = (reset || clear[parity]) ? '0 : write_value[lane];
    end

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      localparam int LANE = column / LANE_BLOCKS;
      localparam int BLOCK = column % LANE_BLOCKS;

      logic              load;
      logic              entry_clk;
      logic [CELL_W-1:0] entry;

      assign load = write_valid[LANE] && (write_parity[LANE] == 1'(parity)) && (write_block[LANE] == 4'(BLOCK));

      rhc_clock_gate u_gate (
        .clk       (clk),
        .enable    (load || clear[parity] || reset),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= data[LANE];
      end

      assign cells[parity][column] = entry;
    end
  end

  // GROUP END AND ROW ADVANCE
  // A group ends when every lane has counted its 64 heat values. A group that ends while
  // the sequencer is busy stays ready until it is accepted.
  for (genvar parity = 0; parity < 2; parity++) begin : g_advance
    assign advance_set[parity] = |(lane_advance & ~(lane_parity ^ {LANES{1'(parity)}}));
    assign advance_taken[parity] = group_accept && (group_parity == 1'(parity));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_parity <= 1'b0;
      advance_seen <= '0;
    end else begin
      advance_seen <= (advance_seen & ~advance_taken) | advance_set;
      if (group_accept) begin
        group_parity <= !group_parity;
      end
    end
  end

  assign group_ready = &(lane_parity ^ {LANES{group_parity}});
  assign group_advance = advance_seen[group_parity];

  // MERGE READ
  // The word select is decoded a cycle ahead, and the group's accumulator is cleared in
  // the cycle in which its last word is read.
  logic [2*WORDS-1:0] pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick <= '0;
      clear <= '0;
    end else begin
      for (int index = 0; index < 2 * WORDS; index++) begin
        pick[index] <= merge_request && ({merge_parity, merge_word} == 5'(index));
      end
      clear[0] <= merge_request && !merge_parity && (merge_word == 4'(WORDS - 1));
      clear[1] <= merge_request && merge_parity && (merge_word == 4'(WORDS - 1));
    end
  end

  always_comb begin
    merge_cells = '0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (pick[WORDS*parity + word]) begin
          merge_cells = merge_cells | {cells[parity][4*word+3], cells[parity][4*word+2], cells[parity][4*word+1], cells[parity][4*word]};
        end
      end
    end
  end

endmodule
