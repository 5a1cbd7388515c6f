# Checks on the routed macro

OPENROAD ?= openroad
FINAL_DB ?= $(BUILD)/final.odb
FLOORPLAN_DB ?= $(BUILD)/2_floorplan.odb
SPEF ?=

.PHONY: check-layout clock-figures

# Check outline, utilisation, pins and SLVT share
# Another grade is also held to the abstract pins and the pin order of release 1.0's package, which make signoff
# writes in the same run. That package is read as it is, because this grade's make has no rule for it.
RELEASE_HANDOFF ?= build/handoff/ogu
LAYOUT_PACKAGE := $(if $(filter ogu,$(GRADE)),,$(HANDOFF_DIR)/ogu.lef $(HANDOFF_DIR)/ogu.pins)

check-layout: $(FINAL_DB) $(FLOORPLAN_DB) $(LAYOUT_PACKAGE)
	@mkdir -p $(CHECKS_DIR)
	FINAL_DB=$(FINAL_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) $(if $(LAYOUT_PACKAGE),HANDOFF_DIR=$(HANDOFF_DIR) RELEASE_HANDOFF=$(RELEASE_HANDOFF)) \
	    $(OPENROAD) -no_init -exit scripts/check_layout.tcl 2>&1 | tee $(CHECKS_DIR)/check_layout.txt

# Measure clock insertion, skew and port registers at SS, TT and FF
clock-figures: $(FINAL_DB)
	@mkdir -p $(CHECKS_DIR)
	FINAL_DB=$(FINAL_DB) CHECKS_DIR=$(CHECKS_DIR) SPEF=$(SPEF) \
	    $(OPENROAD) -no_init -exit scripts/clock_figures.tcl 2>&1 | tee $(CHECKS_DIR)/clock_figures.log
