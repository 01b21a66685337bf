// Map word stream of a pass: merge of the group heat, the line buffers and the 3x3 window.
module rhc_coarse_stream
  import rhc_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] merge_cells,
  input  logic        word_valid,
  input  logic [63:0] read_data,
  output logic [95:0] previous_row,
  output logic [95:0] middle_row,
  output logic [95:0] next_row
);

  logic [63:0]       heat_word;        // accumulator word for the merged row, else zero
  logic [63:0]       merged_word;
  logic [63:0]       next_word;        // newest streamed row
  logic [63:0]       middle_word;      // same word one row older
  logic [63:0]       previous_word;    // same word two rows older
  logic [63:0]       next_window;
  logic [63:0]       middle_window;
  logic [63:0]       previous_window;
  logic [CELL_W-1:0] next_edge;
  logic [CELL_W-1:0] middle_edge;
  logic [CELL_W-1:0] previous_edge;

  // MERGE
  for (genvar slot = 0; slot < 4; slot++) begin : g_merge
    logic [CELL_W:0] sum;

    assign sum = {1'b0, read_data[CELL_W*slot +: CELL_W]} + {1'b0, heat_word[CELL_W*slot +: CELL_W]};
    assign merged_word[CELL_W*slot +: CELL_W] = sum[CELL_W] ? '1 : sum[CELL_W-1:0];
  end

  // STREAM
  // Words without a read (the cleared row and the flush after the newest row) enter as
  // zero. The flush therefore leaves the middle buffer all zero for the next pass, whose
  // oldest row needs a zero row before it.
  always_ff @(posedge clk) begin
    heat_word <= merge_cells;
    next_word <= word_valid ? merged_word : '0;
  end

  // LINE BUFFERS AND WINDOW
  // The first two stages of each buffer double as the window of the row above it.
  rhc_coarse_line_buffer u_middle (
    .clk       (clk),
    .word_in   (next_word),
    .word_out  (middle_word),
    .last_word (next_window),
    .last_edge (next_edge)
  );

  rhc_coarse_line_buffer u_previous (
    .clk       (clk),
    .word_in   (middle_word),
    .word_out  (previous_word),
    .last_word (middle_window),
    .last_edge (middle_edge)
  );

  always_ff @(posedge clk) begin
    previous_window <= previous_word;
    previous_edge <= previous_window[63:64-CELL_W];
  end

  // Cells of columns 4w-1 to 4w+4 of each row around output word w.
  assign next_row = {next_word[CELL_W-1:0], next_window, next_edge};
  assign middle_row = {middle_word[CELL_W-1:0], middle_window, middle_edge};
  assign previous_row = {previous_word[CELL_W-1:0], previous_window, previous_edge};

endmodule
