// One level of carry-save adders that reduces each group of three rows to two.
module rhc_coarse_compressor #(
  parameter int INPUTS = 3,
  parameter int WIDTH = 28,
  localparam int OUTPUTS = 2 * (INPUTS / 3) + INPUTS % 3
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS = INPUTS / 3;

  // Carries above WIDTH are dropped, which is exact as long as the true sum fits.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;

    assign a = rows_in[3*group];
    assign b = rows_in[3*group+1];
    assign c = rows_in[3*group+2];
    assign rows_out[2*group] = a ^ b ^ c;
    assign rows_out[2*group+1] = {((a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0])), 1'b0};
  end

  for (genvar row = 0; row < INPUTS % 3; row++) begin : g_pass
    assign rows_out[2*GROUPS+row] = rows_in[3*GROUPS+row];
  end

endmodule
