# Simulation checks

FLUSH_NETLIST ?= $(BUILD)/final.v
SCAN_REPORT ?= $(BUILD)/reports/scan_chains.txt
RESET_RTL ?= rtl

.PHONY: scan-flush reset-four-state

# Shift a pattern through every scan chain of the netlist
scan-flush: $(FLUSH_NETLIST) $(SCAN_REPORT)
	NETLIST=$(FLUSH_NETLIST) SCAN_REPORT=$(SCAN_REPORT) SCAN_FLUSH_DIR=$(CHECKS_DIR)/scan_flush python3 -B scripts/scan_flush.py

# Reset the RTL from unknown registers and watch the control outputs
reset-four-state:
	RESET_FOUR_STATE_DIR=$(CHECKS_DIR)/reset_four_state scripts/reset_four_state.sh $(RESET_RTL)

# Run every test of both testbenches at other clock ratios, drifting ones included
# The 800 ps grade takes the same settings around its own core period: drifts of ctrl_clk both ways, ratios
# from near 1:1 to past 4:1, the release 1.0 period, and the exact 2:1 ratio at the four phases of the script.
BENCH_CLOCKS_ogu_fast := 0.800/1.778 0.800/1.779 0.800/1.777 0.889/1.778 0.800/1.200 0.800/0.900 0.800/2.500 \
	0.800/3.300 0.700/1.778 1.100/1.778 0.800/1.600/0.000 0.800/1.600/0.100 0.800/1.600/0.900 0.800/1.600/0.600
BENCH_CLOCKS_SETTINGS := $(if $(BENCH_CLOCKS_$(GRADE)),BENCH_CLOCKS='$(BENCH_CLOCKS_$(GRADE))')

.PHONY: bench-clocks
bench-clocks:
	BENCH_CLOCKS_DIR=$(CHECKS_DIR)/bench_clocks $(BENCH_CLOCKS_SETTINGS) scripts/bench_clocks.sh ogu_tb
	BENCH_CLOCKS_DIR=$(CHECKS_DIR)/bench_clocks $(BENCH_CLOCKS_SETTINGS) scripts/bench_clocks.sh ogu_pair_tb
