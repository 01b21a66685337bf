// Energy times kernel weight in two stages, split by the upper and lower half of the weight.
module rhc_lane_multiplier
  import rhc_pkg::*;
(
  input  logic                         stage1_clk,
  input  logic                         stage2_clk,
  input  logic [ENERGY_W-1:0]          energy,
  input  logic [WEIGHT_W-1:0]          weight,
  output logic [ENERGY_W+WEIGHT_W-1:0] product
);

  localparam int HALF_W = WEIGHT_W / 2;
  localparam int PART_W = ENERGY_W + HALF_W;
  localparam int PRODUCT_W = ENERGY_W + WEIGHT_W;

  logic [PART_W-1:0] low_part;
  logic [PART_W-1:0] high_part;

  always_ff @(posedge stage1_clk) begin
    low_part <= PART_W'(energy) * PART_W'(weight[HALF_W-1:0]);
    high_part <= PART_W'(energy) * PART_W'(weight[WEIGHT_W-1:HALF_W]);
  end

  always_ff @(posedge stage2_clk) begin
    product <= PRODUCT_W'(low_part) + (PRODUCT_W'(high_part) << HALF_W);
  end

endmodule
