# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
# The word clock comes from the lane PLL inside the PHY black box, so it is created on the
# PHY's output pin and propagated from there through the test clock mux.
create_clock -name phy_clk -period 941 [get_pins u_phy/word_clk_out]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds test_mode and scan_en low. The test clock muxes then pass the
# word clock and the register clock, and the clock gates and scan flops work as in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# TIED LANE OUTPUTS
# A lane's timing view has no arc for its tied outputs, so where the lanes are hardened
# blocks their constants are stated here. In flat timing the tie cells give them.
if {![get_property [get_cells u_lane0] is_hierarchical]} {
  # gray_addr[6] and gray_addr[14] are the high row bits of slot A's and slot B's
  # half-word addresses, tied low and high inside each lane
  set_case_analysis 0 [get_pins {u_lane*/gray_addr[6]}]
  set_case_analysis 1 [get_pins {u_lane*/gray_addr[14]}]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The reorder banks have one typical view for every corner, so their own delays are
# derated 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT DRIVERS AND LOADS
# The PHY's serial lanes and reference clock join its pins at the die edge and carry no digital timing.
set phy_ports [get_ports {phy_refclk tx_serial_p[*] tx_serial_n[*]}]
set digital_inputs [delete_from_list [all_inputs] $phy_ports]
set digital_outputs [delete_from_list [all_outputs] $phy_ports]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $digital_inputs
set_load 10 $digital_outputs

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# DOSE INPUT
set dose_inputs [get_ports {dose_valid dose_data[*] dose_step[*]}]
set_input_delay {*}$core -max 470 $dose_inputs
set_input_delay {*}$core -min 0 $dose_inputs
set_output_delay {*}$core -max 470 [get_ports dose_ready]
set_output_delay {*}$core -min 0 [get_ports dose_ready]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# SCAN PORTS
set_input_delay {*}$core -max 470 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 470 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# RESETS
# The raw resets reach only the two-stage reset synchronizers of each domain. They are
# timed from a zero delay on their own clock so that the first stages are constrained,
# then bounded to one core period with no hold check, since they arrive at any time.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# PLL LOCK
# pll_lock has no timing arc in the PHY's views, so its paths start unclocked and are
# not timed. A bound on them would match no path. Its two-stage synchronizers in clk and
# phy_clk are judged as crossings.

# CLOCK CROSSINGS
# clk, phy_clk and reg_clk are asynchronous. Every path between them ends at a two-stage
# synchronizer, or is data held stable while such a synchronizer passes its qualifier (the
# register request, the reorder hand-over toggle and its step number, the read data). One
# core period bounds the skew of held data against its qualifier, and hold is not checked.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks phy_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks phy_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks phy_clk]
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
