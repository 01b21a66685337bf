// Test clock selection and the reset synchronizers of the three clock domains.
module rhc_top_clocking (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic word_clk,
  input  logic test_mode,
  output logic core_rst_n,
  output logic phy_clk,
  output logic phy_rst_n,
  output logic reg_side_clk,
  output logic reg_side_rst_n
);

  // CLOCK MUXES
  rhc_clock_mux u_phy_clock_mux (
    .func_clk  (word_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (phy_clk)
  );

  rhc_clock_mux u_reg_clock_mux (
    .func_clk  (reg_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (reg_side_clk)
  );

  // RESET SYNCHRONIZERS
  rhc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  // The PHY domain takes the core reset as well, so that its handshake flops start known.
  rhc_reset_sync u_phy_reset_sync (
    .clk       (phy_clk),
    .raw_rst_n (rst_n),
    .rst_n     (phy_rst_n)
  );

  rhc_reset_sync u_reg_reset_sync (
    .clk       (reg_side_clk),
    .raw_rst_n (reg_rst_n),
    .rst_n     (reg_side_rst_n)
  );

endmodule
