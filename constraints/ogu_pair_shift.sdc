# HORTENSIA-OGU pair scan shift mode

# Shift clocks
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

set ctrl_period 10000
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]
set_clock_uncertainty -setup 300 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctrl_clk]

# Every scan flop takes SI while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The macros' views time no arc from test_mode, so the pair holds it off here too.
set_case_analysis 0 [get_ports test_mode]

# The chain budget of the functional mode (ogu_pair_func.sdc).
set chain_budget 489

source [file join [file dirname [info script]] ogu_pair_common.sdc]
