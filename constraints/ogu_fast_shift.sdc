# HORTENSIA-OGU scan shift mode, speed grade ogu_fast

# Shift clocks
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

set ctrl_period 10000
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]
set_clock_uncertainty -setup 300 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctrl_clk]

# scan_en and test_mode are left free, so that their 2,000 ps bounds (ogu_common.sdc) are timed on the layout.
# The functional paths are then timed at the shift period as well.

# The chain budgets of the functional mode (ogu_fast_func.sdc).
set chain_input_delay 480
set chain_output_delay 440

source [file join [file dirname [info script]] ogu_common.sdc]
