# HORTENSIA-OGU flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow

YOSYS ?= yosys
OPENROAD ?= openroad
BUILD := build/ogu
HASH := $(BUILD)/hash
LOGS := $(BUILD)/logs

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(wildcard constraints/*.sdc)
COMMON := flow/settings.tcl flow/common.tcl

.PHONY: synth floorplan pdn place repair detail scan cts check ci-flow ci ci-function ci-early cases prior-table picture clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
repair: $(BUILD)/5_repair.odb
detail: $(BUILD)/6_detail.odb
scan: $(BUILD)/7_scan.odb
cts: $(BUILD)/8_cts.odb

# Stage inputs by content
# A stamp is rewritten only when the hashes of its inputs change, so that a new date alone redoes nothing.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

$(HASH)/synth: $(RTL) flow/synth.tcl flow/settings.tcl FORCE
	$(stamp)

$(HASH)/floorplan: $(BUILD)/synth.v flow/floorplan.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(HASH)/pdn: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(HASH)/place: $(BUILD)/3_pdn.odb flow/place.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(HASH)/repair: $(BUILD)/4_place.odb flow/repair.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(HASH)/detail: $(BUILD)/5_repair.odb flow/detail.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(HASH)/scan: $(BUILD)/6_detail.odb flow/scan.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(HASH)/cts: $(BUILD)/7_scan.odb flow/cts.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

# Run one stage with its log and run time
define run_stage
@mkdir -p $(LOGS)
@start=$$(date +%s); \
$(1) 2>&1 | tee $(LOGS)/$(2).log; status=$$?; \
echo "flow: $(2) took $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/$(2).log; \
exit $$status
endef

$(BUILD)/synth.v: $(HASH)/synth
	$(call run_stage,$(YOSYS) -c flow/synth.tcl,1_synth)

$(BUILD)/2_floorplan.odb: $(HASH)/floorplan
	$(call run_stage,$(OPENROAD) -no_init -exit flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_pdn.odb: $(HASH)/pdn
	$(call run_stage,$(OPENROAD) -no_init -exit flow/pdn.tcl,3_pdn)

$(BUILD)/4_place.odb: $(HASH)/place
	$(call run_stage,$(OPENROAD) -no_init -exit flow/place.tcl,4_place)

$(BUILD)/5_repair.odb: $(HASH)/repair
	$(call run_stage,$(OPENROAD) -no_init -exit flow/repair.tcl,5_repair)

$(BUILD)/6_detail.odb: $(HASH)/detail
	$(call run_stage,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/detail.tcl,6_detail)

$(BUILD)/7_scan.odb: $(HASH)/scan
	$(call run_stage,$(OPENROAD) -no_init -exit flow/scan.tcl,7_scan)

$(BUILD)/8_cts.odb: $(HASH)/cts
	$(call run_stage,$(OPENROAD) -no_init -exit flow/cts.tcl,8_cts)

# Floorplan and scan targets on the placed design
check: $(BUILD)/4_place.odb
	$(call run_stage,$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl,check_floorplan)

ci-flow: check

# Continuous integration
# Function first, because it needs no layout; then the flow through global placement and the early sign-off on it.
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

ci: ci-function ci-flow ci-early

ci-function:
	$(SIGNOFF) run signoff/ogu.toml --only lock,design,bench,goals,coverage,mutants --out build/signoff/ci-function -j $(SIGNOFF_CORES)

ci-early: $(BUILD)/4_place.odb
	$(SIGNOFF) run signoff/ogu.toml --early $(BUILD)/4_place.odb --out build/signoff/ci-early -j $(SIGNOFF_CORES)

# Layout picture for the run records
picture: $(BUILD)/6_detail.odb
	convert $(BUILD)/layout.png -resize 800x -colors 64 runs/ogu_placed.png

# Generated sources
prior-table:
	python3 -B model/prior_table.py rtl/ogu_prior_rom.sv

cases:
	python3 -B tests/cases/make_cases.py

clean:
	rm -rf $(BUILD)
