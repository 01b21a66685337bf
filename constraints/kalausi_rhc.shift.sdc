# CLOCKS
# In shift mode the test clock muxes clock the PHY and register domains from the clk port,
# so one clock reaches every flop and the word clock and reg_clk are not used.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds test_mode and scan_en high: the clock muxes select clk, every clock gate
# is open through its test enable, and every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
set phy_ports [get_ports {phy_refclk tx_serial_p[*] tx_serial_n[*]}]
set digital_inputs [delete_from_list [all_inputs] $phy_ports]
set digital_outputs [delete_from_list [all_outputs] $phy_ports]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $digital_inputs
set_load 10 $digital_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set resets [get_ports {rst_n reg_rst_n}]
set inputs [delete_from_list $digital_inputs [get_ports {clk reg_clk test_mode scan_en rst_n reg_rst_n}]]

set_input_delay {*}$core -max 5000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 5000 $digital_outputs
set_output_delay {*}$core -min 0 $digital_outputs

# RESETS
# As in func, the raw resets reach only the reset synchronizers and change at any time,
# here against the shift clock, which clocks every synchronizer in shift mode. They are
# timed from a zero delay on clk so that the first synchronizer stages are constrained,
# then bounded to one core period with no hold check. Being bounded on all their paths,
# they are not held to the shift budget of the other inputs.
set_input_delay -clock clk 0 $resets
set_max_delay -ignore_clock_latency 941 -from $resets
set_false_path -hold -from $resets
