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

# The scan outputs on core_clk take the chain's budget in this mode. Half of the 800 ps period is the 400 ps of
# the latest clock arrival at the macros' registers, which would leave them no delay outside the pair. The scan
# inputs keep half a period, as at the macro's own pins (ogu_common.sdc): with the chain's 440 ps, the FF hold
# pads ahead of u_west's scan_in pins took more than the rest of the SS period.
set core_scan_budget 440
set core_scan_in_budget [expr {$core_period / 2.0}]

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
