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

# Every scan flop takes SI and every clock gate is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# test_mode is left free, so that the reset bypass is timed under its own bound.

# The chain budgets of the functional mode (ogu_fast_func.sdc).
set chain_input_delay 480
set chain_output_delay 440

source [file join [file dirname [info script]] ogu_common.sdc]
