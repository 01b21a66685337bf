# A 900 ps hold margin on the word clock, which no tx_data pin can meet
set_clock_uncertainty -hold 900 [get_clocks phy_clk]
