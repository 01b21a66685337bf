// Link between the transmit PHY model and the testbench.
package rhc_phy_link_pkg;

  // PLL CONTROL
  int unsigned word_period_ps = 943;   // word clock period, 0.2% slow so that its phase drifts against clk
  int unsigned start_offset_ps = 137;  // first rising edge
  bit clock_running = 1'b1;
  bit lock = 1'b0;

  // SAMPLED WORDS
  logic [39:0] tx_words[$];
  longint unsigned tx_times_ps[$];      // time of each sample
  longint unsigned word_clock_edges = 0;

endpackage
