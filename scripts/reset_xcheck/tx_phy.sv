`timescale 1ns/1ps
// Transmit PHY stand-in: a locked PLL and a free-running word clock, with the serial lanes idle.
module tx_phy (
  input  logic        phy_refclk,
  output logic        pll_lock,
  output logic        word_clk_out,
  input  logic        word_clk,
  input  logic [39:0] tx_data,
  output logic [3:0]  tx_serial_p,
  output logic [3:0]  tx_serial_n
);

  assign pll_lock = 1'b1;
  assign tx_serial_p = 4'b0000;
  assign tx_serial_n = 4'b1111;

  // 941 ps, started off the core clock's phase
  initial begin
    word_clk_out = 1'b0;
    #0.137;
    forever begin
      #0.470 word_clk_out = 1'b1;
      #0.471 word_clk_out = 1'b0;
    end
  end

endmodule
