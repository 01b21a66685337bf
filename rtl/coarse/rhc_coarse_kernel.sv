// Decay and 3x3 convolution of one map word of four cells.
module rhc_coarse_kernel
  import rhc_pkg::*;
(
  input  logic        clk,
  input  logic [95:0] previous_row,
  input  logic [95:0] middle_row,
  input  logic [95:0] next_row,
  input  logic        left_edge,
  input  logic        right_edge,
  input  logic [7:0]  centre_weight,
  input  logic [7:0]  edge_weight,
  input  logic [7:0]  corner_weight,
  output logic [63:0] result
);

  localparam int WINDOW = 6;
  localparam int SUM_W = CELL_W + 2;    // sum of four cells
  localparam int TOTAL_W = CELL_W + 12; // weighted sum before the shift by 8

  // EDGE MASK
  logic [CELL_W-1:0] previous_cell [WINDOW];
  logic [CELL_W-1:0] middle_cell [WINDOW];
  logic [CELL_W-1:0] next_cell [WINDOW];

  for (genvar column = 0; column < WINDOW; column++) begin : g_column
    logic keep;

    if (column == 0) begin : g_left
      assign keep = !left_edge;
    end else if (column == WINDOW - 1) begin : g_right
      assign keep = !right_edge;
    end else begin : g_inner
      assign keep = 1'b1;
    end

    assign previous_cell[column] = keep ? previous_row[CELL_W*column +: CELL_W] : '0;
    assign middle_cell[column] = keep ? middle_row[CELL_W*column +: CELL_W] : '0;
    assign next_cell[column] = keep ? next_row[CELL_W*column +: CELL_W] : '0;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_cell
    logic [3:0][SUM_W-1:0]    edge_cells;
    logic [3:0][SUM_W-1:0]    corner_cells;
    logic [2:0][SUM_W-1:0]    edge_three;
    logic [2:0][SUM_W-1:0]    corner_three;
    logic [1:0][SUM_W-1:0]    edge_two;
    logic [1:0][SUM_W-1:0]    corner_two;
    logic [CELL_W-1:0]        centre_1;
    logic [SUM_W-1:0]         edge_1;
    logic [SUM_W-1:0]         corner_1;
    logic [23:0][TOTAL_W-1:0] products;
    logic [15:0][TOTAL_W-1:0] level_1;
    logic [10:0][TOTAL_W-1:0] level_2;
    logic [7:0][TOTAL_W-1:0]  level_3;
    logic [5:0][TOTAL_W-1:0]  level_4;
    logic [3:0][TOTAL_W-1:0]  level_5;
    logic [3:0][TOTAL_W-1:0]  rows_2;
    logic [2:0][TOTAL_W-1:0]  level_6;
    logic [1:0][TOTAL_W-1:0]  level_7;
    logic [TOTAL_W-1:0]       total;
    logic [TOTAL_W-9:0]       scaled_3;

    // STAGE 1: SUMS OF THE FOUR EDGE AND FOUR CORNER NEIGHBOURS
    assign edge_cells[0] = SUM_W'(previous_cell[slot+1]);
    assign edge_cells[1] = SUM_W'(next_cell[slot+1]);
    assign edge_cells[2] = SUM_W'(middle_cell[slot]);
    assign edge_cells[3] = SUM_W'(middle_cell[slot+2]);
    assign corner_cells[0] = SUM_W'(previous_cell[slot]);
    assign corner_cells[1] = SUM_W'(next_cell[slot]);
    assign corner_cells[2] = SUM_W'(previous_cell[slot+2]);
    assign corner_cells[3] = SUM_W'(next_cell[slot+2]);

    rhc_coarse_compressor #(.INPUTS(4), .WIDTH(SUM_W)) u_edge_4 (.rows_in(edge_cells), .rows_out(edge_three));
    rhc_coarse_compressor #(.INPUTS(3), .WIDTH(SUM_W)) u_edge_3 (.rows_in(edge_three), .rows_out(edge_two));
    rhc_coarse_compressor #(.INPUTS(4), .WIDTH(SUM_W)) u_corner_4 (.rows_in(corner_cells), .rows_out(corner_three));
    rhc_coarse_compressor #(.INPUTS(3), .WIDTH(SUM_W)) u_corner_3 (.rows_in(corner_three), .rows_out(corner_two));

    always_ff @(posedge clk) begin
      centre_1 <= middle_cell[slot+1];
      edge_1 <= edge_two[0] + edge_two[1];
      corner_1 <= corner_two[0] + corner_two[1];
    end

    // STAGE 2: PARTIAL PRODUCTS, 24 ROWS TO 4
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_product
      assign products[bit_index] = centre_weight[bit_index] ? (TOTAL_W'(centre_1) << bit_index) : '0;
      assign products[8+bit_index] = edge_weight[bit_index] ? (TOTAL_W'(edge_1) << bit_index) : '0;
      assign products[16+bit_index] = corner_weight[bit_index] ? (TOTAL_W'(corner_1) << bit_index) : '0;
    end

    rhc_coarse_compressor #(.INPUTS(24), .WIDTH(TOTAL_W)) u_level_1 (.rows_in(products), .rows_out(level_1));
    rhc_coarse_compressor #(.INPUTS(16), .WIDTH(TOTAL_W)) u_level_2 (.rows_in(level_1), .rows_out(level_2));
    rhc_coarse_compressor #(.INPUTS(11), .WIDTH(TOTAL_W)) u_level_3 (.rows_in(level_2), .rows_out(level_3));
    rhc_coarse_compressor #(.INPUTS(8), .WIDTH(TOTAL_W)) u_level_4 (.rows_in(level_3), .rows_out(level_4));
    rhc_coarse_compressor #(.INPUTS(6), .WIDTH(TOTAL_W)) u_level_5 (.rows_in(level_4), .rows_out(level_5));

    always_ff @(posedge clk) begin
      rows_2 <= level_5;
    end

    // STAGE 3: LAST ROWS, CARRY PROPAGATION AND SHIFT
    // The total is below 2^28 for any weights, so the 28-bit rows never lose a carry.
    rhc_coarse_compressor #(.INPUTS(4), .WIDTH(TOTAL_W)) u_level_6 (.rows_in(rows_2), .rows_out(level_6));
    rhc_coarse_compressor #(.INPUTS(3), .WIDTH(TOTAL_W)) u_level_7 (.rows_in(level_6), .rows_out(level_7));

    assign total = level_7[0] + level_7[1];

    always_ff @(posedge clk) begin
      scaled_3 <= total[TOTAL_W-1:8];
    end

    // saturation, in the cycle of the write data register
    assign result[CELL_W*slot +: CELL_W] = (|scaled_3[TOTAL_W-9:CELL_W]) ? '1 : scaled_3[CELL_W-1:0];
  end

endmodule
