// Two sets of base temperatures for the lane's 16 blocks, written by the coarse broadcast.
module rhc_lane_base
  import rhc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  input  logic                                   base_valid,
  input  logic [3:0]                             base_block,
  input  logic [BASE_W-1:0]                      base_value,
  input  logic                                   base_set,

  output logic [1:0][LANE_BLOCKS-1:0][BASE_W-1:0] base
);

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar block = 0; block < LANE_BLOCKS; block++) begin : g_block
      logic              entry_clk;
      logic [BASE_W-1:0] temperature;

      rhc_clock_gate u_gate (
        .clk       (clk),
        .enable    ((base_valid && base_set == 1'(set) && base_block == 4'(block)) || !rst_n),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          temperature <= '0;
        end else begin
          temperature <= base_value;
        end
      end

      assign base[set][block] = temperature;
    end
  end

endmodule
