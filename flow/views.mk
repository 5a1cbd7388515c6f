# Hand-off views of the ogu macro

# Views of the grade's routed macro, under the file names of release 1.0
VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_GDS ?= $(BUILD)/final.gds
VIEWS_DIR ?= $(BUILD)/views
VIEWS_THREADS ?= 2
VIEWS_OPENROAD ?= openroad
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_COMMON := flow/settings.tcl flow/views/libraries.tcl constraints/ogu_views.sdc constraints/$(GRADE)_func.sdc constraints/ogu_common.sdc

export VIEWS_DB VIEWS_DIR VIEWS_THREADS

.PHONY: views views-lef views-netlist views-ss views-tt views-ff views-pins views-gds

views: views-lef views-netlist views-ss views-tt views-ff views-pins views-gds

views-lef: $(VIEWS_DIR)/ogu.lef
views-netlist: $(VIEWS_DIR)/ogu.v
views-ss: $(VIEWS_DIR)/ogu_ss.lib
views-tt: $(VIEWS_DIR)/ogu_tt.lib
views-ff: $(VIEWS_DIR)/ogu_ff.lib
views-pins: $(VIEWS_DIR)/ogu.pins
views-gds: $(VIEWS_DIR)/ogu.gds

# Run one view's session with its log and run time
define run_view
@mkdir -p $(VIEWS_LOGS)
@set -o pipefail; start=$$(date +%s); \
$(1) 2>&1 | tee $(VIEWS_LOGS)/$(2).log; status=$$?; \
echo "views: $(2) took $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(VIEWS_LOGS)/$(2).log; \
exit $$status
endef

# Write the abstract, and keep it only once its pins match the database
$(VIEWS_DIR)/ogu.lef: $(VIEWS_DB) flow/views/lef.tcl flow/views/check_lef.tcl
	$(call run_view,$(VIEWS_OPENROAD) -no_init -exit flow/views/lef.tcl,lef)
	$(call run_view,VIEWS_LEF=$@.new $(VIEWS_OPENROAD) -no_init -exit flow/views/check_lef.tcl,check_lef)
	mv $@.new $@

$(VIEWS_DIR)/ogu.v $(VIEWS_DIR)/ogu.spef $(VIEWS_DIR)/ogu.sdc &: $(VIEWS_DB) flow/views/netlist.tcl $(VIEWS_COMMON)
	$(call run_view,$(VIEWS_OPENROAD) -no_init -exit flow/views/netlist.tcl,netlist)

# Write each corner's late and early model in sessions of their own
# The first session measures the input slews of the functional drivers, which the models are then written at.
$(VIEWS_DIR)/ogu_%.lib: $(VIEWS_DB) $(VIEWS_DIR)/ogu.spef flow/views/input_slews.tcl flow/views/liberty.tcl $(VIEWS_COMMON)
	$(call run_view,VIEWS_CORNER=$* $(VIEWS_OPENROAD) -no_init -exit flow/views/input_slews.tcl,input_slews_$*)
	$(call run_view,VIEWS_CORNER=$* $(VIEWS_OPENROAD) -no_init -exit flow/views/liberty.tcl,liberty_$*)

$(VIEWS_DIR)/ogu_%_early.lib: $(VIEWS_DIR)/ogu_%.lib
	@test -f $@ || { echo "views: $@ is missing beside $<"; exit 1; }

$(VIEWS_DIR)/ogu.pins: $(VIEWS_DB) flow/views/pins.tcl
	$(call run_view,$(VIEWS_OPENROAD) -no_init -exit flow/views/pins.tcl,pins)

$(VIEWS_DIR)/ogu.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Liberty models against the extracted macro
.PHONY: liberty-vs-extracted
liberty-vs-extracted: $(foreach corner,ss tt ff,$(VIEWS_DIR)/ogu_$(corner).lib $(VIEWS_DIR)/ogu_$(corner)_early.lib) $(VIEWS_DIR)/ogu.v
	LVE_OUT=$(CHECKS_DIR)/liberty_vs_extracted sta -no_init -no_splash -exit scripts/liberty_vs_extracted.tcl

# Flat timing of the abutted pair, from the sign-off runs of the grade and its pair
PAIR_NETLIST ?= build/signoff/$(PAIR_LEVEL)/layout/final.v
PAIR_PARASITICS ?= build/signoff/$(PAIR_LEVEL)/parasitics
OGU_NETLIST ?= build/signoff/$(GRADE)/layout/final.v
OGU_PARASITICS ?= build/signoff/$(GRADE)/parasitics
PAIR_FLAT_SDC ?= constraints/$(PAIR_LEVEL)_func.sdc

.PHONY: pair-flat-timing
pair-flat-timing:
	PAIR_NETLIST=$(PAIR_NETLIST) PAIR_PARASITICS=$(PAIR_PARASITICS) OGU_NETLIST=$(OGU_NETLIST) \
	    OGU_PARASITICS=$(OGU_PARASITICS) PAIR_SDC=$(PAIR_FLAT_SDC) PFT_OUT=$(CHECKS_DIR)/pair_flat_timing sta -no_init -no_splash -exit scripts/pair_flat_timing.tcl
