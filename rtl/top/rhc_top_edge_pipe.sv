// Two register stages on one edge-record path between adjacent lanes.
module rhc_top_edge_pipe
  import rhc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                in_valid,
  input  logic [2:0]          in_row,
  input  logic [RECORD_W-1:0] in_record,
  output logic                out_valid,
  output logic [2:0]          out_row,
  output logic [RECORD_W-1:0] out_record
);

  logic                middle_valid;
  logic [2:0]          middle_row;
  logic [RECORD_W-1:0] middle_record;
  logic                first_clk;
  logic                second_clk;

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      middle_valid <= in_valid;
      out_valid <= middle_valid;
    end
  end

  // RECORDS
  rhc_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (in_valid | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (first_clk)
  );

  rhc_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (middle_valid | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk) begin
    middle_row <= in_row;
    middle_record <= in_record;
  end

  always_ff @(posedge second_clk) begin
    out_row <= middle_row;
    out_record <= middle_record;
  end

endmodule
