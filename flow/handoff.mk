# Hand-off package of the ogu macro

# Each grade has its own package with the same file names, so that a chip takes either folder
HANDOFF_DIR ?= build/handoff/$(GRADE)
HANDOFF_VIEWS := ogu.gds ogu.lef ogu_ss.lib ogu_tt.lib ogu_ff.lib ogu_ss_early.lib ogu_tt_early.lib ogu_ff_early.lib ogu.v ogu.spef ogu_func.sdc ogu_shift.sdc ogu.pins
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST.txt
RUN ?= unrecorded

handoff: $(HANDOFF_MANIFEST)

# Write each mode's constraints as the next level reads them
$(VIEWS_DIR)/ogu_func.sdc $(VIEWS_DIR)/ogu_shift.sdc: $(VIEWS_DIR)/ogu_%.sdc: $(VIEWS_DB) $(VIEWS_DIR)/ogu.spef \
		flow/views/mode_sdc.tcl flow/views/libraries.tcl flow/settings.tcl constraints/ogu_views.sdc constraints/$(GRADE)_%.sdc \
		constraints/ogu_common.sdc
	$(call run_view,VIEWS_MODE=$* $(VIEWS_OPENROAD) -no_init -exit flow/views/mode_sdc.tcl,sdc_$*)

# Copy the views into the package
$(HANDOFF_FILES): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# Write the manifest with the package
# Naming a run on the command line rewrites it for that run, even when no file of the package has changed.
$(HANDOFF_MANIFEST): $(HANDOFF_FILES) flow/handoff_manifest.sh $(if $(filter command line,$(origin RUN)),FORCE)
	HANDOFF_RUN='$(RUN)' HANDOFF_GRADE=$(GRADE) HANDOFF_DB=$(VIEWS_DB) flow/handoff_manifest.sh $(HANDOFF_DIR) $(HANDOFF_VIEWS)

# Check the package as shipped
# HANDOFF_CHECKED names a folder that may hold damaged copies of some files, which are checked in their place,
# and the package's own files stand in for the rest, so a fault's command passes on a clean copy of the project.
# A check of such a folder builds nothing first, because a copy of the project lacks the flow's checkpoints.
HANDOFF_CHECKED ?= $(HANDOFF_DIR)
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_CHECKS_DIR ?= $(CHECKS_DIR)/handoff
handoff_file = $(firstword $(wildcard $(HANDOFF_CHECKED)/$(1)) $(HANDOFF_DIR)/$(1))
HANDOFF_BUILT := $(if $(filter $(HANDOFF_DIR),$(HANDOFF_CHECKED)),$(HANDOFF_MANIFEST))

.PHONY: handoff-check handoff-check-lef handoff-check-models
handoff-check: handoff-check-lef handoff-check-models

# Compare the abstract with the database it was written from
handoff-check-lef: | $(HANDOFF_BUILT)
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(call handoff_file,ogu.lef) $(VIEWS_OPENROAD) -no_init -exit flow/views/check_lef.tcl

# Compare the models with the package's netlist and parasitics
# The slow model's folder holds every model that is compared.
handoff-check-models: | $(HANDOFF_BUILT)
	VIEWS_DIR=$(patsubst %/,%,$(dir $(call handoff_file,ogu_ss.lib))) LVE_NETLIST=$(call handoff_file,ogu.v) \
	    LVE_SPEF=$(call handoff_file,ogu.spef) LVE_CORNERS='$(HANDOFF_CORNERS)' LVE_OUT=$(HANDOFF_CHECKS_DIR)/liberty_vs_extracted \
	    sta -no_init -no_splash -exit scripts/liberty_vs_extracted.tcl
