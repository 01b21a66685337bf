// Simulation model of the transmit PHY: a word clock from a programmable PLL and a recorder of tx_data.
module tx_phy (
  input  logic        phy_refclk,
  output logic        pll_lock,
  output logic        word_clk_out,
  input  logic        word_clk,
  input  logic [39:0] tx_data,
  output logic [3:0]  tx_serial_p,
  output logic [3:0]  tx_serial_n
);

  int unsigned period_ps;
  int unsigned high_ps;
  logic [39:0] last_word;

  // WORD CLOCK
  // The period is sampled once a cycle, so a change of rate never gives a negative low phase.
  // A stopped clock restarts with a rising edge as soon as the run flag is set, so a run chooses
  // the phase of the restart.
  initial begin
    word_clk_out = 1'b0;
    #(rhc_phy_link_pkg::start_offset_ps * 1ps);
    forever begin
      if (rhc_phy_link_pkg::clock_running) begin
        period_ps = rhc_phy_link_pkg::word_period_ps;
        high_ps = period_ps / 2;
        word_clk_out = 1'b1;
        #(high_ps * 1ps);
        word_clk_out = 1'b0;
        #((period_ps - high_ps) * 1ps);
      end else begin
        wait (rhc_phy_link_pkg::clock_running);
      end
    end
  end

  assign pll_lock = rhc_phy_link_pkg::lock;

  // RECORDER
  always @(posedge word_clk) begin
    rhc_phy_link_pkg::tx_words.push_back(tx_data);
    rhc_phy_link_pkg::tx_times_ps.push_back(longint'($realtime / 1ps));
    rhc_phy_link_pkg::word_clock_edges++;
    last_word <= tx_data;
  end

  // SERIAL LANES
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      tx_serial_p[lane] = ^last_word[10 * lane +: 10];
      tx_serial_n[lane] = ~tx_serial_p[lane];
    end
  end

endmodule
