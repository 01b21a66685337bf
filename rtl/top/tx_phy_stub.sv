// Port-only view of the transmit PHY hard macro for synthesis and lint.
module tx_phy (
  input  logic        phy_refclk,
  output logic        pll_lock,
  output logic        word_clk_out,
  input  logic        word_clk,
  input  logic [39:0] tx_data,
  output logic [3:0]  tx_serial_p,
  output logic [3:0]  tx_serial_n
);
endmodule
