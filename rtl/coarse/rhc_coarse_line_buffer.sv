// Old values of one map row, kept as a sixteen-word shift register.
module rhc_coarse_line_buffer
  import rhc_pkg::*;
(
  input  logic              clk,
  input  logic [63:0]       word_in,
  output logic [63:0]       word_out,
  output logic [63:0]       last_word,   // the word shifted in one cycle before
  output logic [CELL_W-1:0] last_edge    // top cell of the word before that
);

  localparam int WORDS = 16;

  logic [63:0] words [WORDS];

  always_ff @(posedge clk) begin
    words[0] <= word_in;
    for (int i = 1; i < WORDS; i++) begin
      words[i] <= words[i-1];
    end
  end

  assign word_out = words[WORDS-1];
  assign last_word = words[0];
  assign last_edge = words[1][63:64-CELL_W];

endmodule
