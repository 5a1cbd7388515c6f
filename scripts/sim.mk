# Simulation checks

BUILD ?= build/ogu
CHECKS_DIR ?= build/checks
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
.PHONY: bench-clocks
bench-clocks:
	BENCH_CLOCKS_DIR=$(CHECKS_DIR)/bench_clocks scripts/bench_clocks.sh ogu_tb
	BENCH_CLOCKS_DIR=$(CHECKS_DIR)/bench_clocks scripts/bench_clocks.sh ogu_pair_tb
