# HORTENSIA-OGU scan shift mode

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

# The abutted neighbour takes 55% of the core period on each side of the chain.
set chain_input_delay 489
set chain_output_delay 489

source [file join [file dirname [info script]] ogu_common.sdc]
