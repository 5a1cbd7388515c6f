# HORTENSIA-OGU pair functional mode, speed grade ogu_fast

# Core clock
set core_period 800
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Control clock
set ctrl_period 1778
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]
set_clock_uncertainty -setup 53.34 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctrl_clk]

# Shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronisers are only bypassed for test.
set_case_analysis 0 [get_ports test_mode]

# Each ogu_fast macro leaves 440 ps of the core period to its neighbour on the chain.
set chain_budget 440

# The scan ports on core_clk take the chain's budget in this mode. Half of the 800 ps period is the 400 ps of
# the latest clock arrival at the macros' registers, which would leave their outputs no delay outside the pair.
set core_scan_budget 440

source [file join [file dirname [info script]] ogu_pair_common.sdc]
