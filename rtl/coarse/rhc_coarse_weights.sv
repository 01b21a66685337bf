// Convolution weights, loaded from the COARSE_KERN register writes.
module rhc_coarse_weights
  import rhc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        cfg_valid,
  input  logic [11:0] cfg_addr,
  input  logic [23:0] cfg_wdata,
  output logic [7:0]  centre_weight,
  output logic [7:0]  edge_weight,
  output logic [7:0]  corner_weight
);

  logic        load;
  logic        weights_clk;
  logic [23:0] weights;

  assign load = cfg_valid && (cfg_addr == ADDR_COARSE_KERN);

  rhc_clock_gate u_gate (
    .clk       (clk),
    .enable    (load || reset),
    .test_mode (test_mode),
    .gated_clk (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    if (reset) begin
      weights <= COARSE_KERN_RESET;
    end else begin
      weights <= cfg_wdata;
    end
  end

  assign centre_weight = weights[7:0];
  assign edge_weight = weights[15:8];
  assign corner_weight = weights[23:16];

endmodule
