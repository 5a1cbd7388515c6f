# HORTENSIA-OGU pair flow

# Build folder and macro views
# The pair of each grade reads that grade's macro from its hand-off package alone.
PAIR_LEVEL := $(GRADE)_pair
PAIR_BUILD := build/$(PAIR_LEVEL)
PAIR_HASH := $(PAIR_BUILD)/hash
PAIR_LOGS := $(PAIR_BUILD)/logs
OGU_VIEWS ?= $(HANDOFF_DIR)
OGU_GDS ?= $(OGU_VIEWS)/ogu.gds
export OGU_VIEWS

# Build the whole package, manifest included, ahead of the first stage, unless other views are named
# The stamps hash only the files that each stage reads, so a new manifest alone redoes nothing.
PAIR_PACKAGE := $(if $(filter $(HANDOFF_DIR),$(OGU_VIEWS)),$(HANDOFF_MANIFEST))

PAIR_COMMON := flow/pair/settings.tcl flow/pair/common.tcl
PAIR_SDC := constraints/ogu_pair_common.sdc constraints/$(PAIR_LEVEL)_func.sdc constraints/$(PAIR_LEVEL)_shift.sdc
PAIR_VIEWS := $(OGU_VIEWS)/ogu.lef $(OGU_VIEWS)/ogu_ss.lib $(OGU_VIEWS)/ogu_ff.lib
PAIR_PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
KLAYOUT ?= klayout

.PHONY: pair pair-synth pair-floorplan pair-pdn pair-place pair-route pair-final pair-gds

pair: pair-gds
pair-synth: $(PAIR_BUILD)/synth.v
pair-floorplan: $(PAIR_BUILD)/2_floorplan.odb
pair-pdn: $(PAIR_BUILD)/3_pdn.odb
pair-place: $(PAIR_BUILD)/4_place.odb
pair-route: $(PAIR_BUILD)/5_route.odb
pair-final: $(PAIR_BUILD)/final.odb
pair-gds: $(PAIR_BUILD)/final.gds

# Stage inputs by content
# Every stage that times the pair reads the macro's models, so a new model redoes its repair.
$(PAIR_HASH)/synth: rtl/ogu_pair.sv flow/pair/synth.tcl flow/pair/settings.tcl $(OGU_VIEWS)/ogu_ss.lib FORCE | $(PAIR_PACKAGE)
	$(stamp)

$(PAIR_HASH)/floorplan: $(PAIR_BUILD)/synth.v flow/pair/floorplan.tcl $(PAIR_COMMON) $(PAIR_SDC) $(PAIR_VIEWS) FORCE
	$(stamp)

$(PAIR_HASH)/pdn: $(PAIR_BUILD)/2_floorplan.odb flow/pair/pdn.tcl $(PAIR_COMMON) $(PAIR_SDC) $(PAIR_VIEWS) FORCE
	$(stamp)

$(PAIR_HASH)/place: $(PAIR_BUILD)/3_pdn.odb flow/pair/place.tcl $(PAIR_COMMON) $(PAIR_SDC) $(PAIR_VIEWS) FORCE
	$(stamp)

$(PAIR_HASH)/route: $(PAIR_BUILD)/4_place.odb flow/pair/route.tcl $(PAIR_COMMON) $(PAIR_SDC) $(PAIR_VIEWS) FORCE
	$(stamp)

$(PAIR_HASH)/final: $(PAIR_BUILD)/5_route.odb flow/pair/final.tcl $(PAIR_COMMON) $(PAIR_SDC) $(PAIR_VIEWS) FORCE
	$(stamp)

$(PAIR_HASH)/gds: $(PAIR_BUILD)/final.def $(OGU_GDS) $(OGU_VIEWS)/ogu.lef FORCE
	$(stamp)

# Run one pair stage with its log and run time
define pair_stage
@mkdir -p $(PAIR_LOGS)
@start=$$(date +%s); \
$(1) 2>&1 | tee $(PAIR_LOGS)/$(2).log; status=$$?; \
echo "flow: $(2) took $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(PAIR_LOGS)/$(2).log; \
exit $$status
endef

$(PAIR_BUILD)/synth.v: $(PAIR_HASH)/synth
	$(call pair_stage,$(YOSYS) -c flow/pair/synth.tcl,1_synth)

$(PAIR_BUILD)/2_floorplan.odb: $(PAIR_HASH)/floorplan
	$(call pair_stage,$(OPENROAD) -no_init -exit flow/pair/floorplan.tcl,2_floorplan)

$(PAIR_BUILD)/3_pdn.odb: $(PAIR_HASH)/pdn
	$(call pair_stage,$(OPENROAD) -no_init -exit flow/pair/pdn.tcl,3_pdn)

$(PAIR_BUILD)/4_place.odb: $(PAIR_HASH)/place
	$(call pair_stage,$(OPENROAD) -no_init -exit flow/pair/place.tcl,4_place)

$(PAIR_BUILD)/5_route.odb: $(PAIR_HASH)/route
	$(call pair_stage,$(OPENROAD) -no_init -exit flow/pair/route.tcl,5_route)

$(PAIR_BUILD)/final.odb $(PAIR_BUILD)/final.def $(PAIR_BUILD)/final.v &: $(PAIR_HASH)/final
	$(call pair_stage,$(OPENROAD) -no_init -exit flow/pair/final.tcl,6_final)

# Stream the GDS with the platform's layers, the macro's GDS and the cells' GDS
# The SRAMs inside ogu have no GDS in the platform, so their cells may stay empty.
$(PAIR_BUILD)/klayout.lyt: $(PAIR_HASH)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PAIR_PLATFORM)/KLayout/asap7.lyt \
		--output $@ \
		--lef-files $(PAIR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
			$(foreach flavour,L R SL,$(PAIR_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
			$(OGU_VIEWS)/ogu.lef \
		--reference-dir $(PAIR_BUILD)

$(PAIR_BUILD)/final.gds: $(PAIR_BUILD)/klayout.lyt
	$(call pair_stage,GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' $(KLAYOUT) -zz -rd design_name=ogu_pair \
		-rd in_def=$(PAIR_BUILD)/final.def \
		-rd in_files="$(OGU_GDS) $(foreach flavour,L R SL,$(PAIR_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(PAIR_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py,7_gds)

# Synthesize the pair for the early run in CI
# The macro is a black box with its RTL's ports, so this netlist has its own folder.
PAIR_EARLY_BUILD := build/ogu_pair_early

$(PAIR_EARLY_BUILD)/hash/synth: $(RTL) rtl/ogu_pair.sv flow/pair/synth.tcl flow/pair/settings.tcl FORCE
	$(stamp)

$(PAIR_EARLY_BUILD)/synth.v: $(PAIR_EARLY_BUILD)/hash/synth
	@mkdir -p $(PAIR_EARLY_BUILD)/logs
	OGU_RTL="$(RTL)" $(YOSYS) -c flow/pair/synth.tcl 2>&1 | tee $(PAIR_EARLY_BUILD)/logs/1_synth.log
