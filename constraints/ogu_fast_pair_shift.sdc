# HORTENSIA-OGU pair scan shift mode, speed grade ogu_fast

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

# The chain budget of the functional mode (ogu_fast_pair_func.sdc).
set chain_budget 440

# Least input delays by corner
# Every neighbour runs at the pair's corner, so its clock and outputs are as slow as the pair's. From the pin,
# the pair's tree takes 50, 64 and 81 ps at FF, TT and SS with OCV, and the grade's least register insertion
# is 151, 179 and 229 ps (its clock figures of run r14, less 5%), so core_clk reaches the macros' registers
# no earlier than 201, 243 and 310 ps after the pin. With the grade's earliest chain clock-to-output of 240,
# 289 and 380 ps (its early views), a neighbour's chain outputs change no earlier than 290, 353 and 461 ps
# after it. The figures keep 31 to 50 ps and 90 to 141 ps below those; at FF they are release 1.0's (doc/plan.rst,
# speed grade ogu_fast, least input delays of the pair).
set core_earliest_by_role {fast 170 typical 210 slow 260}
set chain_least_by_role {fast 200 typical 260 slow 320}

source [file join [file dirname [info script]] ogu_pair_common.sdc]
