# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
# The output delays are left out.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports {test_mode scan_en}]]

set_input_delay {*}$core -max 659 $inputs
set_input_delay {*}$core -min 0 $inputs
