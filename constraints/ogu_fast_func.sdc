# HORTENSIA-OGU functional mode, speed grade ogu_fast (1.25 GHz)

# Core clock
set core_period 800
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Control clock, as in the ogu grade
set ctrl_period 1778
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]
set_clock_uncertainty -setup 53.34 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctrl_clk]

# Shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronisers are only bypassed for test.
set_case_analysis 0 [get_ports test_mode]

# The abutted neighbour takes 55% of the core period on each side of the chain (440 ps). The chain input
# takes 40 ps more: in an abutted row the neighbour's data are timed from the latest clock arrival that any
# macro may have (400 ps), while this macro captures at its own (about 360 ps at SS), so 296 ps of the
# 336 ps between pin and register are left (doc/plan.rst, speed grade ogu_fast, chain budget in the pair).
set chain_input_delay 480
set chain_output_delay 440

source [file join [file dirname [info script]] ogu_common.sdc]
