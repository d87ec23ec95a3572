# Hand-off views of the ECO layouts

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
handoff_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
HANDOFF_SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
# Constraints of each grade and mode: func at 995 MHz, func_1100 at 1.1 GHz, shift at both
HANDOFF_SDC_MODES := func func_1100 shift

.PHONY: help-handoff
help-handoff:
	@echo "Hand-off views of the ECO layouts ($(HANDOFF)/tile_engine, $(HANDOFF)/leiria_ec):"
	@echo "  views     GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF of each corner and SDC of each mode"
	@echo "            of the engine and of the block"

# Engine
HANDOFF_ENGINE := $(HANDOFF)/$(ENGINE)
HANDOFF_ENGINE_FILES := $(addprefix $(HANDOFF_ENGINE)/$(ENGINE),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_SDC_MODES),_$(mode).sdc))

$(HANDOFF_ENGINE)/$(ENGINE).gds: $(ENGINE_ECO_BUILD)/layout.done
	mkdir -p $(dir $@)
	cp $(ENGINE_ECO_OUTPUT).gds $@

$(HANDOFF_ENGINE)/$(ENGINE).v: $(ENGINE_ECO_BUILD)/layout.done
	mkdir -p $(dir $@)
	cp $(ENGINE_ECO_OUTPUT).v $@

$(HANDOFF_ENGINE)/$(ENGINE).lef: $(ENGINE_ECO_VIEWS)/$(ENGINE).lef
	mkdir -p $(dir $@)
	cp $< $@

# The kit has one set of extraction rules, so each corner's SPEF holds the same wires.
$(HANDOFF_ENGINE)/$(ENGINE)_%.spef: $(ENGINE_ECO_BUILD)/layout.done
	mkdir -p $(dir $@)
	cp $(ENGINE_ECO_OUTPUT).spef $@

.SECONDEXPANSION:
$(HANDOFF_ENGINE)/$(ENGINE)_%.lib: $(ENGINE_ECO_VIEWS)/$(ENGINE)_$$(call handoff_corner,$$*).lib
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_ENGINE)/$(ENGINE)_%.sdc: $(ENGINE_ECO_BUILD)/layout.done flow/common/write_views.tcl sdc/$(ENGINE)_%.sdc
	mkdir -p $(dir $@)
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_ECO_WORK),run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
		RUN_LOG_NAME_STEM=write_sdc_$* VIEW_DATABASE=6_final.odb VIEW_SPEF=6_final.spef VIEW_CORNER=slow \
		VIEW_SDC=$(abspath sdc/$(ENGINE)_$*.sdc) VIEW_SDC_OUT=$(abspath $@))

# Block
HANDOFF_TOP := $(HANDOFF)/$(TOP)
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/$(TOP),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_SDC_MODES),_$(mode).sdc))

$(HANDOFF_TOP)/$(TOP).gds: $(TOP_ECO_BUILD)/layout.done
	mkdir -p $(dir $@)
	cp $(TOP_ECO_OUTPUT).gds $@

$(HANDOFF_TOP)/$(TOP).v: $(TOP_ECO_BUILD)/layout.done
	mkdir -p $(dir $@)
	cp $(TOP_ECO_OUTPUT).v $@

$(HANDOFF_TOP)/$(TOP)_%.spef: $(TOP_ECO_BUILD)/layout.done
	mkdir -p $(dir $@)
	cp $(TOP_ECO_OUTPUT).spef $@

$(HANDOFF_TOP)/$(TOP).lef: export LEIRIA_ENGINE_VIEWS = $(abspath $(ENGINE_ECO_VIEWS))
$(HANDOFF_TOP)/$(TOP).lef: $(TOP_ECO_BUILD)/layout.done flow/common/write_views.tcl
	mkdir -p $(dir $@)
	$(call flow_stage,$(TOP_CONFIG),$(TOP_ECO_WORK),run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
		RUN_LOG_NAME_STEM=write_lef VIEW_DATABASE=6_final.odb VIEW_CORNER=none VIEW_LEF=$(abspath $@))

# Constraints of the block's timing views, without driving cells and with the derates, as the engine's
$(HANDOFF_TOP)/$(TOP)_abstract.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	grep -v -e '^set_driving_cell' $< > $@

# Each corner is written in a session of its own, with the ECO engine's view of that corner.
$(HANDOFF_TOP)/$(TOP)_%.lib: export LEIRIA_ENGINE_VIEWS = $(abspath $(ENGINE_ECO_VIEWS))
$(HANDOFF_TOP)/$(TOP)_%.lib: $(TOP_ECO_BUILD)/layout.done flow/common/write_views.tcl $(HANDOFF_TOP)/$(TOP)_abstract.sdc \
	$(ENGINE_ECO_VIEWS)/$(ENGINE)_$$(call handoff_corner,$$*).lib
	$(call flow_stage,$(TOP_CONFIG),$(TOP_ECO_WORK),run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
		RUN_LOG_NAME_STEM=write_lib_$* VIEW_DATABASE=6_final.odb VIEW_SPEF=6_final.spef \
		VIEW_CORNER=$(call handoff_corner,$*) \
		VIEW_MACRO_LIBS='$(HANDOFF_SRAM_LIBS) $(abspath $(ENGINE_ECO_VIEWS))/$(ENGINE)_$(call handoff_corner,$*).lib' \
		VIEW_SDC=$(abspath $(HANDOFF_TOP)/$(TOP)_abstract.sdc) VIEW_LIB=$(abspath $@))

$(HANDOFF_TOP)/$(TOP)_%.sdc: export LEIRIA_ENGINE_VIEWS = $(abspath $(ENGINE_ECO_VIEWS))
$(HANDOFF_TOP)/$(TOP)_%.sdc: $(TOP_ECO_BUILD)/layout.done flow/common/write_views.tcl sdc/$(TOP)_%.sdc
	mkdir -p $(dir $@)
	$(call flow_stage,$(TOP_CONFIG),$(TOP_ECO_WORK),run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
		RUN_LOG_NAME_STEM=write_sdc_$* VIEW_DATABASE=6_final.odb VIEW_SPEF=6_final.spef VIEW_CORNER=slow \
		VIEW_MACRO_LIBS='$(HANDOFF_SRAM_LIBS) $(abspath $(ENGINE_ECO_VIEWS))/$(ENGINE)_slow.lib' \
		VIEW_SDC=$(abspath sdc/$(TOP)_$*.sdc) VIEW_SDC_OUT=$(abspath $@))

# Every view, with a list of what was written
.PHONY: views
views: $(HANDOFF_ENGINE_FILES) $(HANDOFF_TOP_FILES)
	for file in $^; do test -s $$file || { echo "views: $$file is empty"; exit 1; }; done
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > MANIFEST
	echo "views: $(words $^) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"
