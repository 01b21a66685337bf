// Record window of one slot: read data, row carries and edge records gathered into the five terms and their bins.
module rhc_lane_window
  import rhc_pkg::*;
#(
  parameter int FIRST_ROW = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      load_clk,          // stage 1 clock of the slot

  input  logic [1:0]                read_row,          // stage 0, row within the slot
  input  logic [6:0]                read_column,
  input  logic                      done_valid,        // stage 1
  input  logic [1:0]                done_row,
  input  logic [6:0]                done_column,

  input  logic [ROWS-1:0][63:0]     bank_data,
  input  logic                      column0_valid,
  input  logic [2:0]                column0_row,
  input  logic                      from_west_valid,
  input  logic [2:0]                from_west_row,
  input  logic [RECORD_W-1:0]       from_west_record,
  input  logic                      from_east_valid,
  input  logic [2:0]                from_east_row,
  input  logic [RECORD_W-1:0]       from_east_record,

  input  logic [STAMP_W-1:0]        now,               // stage 0, step stamp of the beamlet
  input  logic [STAMP_W-15:0]       now_high_less_one,

  output logic [3:0][ENERGY_W-1:0]  term_energy,       // self, west, east, south
  output logic [3:0][3:0]           term_bin,
  output logic [ENERGY_W-1:0]       north_energy
);

  function automatic logic [RECORD_W-1:0] record_of(input logic [63:0] word);
    return {word[63:32], word[ENERGY_W-1:0]};
  endfunction

  // T1 RECORDS
  // Only the self and east records keep their stamps, since they move on to the next beamlet.
  logic [RECORD_W-1:0] record_self;
  logic [RECORD_W-1:0] record_east;
  logic [ENERGY_W-1:0] west_energy;
  logic [ENERGY_W-1:0] south_energy;

  // ROW CARRIES AND EAST EDGE RECORDS
  logic [3:0][RECORD_W-1:0] carry_older;   // west record of the next visit
  logic [3:0][RECORD_W-1:0] carry_newer;   // self record of the next visit
  logic [3:0][RECORD_W-1:0] east_edge;     // east record of column 127

  for (genvar k = 0; k < 4; k++) begin : g_row
    localparam logic [2:0] ROW = 3'(FIRST_ROW + k);

    logic west_hit;
    logic east_hit;
    logic column0_hit;
    logic segment_done;
    logic                carry_clk;
    logic                edge_clk;
    logic [RECORD_W-1:0] older;
    logic [RECORD_W-1:0] newer;
    logic [RECORD_W-1:0] east_record;

    assign west_hit = from_west_valid && from_west_row == ROW;
    assign east_hit = from_east_valid && from_east_row == ROW;
    assign column0_hit = column0_valid && column0_row == ROW;
    assign segment_done = done_valid && done_row == 2'(k) && done_column[2:0] == 3'd7;

    rhc_clock_gate u_carry_gate (
      .clk       (clk),
      .enable    (west_hit || column0_hit || segment_done || !rst_n),
      .test_mode (test_mode),
      .gated_clk (carry_clk)
    );

    // The last block clears the west carry, so lane 0 sees no west term at column 0. In the other lanes the
    // west lane's column-127 record arrives about 12 cycles later and replaces it.
    always_ff @(posedge carry_clk) begin
      if (!rst_n) begin
        older <= '0;
        newer <= '0;
      end else begin
        if (west_hit) begin
          older <= from_west_record;
        end else if (segment_done) begin
          older <= (done_column[6:3] == 4'd15) ? '0 : record_self;
        end
        if (column0_hit) begin
          newer <= record_of(bank_data[ROW]);
        end else if (segment_done) begin
          newer <= record_east;
        end
      end
    end

    assign carry_older[k] = older;
    assign carry_newer[k] = newer;

    rhc_clock_gate u_edge_gate (
      .clk       (clk),
      .enable    (east_hit || !rst_n),
      .test_mode (test_mode),
      .gated_clk (edge_clk)
    );

    always_ff @(posedge edge_clk) begin
      if (!rst_n) begin
        east_record <= '0;
      end else begin
        east_record <= from_east_record;
      end
    end

    assign east_edge[k] = east_record;
  end

  // TERM RECORDS
  // Inside a row segment the self and west records are the previous beamlet's east and self records.
  logic [2:0]               row;
  logic                     segment_start;
  logic [3:0][RECORD_W-1:0] next_record;   // self, west, east, south

  assign row = 3'(FIRST_ROW) + {1'b0, read_row};
  assign segment_start = read_column[2:0] == 3'd0;

  assign next_record[0] = segment_start ? carry_newer[read_row] : record_east;
  assign next_record[1] = segment_start ? carry_older[read_row] : record_self;
  assign next_record[2] = (read_column == 7'd127) ? east_edge[read_row] : record_of(bank_data[row]);
  assign next_record[3] = (row == 3'd7) ? '0 : record_of(bank_data[row+3'd1]);

  // TIME BINS
  // Every bin is formed here against the stamp of the beamlet that loads the window, including the bins of
  // records that waited in the carries, the edge registers or the shift. A bin is never kept from an
  // earlier beamlet, because that beamlet can belong to the previous step.
  logic [3:0][3:0] next_bin;

  for (genvar term = 0; term < 4; term++) begin : g_bin
    rhc_lane_bin u_bin (
      .now               (now),
      .now_high_less_one (now_high_less_one),
      .stamp             (next_record[term][RECORD_W-1:ENERGY_W]),
      .bin               (next_bin[term])
    );
  end

  // T1 REGISTERS
  always_ff @(posedge load_clk) begin
    record_self <= next_record[0];
    west_energy <= next_record[1][ENERGY_W-1:0];
    record_east <= next_record[2];
    south_energy <= next_record[3][ENERGY_W-1:0];
    north_energy <= (row == 3'd0) ? '0 : bank_data[row-3'd1][ENERGY_W-1:0];
    term_bin <= next_bin;
  end

  assign term_energy = {south_energy, record_east[ENERGY_W-1:0], west_energy, record_self[ENERGY_W-1:0]};

endmodule
