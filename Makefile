# HORTENSIA-OGU flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow

YOSYS ?= yosys
OPENROAD ?= openroad
# Speed grade: ogu (release 1.0, 889 ps) or ogu_fast (800 ps), each in its own build folder
GRADE ?= ogu
export OGU_GRADE := $(GRADE)
BUILD := build/$(GRADE)
HASH := $(BUILD)/hash
LOGS := $(BUILD)/logs
# Project checks of release 1.0 stay in build/checks, and the other grade's go into its build folder
CHECKS_DIR ?= $(if $(filter ogu,$(GRADE)),build/checks,$(BUILD)/checks)

RTL := $(filter-out rtl/ogu_pair.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/ogu_common.sdc constraints/$(GRADE)_func.sdc constraints/$(GRADE)_shift.sdc
COMMON := flow/settings.tcl flow/common.tcl
CTS_SCRIPTS := flow/cts.tcl $(addprefix flow/cts/,gates.tcl leaves.tcl repair.tcl report.tcl)
CLOCK_ADJUST := flow/clock_adjust.tcl $(addprefix flow/clock_adjust/,arrival.tcl edit.tcl leaves.tcl balance.tcl report.tcl)

.PHONY: signoff handoff sram-views synth floorplan pdn place repair detail scan cts clock groute route eco eco2 eco3 eco4 leaf trim vt finish gds final check ci-flow ci ci-function ci-layout ci-early ci-early-pair cases prior-table picture picture-routed throughput clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
repair: $(BUILD)/5_repair.odb
detail: $(BUILD)/6_detail.odb
scan: $(BUILD)/7_scan.odb
cts: $(BUILD)/8_cts.odb
clock: $(BUILD)/8_clock.odb
groute: $(BUILD)/9_groute.odb
route: $(BUILD)/10_route.odb
eco: $(BUILD)/10_eco.odb
eco2: $(BUILD)/10_eco2.odb
eco3: $(BUILD)/10_eco3.odb
eco4: $(BUILD)/10_eco4.odb
leaf: $(BUILD)/10_leaf.odb
trim: $(BUILD)/10_trim.odb
vt: $(BUILD)/10_vt.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
final: gds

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

$(HASH)/cts: $(BUILD)/7_scan.odb $(CTS_SCRIPTS) $(COMMON) $(SDC) FORCE
	$(stamp)

$(HASH)/clock: $(BUILD)/8_cts.odb flow/clock.tcl $(CLOCK_ADJUST) flow/corners.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(HASH)/groute: $(BUILD)/8_clock.odb flow/groute.tcl flow/groute.sh $(CLOCK_ADJUST) flow/corners.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(HASH)/route: $(BUILD)/9_groute.odb flow/droute.tcl flow/corners.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(HASH)/eco: $(BUILD)/10_route.odb flow/eco.tcl flow/eco.sh $(CLOCK_ADJUST) flow/corners.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(HASH)/eco2: $(BUILD)/10_eco.odb flow/eco.tcl flow/eco.sh $(CLOCK_ADJUST) flow/corners.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(HASH)/eco3: $(BUILD)/10_eco2.odb flow/eco.tcl flow/eco.sh $(CLOCK_ADJUST) flow/corners.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(HASH)/eco4: $(BUILD)/10_eco3.odb flow/eco.tcl flow/eco.sh $(CLOCK_ADJUST) flow/corners.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

# The stages after the ECO rounds
# ogu takes three ECO rounds, and ogu_fast four, since in r17 its third round's rerouted nets left -9.0 ps of setup
# at SS. In r18 three clock pins of ogu_fast's fourth round were over sign-off's slew limit, and that round's
# rerouted nets left -3.0 ps of setup at SS: a leaf buffer follows the last round, then, for ogu_fast only, a trim
# of hold buffers on the west chain inputs, since ogu_fast_pair missed setup there, and a Vt swap on the last
# extraction. The leaf stage and the Vt swap write their input unchanged where nothing misses.
FAST := $(filter ogu_fast,$(GRADE))
LEAF_FROM := $(if $(FAST),eco4,eco3)
VT_FROM := $(if $(FAST),trim,leaf)

$(HASH)/leaf: $(BUILD)/10_$(LEAF_FROM).odb flow/leaf_split.tcl $(CLOCK_ADJUST) flow/corners.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(HASH)/trim: $(BUILD)/10_leaf.odb flow/trim_hold.tcl $(CLOCK_ADJUST) flow/corners.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(HASH)/vt: $(BUILD)/10_$(VT_FROM).odb flow/vt_swap.tcl flow/corners.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

LAST_ECO := 10_vt

$(HASH)/finish: $(BUILD)/$(LAST_ECO).odb flow/finish.tcl flow/corners.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(HASH)/gds: $(BUILD)/final.def FORCE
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

$(BUILD)/8_clock.odb: $(HASH)/clock
	$(call run_stage,$(OPENROAD) -no_init -exit flow/clock.tcl,8_clock)

$(BUILD)/9_groute.odb: $(HASH)/groute
	$(call run_stage,OPENROAD=$(OPENROAD) flow/groute.sh,9_groute)

$(BUILD)/10_route.odb: $(HASH)/route
	$(call run_stage,$(OPENROAD) -no_init -exit flow/droute.tcl,10_route)

$(BUILD)/10_eco.odb: $(HASH)/eco
	$(call run_stage,OPENROAD=$(OPENROAD) flow/eco.sh,10_eco)

# Further ECO rounds, each on the previous round's database and extraction
# A round that finds nothing to repair writes its input unchanged.
$(BUILD)/10_eco2.odb: $(HASH)/eco2
	$(call run_stage,ECO_NAME=eco2 ECO_INPUT=10_eco ECO_SPEF=eco ECO_OUTPUT=10_eco2 OPENROAD=$(OPENROAD) flow/eco.sh,10_eco2)

# The last round repairs timing only, so that no clock change is left without a round to time it
$(BUILD)/10_eco3.odb: $(HASH)/eco3
	$(call run_stage,ECO_NAME=eco3 ECO_INPUT=10_eco2 ECO_SPEF=eco2 ECO_OUTPUT=10_eco3 ECO_LAST=1 OPENROAD=$(OPENROAD) flow/eco.sh,10_eco3)

$(BUILD)/10_eco4.odb: $(HASH)/eco4
	$(call run_stage,ECO_NAME=eco4 ECO_INPUT=10_eco3 ECO_SPEF=eco3 ECO_OUTPUT=10_eco4 ECO_LAST=1 OPENROAD=$(OPENROAD) flow/eco.sh,10_eco4)

# Split the slow sinks off clock leaves of the last round, and route them
$(BUILD)/10_leaf.odb: $(HASH)/leaf
	$(call run_stage,LEAF_INPUT=10_$(LEAF_FROM) LEAF_SPEF=$(LEAF_FROM) LEAF_OUTPUT=10_leaf $(OPENROAD) -no_init -exit flow/leaf_split.tcl,10_leaf)

# Take a hold buffer out of each west chain input that the pair times short of setup
$(BUILD)/10_trim.odb: $(HASH)/trim
	$(call run_stage,TRIM_INPUT=10_leaf TRIM_SPEF=leaf TRIM_OUTPUT=10_trim $(OPENROAD) -no_init -exit flow/trim_hold.tcl,10_trim)

# Swap cells on the paths short of margin to a faster flavour, timed on the last extraction
$(BUILD)/10_vt.odb: $(HASH)/vt
	$(call run_stage,VT_INPUT=10_$(VT_FROM) VT_SPEF=$(VT_FROM) VT_OUTPUT=10_vt $(OPENROAD) -no_init -exit flow/vt_swap.tcl,10_vt)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(HASH)/finish
	$(call run_stage,FINISH_INPUT=$(LAST_ECO) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/finish.tcl,11_finish)

# Stream the GDS with the platform's layer map
# The technology file names its LEFs relative to the DEF's folder, or the GDS loses its vias with only a warning.
PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
CELL_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final.gds: $(HASH)/gds
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt --lef-files $(CELL_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ogu -rd in_def=$(BUILD)/final.def -rd in_files="$(CELL_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/12_gds.log

# Floorplan and scan targets on the placed design
check: $(BUILD)/4_place.odb
	$(call run_stage,$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl,check_floorplan)

ci-flow: check

# Continuous integration
# The function checks need no layout, and the bench build dominates them, so the flows of both grades through
# global placement, the floorplan checks and the early sign-off of all four levels run beside them, one after
# another. The pairs' early sign-off reads a netlist with the macro as a black box, because CI builds no hand-off
# package, and that netlist serves both grades. The goals wait for make signoff, because the outline goal is
# measured on the routed layout.
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
# The views' and the pair's paths are exported for their recipes, and would carry this make's grade into the
# other grade's make: each grade's make starts without them.
GRADE_ENV := env -u VIEWS_DB -u VIEWS_DIR -u OGU_VIEWS
CI_SUFFIX := $(if $(filter ogu,$(GRADE)),,-$(GRADE))

ci: sram-views
	$(MAKE) -j 2 ci-function ci-layout

ci-function: sram-views
	$(SIGNOFF) run signoff/ogu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(SIGNOFF_CORES)

ci-layout: ci-flow ci-early ci-early-pair
	$(GRADE_ENV) $(MAKE) GRADE=ogu_fast ci-flow ci-early ci-early-pair

ci-early: $(BUILD)/4_place.odb sram-views
	$(SIGNOFF) run signoff/$(GRADE).toml --early $(BUILD)/4_place.odb --out build/signoff/ci-early$(CI_SUFFIX) -j $(SIGNOFF_CORES)

ci-early-pair: build/ogu_pair_early/synth.v
	$(SIGNOFF) run signoff/$(PAIR_LEVEL).toml --early $< --out build/signoff/ci-early-pair$(CI_SUFFIX) -j $(SIGNOFF_CORES)

# Sign-off of both grades and their pairs
# The grades build side by side at their own pinned thread counts, 8 and 7 of the 15 cores, each up to its pair.
# Each grade is then signed off as soon as it is built: the sign-off command and the project's own checks run on
# its two levels, each with its own output folder. Each grade's sign-off runs take half of SIGNOFF_ALL_CORES, and
# its checks two more.
SIGNOFF_ALL_CORES ?= 12
signoff: sram-views
	$(GRADE_ENV) SIGNOFF_CORES=$(SIGNOFF_ALL_CORES) scripts/signoff_all.sh

# SRAM views for sign-off, without internal power
SRAM_VIEWS := build/sram_views/fakeram_256x128.lib build/sram_views/fakeregfile_128x64.lib
sram-views: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: scripts/sram_views.py
	python3 -B scripts/sram_views.py build/sram_views

# Layout pictures for the run records
picture: $(BUILD)/6_detail.odb
	convert $(BUILD)/layout.png -resize 800x -colors 64 runs/ogu_placed.png

picture-routed: $(BUILD)/final.odb
	convert $(BUILD)/final.png -resize 800x -colors 64 runs/$(GRADE)_routed.png

# Generated sources
prior-table:
	python3 -B model/prior_table.py rtl/ogu_prior_rom.sv

cases:
	python3 -B tests/cases/make_cases.py

# Tile throughput at two, three and four lanes
throughput:
	scripts/throughput.sh

clean:
	rm -rf $(BUILD)

# Checks, views, the hand-off package and the pair level
# The layout check follows the package, whose files it names as prerequisites.
include scripts/sim.mk flow/views.mk flow/handoff.mk scripts/checks.mk flow/pair.mk
