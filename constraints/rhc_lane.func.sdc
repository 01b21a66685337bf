# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the clock-gate test enables and the scan enables low, so that
# gated registers and scan flops take their functional clocks and data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The history banks have one typical view for every corner, so their own delays are
# derated 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port is registered inside the lane. The lane keeps 254 ps of each port path, and
# the top's wire and register get the remaining 659 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports {test_mode scan_en}]]

set_input_delay {*}$core -max 659 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 659 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
