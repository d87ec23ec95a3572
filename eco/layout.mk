# Tile engine layout ECO

ENGINE_ECO_BUILD := $(BUILD)/eco/$(ENGINE)
ENGINE_ECO_STAMPS := $(ENGINE_ECO_BUILD)/stamps
ENGINE_ECO_WORK := $(ENGINE_ECO_BUILD)/flow
ENGINE_ECO_SCRIPT := flow/eco/$(ENGINE)_eco.tcl
ENGINE_ECO_OUTPUT := $(ENGINE_ECO_BUILD)/$(ENGINE)_eco
ENGINE_ECO_PATCH := eco/disable_cdf_update_rtl.patch
ENGINE_ECO_RTL := $(BUILD)/eco/rtl

# Frozen layout and its synthesis
# Both default to the engine's own build. Point them at a copy of the signed-off
# results to work from that instead.
ENGINE_ECO_FROZEN ?= $(ENGINE_RESULTS)
ENGINE_ECO_FROZEN_SYNTH ?= $(ENGINE_SYNTH)
ENGINE_ECO_FROZEN_FILES := $(addprefix $(ENGINE_ECO_FROZEN)/6_final.,odb sdc spef)

ifeq ($(abspath $(ENGINE_ECO_FROZEN)),$(abspath $(ENGINE_RESULTS)))
$(ENGINE_ECO_FROZEN_FILES): $(ENGINE_BUILD)/final.done ;
endif

.PHONY: help-eco-layout
help-eco-layout:
	@echo "Layout ECO of the tile engine (disable_cdf_update):"
	@echo "  eco-engine-layout  spare cells wired into the frozen routed engine, routed, timed and streamed"
	@echo "                     ($(ENGINE_ECO_OUTPUT).odb, .def, .v, .spef, .gds)"
	@echo "  eco-engine-timing  setup and hold of the ECO layout in each mode and corner"
	@echo "  eco-engine-equiv   equivalence of the ECO netlist against the patched RTL"
	@echo "  Set ENGINE_ECO_FROZEN to the frozen results folder, ENGINE_ECO_FROZEN_SYNTH to its synthesis."

# Patched engine RTL
# The tracked files are copied as they stand and the patch is applied to the copy.
ENGINE_ECO_TRACKED := $(shell git ls-files rtl)
ENGINE_ECO_SOURCES := $(addprefix $(ENGINE_ECO_RTL)/,$(ENGINE_SOURCES))

$(ENGINE_ECO_RTL)/patched.done: $(ENGINE_ECO_TRACKED) $(ENGINE_ECO_PATCH)
	rm -rf $(ENGINE_ECO_RTL)
	mkdir -p $(ENGINE_ECO_RTL)
	git ls-files -z rtl | xargs -0 cp --parents -t $(ENGINE_ECO_RTL)
	patch -p1 --batch --no-backup-if-mismatch -d $(ENGINE_ECO_RTL) < $(ENGINE_ECO_PATCH)
	touch $@

$(ENGINE_ECO_BUILD)/sources.f: $(ENGINE_ECO_RTL)/patched.done
	mkdir -p $(dir $@)
	printf '%s\n' $(ENGINE_ECO_SOURCES) > $@

# ECO layout
# The script wires the spares into a copy of the frozen database, and the GDS comes from
# the flow's own merge step on a results folder whose final DEF is the ECO's.
$(eval $(call stage_stamp,$(ENGINE_ECO_STAMPS)/layout,$(ENGINE_ECO_FROZEN_FILES) $(ENGINE_ECO_SCRIPT) flow/eco/spare_eco.tcl $(ENGINE_CONFIG)))

$(ENGINE_ECO_BUILD)/layout.done: $(ENGINE_ECO_STAMPS)/layout
	rm -f $@
	rm -rf $(ENGINE_ECO_WORK)
	mkdir -p $(ENGINE_ECO_WORK)/results
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_ECO_WORK),run RUN_SCRIPT=$(abspath $(ENGINE_ECO_SCRIPT)) \
		RUN_LOG_NAME_STEM=eco ECO_FROZEN_DB=$(abspath $(ENGINE_ECO_FROZEN))/6_final.odb \
		ECO_FROZEN_SDC=$(abspath $(ENGINE_ECO_FROZEN))/6_final.sdc ECO_FROZEN_SPEF=$(abspath $(ENGINE_ECO_FROZEN))/6_final.spef \
		ECO_OUTPUT=$(abspath $(ENGINE_ECO_OUTPUT)))
	for kind in odb def spef; do cp $(ENGINE_ECO_OUTPUT).$$kind $(ENGINE_ECO_WORK)/results/6_final.$$kind; done
	cp $(ENGINE_ECO_FROZEN)/6_final.sdc $(ENGINE_ECO_WORK)/results/6_final.sdc
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_ECO_WORK),do-gds)
	test -s $(ENGINE_ECO_WORK)/results/6_final.gds
	cp $(ENGINE_ECO_WORK)/results/6_final.gds $(ENGINE_ECO_OUTPUT).gds
	touch $@

.PHONY: eco-engine-layout
eco-engine-layout: $(ENGINE_ECO_BUILD)/layout.done

# Routed timing of the ECO in each mode, each corner from the ECO's parasitics
$(ENGINE_ECO_BUILD)/timing_eco_%.rpt: $(ENGINE_ECO_BUILD)/layout.done flow/common/report_final.tcl sdc/$(ENGINE)_%.sdc
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_ECO_WORK),run RUN_SCRIPT=$(abspath flow/common/report_final.tcl) \
		RUN_LOG_NAME_STEM=report_eco_$* FINAL_DATABASE=6_final.odb FINAL_SPEF=6_final.spef \
		FINAL_SDC=$(abspath sdc/$(ENGINE)_$*.sdc) FINAL_REPORT=$(abspath $@).new)
	mv $@.new $@

.PHONY: eco-engine-timing
eco-engine-timing: $(foreach mode,$(ENGINE_MODES),$(ENGINE_ECO_BUILD)/timing_eco_$(mode).rpt)

# Equivalence of the ECO netlist and the patched RTL
$(ENGINE_ECO_BUILD)/equiv.done: $(ENGINE_ECO_BUILD)/layout.done $(ENGINE_ECO_BUILD)/sources.f
	rm -f $@
	$(call equivalence,$(ENGINE),$(ENGINE_ECO_BUILD)/sources.f,$(ENGINE_ECO_OUTPUT).v,$(BUILD_REAL)/eco/$(ENGINE)/equiv,$(ENGINE_CELL_LIBS) $(ENGINE_MACRO_LIBS),$(ENGINE_ECO_FROZEN_SYNTH)/stages,scan_en:0,scan_out)
	touch $@

.PHONY: eco-engine-equiv
eco-engine-equiv: $(ENGINE_ECO_BUILD)/equiv.done

# Abstract views of the ECO engine
# They are written as the engine's own views are, each corner in a session of its own, from
# the ECO database and its parasitics.
ENGINE_ECO_VIEWS := $(ENGINE_ECO_BUILD)/views
ENGINE_ECO_VIEW_FILES := $(ENGINE_ECO_VIEWS)/$(ENGINE).lef \
	$(foreach corner,$(ENGINE_VIEW_CORNERS),$(ENGINE_ECO_VIEWS)/$(ENGINE)_$(corner).lib)

$(ENGINE_ECO_VIEWS)/$(ENGINE)_abstract.sdc: $(ENGINE_FLOW_SDC)
	mkdir -p $(dir $@)
	grep -v -e '^set_driving_cell' $< > $@

$(ENGINE_ECO_VIEWS)/$(ENGINE).lef: $(ENGINE_ECO_BUILD)/layout.done flow/common/write_views.tcl
	mkdir -p $(dir $@)
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_ECO_WORK),run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
		RUN_LOG_NAME_STEM=write_lef VIEW_DATABASE=6_final.odb VIEW_CORNER=none VIEW_LEF=$(abspath $@))

$(ENGINE_ECO_VIEWS)/$(ENGINE)_%.lib: $(ENGINE_ECO_BUILD)/layout.done flow/common/write_views.tcl $(ENGINE_ECO_VIEWS)/$(ENGINE)_abstract.sdc
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_ECO_WORK),run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
		RUN_LOG_NAME_STEM=write_lib_$* VIEW_DATABASE=6_final.odb VIEW_SPEF=6_final.spef VIEW_CORNER=$* \
		VIEW_SDC=$(abspath $(ENGINE_ECO_VIEWS)/$(ENGINE)_abstract.sdc) VIEW_LIB=$(abspath $@))

.PHONY: eco-engine-views
eco-engine-views: $(ENGINE_ECO_VIEW_FILES)

# Top layout ECO
TOP_ECO_BUILD := $(BUILD)/eco/$(TOP)
TOP_ECO_STAMPS := $(TOP_ECO_BUILD)/stamps
TOP_ECO_WORK := $(TOP_ECO_BUILD)/flow
TOP_ECO_SCRIPT := flow/eco/$(TOP)_eco.tcl
TOP_ECO_OUTPUT := $(TOP_ECO_BUILD)/$(TOP)_eco
TOP_ECO_ENGINE_VIEWS := $(ENGINE_ECO_VIEWS)/$(ENGINE).lef $(ENGINE_ECO_VIEWS)/$(ENGINE)_slow.lib \
	$(ENGINE_ECO_VIEWS)/$(ENGINE)_fast.lib

# Frozen top layout and its synthesis
TOP_ECO_FROZEN ?= $(TOP_RESULTS)
TOP_ECO_FROZEN_SYNTH ?= $(TOP_SYNTH)
TOP_ECO_FROZEN_FILES := $(addprefix $(TOP_ECO_FROZEN)/6_final.,odb sdc spef)

ifeq ($(abspath $(TOP_ECO_FROZEN)),$(abspath $(TOP_RESULTS)))
$(TOP_ECO_FROZEN_FILES): $(TOP_BUILD)/final.done ;
endif

.PHONY: help-eco-top
help-eco-top:
	@echo "Layout ECO of the top (disable_cdf_update), on the ECO engine:"
	@echo "  eco-engine-views   LEF and Liberty of each corner of the ECO engine ($(ENGINE_ECO_VIEWS))"
	@echo "  eco-top-layout     spare cells wired into the frozen routed top, routed, timed and streamed"
	@echo "                     with the ECO engine in each engine instance ($(TOP_ECO_OUTPUT).odb, .def, .v, .spef, .gds)"
	@echo "  eco-top-timing     setup and hold of the top ECO layout in each mode and corner"
	@echo "  eco-top-equiv      equivalence of the top ECO netlist against the patched RTL, engines at their pins"
	@echo "  Set TOP_ECO_FROZEN to the frozen top results folder, TOP_ECO_FROZEN_SYNTH to its synthesis."

# ECO layout
# The top is timed on the ECO engine's views, and the GDS merge takes each engine from the ECO
# engine's GDS.
$(eval $(call stage_stamp,$(TOP_ECO_STAMPS)/layout,$(TOP_ECO_FROZEN_FILES) $(TOP_ECO_SCRIPT) flow/eco/spare_eco.tcl $(TOP_CONFIG) \
	$(TOP_FLOW)/slow_nets.tcl $(TOP_ECO_ENGINE_VIEWS)))

$(TOP_ECO_BUILD)/layout.done: export LEIRIA_ENGINE_VIEWS = $(abspath $(ENGINE_ECO_VIEWS))
$(TOP_ECO_BUILD)/layout.done: $(TOP_ECO_STAMPS)/layout $(ENGINE_ECO_BUILD)/layout.done
	rm -f $@
	rm -rf $(TOP_ECO_WORK)
	mkdir -p $(TOP_ECO_WORK)/results
	$(call flow_stage,$(TOP_CONFIG),$(TOP_ECO_WORK),run RUN_SCRIPT=$(abspath $(TOP_ECO_SCRIPT)) \
		RUN_LOG_NAME_STEM=eco ECO_FROZEN_DB=$(abspath $(TOP_ECO_FROZEN))/6_final.odb \
		ECO_FROZEN_SDC=$(abspath $(TOP_ECO_FROZEN))/6_final.sdc ECO_FROZEN_SPEF=$(abspath $(TOP_ECO_FROZEN))/6_final.spef \
		ECO_OUTPUT=$(abspath $(TOP_ECO_OUTPUT)))
	for kind in odb def spef; do cp $(TOP_ECO_OUTPUT).$$kind $(TOP_ECO_WORK)/results/6_final.$$kind; done
	cp $(TOP_ECO_FROZEN)/6_final.sdc $(TOP_ECO_WORK)/results/6_final.sdc
	$(call flow_stage,$(TOP_CONFIG),$(TOP_ECO_WORK),do-gds LEIRIA_ENGINE_GDS=$(abspath $(ENGINE_ECO_OUTPUT)).gds)
	test -s $(TOP_ECO_WORK)/results/6_final.gds
	cp $(TOP_ECO_WORK)/results/6_final.gds $(TOP_ECO_OUTPUT).gds
	touch $@

.PHONY: eco-top-layout
eco-top-layout: $(TOP_ECO_BUILD)/layout.done

# The top's ECO script on a frozen top whose FRAME_CONFIG hold term is an OR2, which must stop
# at the check of that term
TOP_ECO_MUTANT := $(TOP_ECO_BUILD)/mutant

.PHONY: test-eco-top-script
test-eco-top-script: export LEIRIA_ENGINE_VIEWS = $(abspath $(ENGINE_ECO_VIEWS))
test-eco-top-script: $(TOP_ECO_FROZEN_FILES) $(TOP_ECO_ENGINE_VIEWS)
	rm -rf $(TOP_ECO_MUTANT)
	mkdir -p $(TOP_ECO_MUTANT)/results
	$(call flow_stage,$(TOP_CONFIG),$(TOP_ECO_MUTANT),run RUN_SCRIPT=$(abspath flow/eco/$(TOP)_eco_mutant.tcl) \
		RUN_LOG_NAME_STEM=mutant ECO_FROZEN_DB=$(abspath $(TOP_ECO_FROZEN))/6_final.odb \
		ECO_MUTANT_DB=$(abspath $(TOP_ECO_MUTANT))/mutant.odb)
	if $(call flow_stage,$(TOP_CONFIG),$(TOP_ECO_MUTANT),run RUN_SCRIPT=$(abspath $(TOP_ECO_SCRIPT)) \
		RUN_LOG_NAME_STEM=eco ECO_FROZEN_DB=$(abspath $(TOP_ECO_MUTANT))/mutant.odb \
		ECO_FROZEN_SDC=$(abspath $(TOP_ECO_FROZEN))/6_final.sdc ECO_FROZEN_SPEF=$(abspath $(TOP_ECO_FROZEN))/6_final.spef \
		ECO_OUTPUT=$(abspath $(TOP_ECO_MUTANT))/eco) > $(TOP_ECO_MUTANT)/eco.log 2>&1; then \
		echo "test-eco-top-script: the ECO ran on a top whose hold term is an OR2"; exit 1; \
	fi
	grep 'FLW-0962.*hold term of FRAME_CONFIG' $(TOP_ECO_MUTANT)/eco.log
	echo "test-eco-top-script: the changed hold term stopped the ECO, as it must"

# Routed timing of the top ECO in each mode, each corner from the ECO's parasitics
$(TOP_ECO_BUILD)/timing_eco_%.rpt: export LEIRIA_ENGINE_VIEWS = $(abspath $(ENGINE_ECO_VIEWS))
$(TOP_ECO_BUILD)/timing_eco_%.rpt: $(TOP_ECO_BUILD)/layout.done flow/common/report_final.tcl sdc/$(TOP)_%.sdc
	$(call flow_stage,$(TOP_CONFIG),$(TOP_ECO_WORK),run RUN_SCRIPT=$(abspath flow/common/report_final.tcl) \
		RUN_LOG_NAME_STEM=report_eco_$* FINAL_DATABASE=6_final.odb FINAL_SPEF=6_final.spef ENGINE_MACRO_HALO=2.0 \
		FINAL_SDC=$(abspath sdc/$(TOP)_$*.sdc) FINAL_REPORT=$(abspath $@).new)
	mv $@.new $@

.PHONY: eco-top-timing
eco-top-timing: $(foreach mode,$(TOP_MODES),$(TOP_ECO_BUILD)/timing_eco_$(mode).rpt)

# Equivalence of the top ECO netlist and the patched RTL
# The engines are black boxes at their pins, read from the ECO engine's slow view, as are the
# SRAMs, and the settings are those of the frozen top's proof. The frozen synthesis stages
# describe the unpatched RTL, so the proof starts without them.
TOP_ECO_SOURCES := $(addprefix $(ENGINE_ECO_RTL)/,$(filter-out rtl/engine/%,$(TOP_SOURCES)))
TOP_ECO_LIBS := $(KIT_SLOW_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(abspath $(ENGINE_ECO_VIEWS))/$(ENGINE)_slow.lib

$(TOP_ECO_BUILD)/sources.f: $(ENGINE_ECO_RTL)/patched.done
	mkdir -p $(dir $@)
	printf '%s\n' $(TOP_ECO_SOURCES) > $@

$(TOP_ECO_BUILD)/equiv.done: $(TOP_ECO_BUILD)/layout.done $(TOP_ECO_BUILD)/sources.f
	rm -f $@
	$(call top_equivalence,$(TOP_ECO_BUILD)/sources.f,$(TOP_ECO_OUTPUT).v,$(BUILD_REAL)/eco/$(TOP)/equiv,$(TOP_ECO_LIBS),)
	touch $@

.PHONY: eco-top-equiv
eco-top-equiv: $(TOP_ECO_BUILD)/equiv.done


# Whole sign-off of the engine's ECO layout, run from the tree
# A recorded run writes its figures to the tree's runs/signoff.csv, and those of
# the ECO design are copied into the repository's. ECO_RECORD_MERGE= leaves the copy
# to eco-merge-records, for a run beside a recorded sign-off of the repository.
ECO_RECORD_MERGE ?= 1
.PHONY: eco-engine-signoff
eco-engine-signoff: $(ECO_BUILD)/tree.done $(ENGINE_ECO_BUILD)/layout.done
	cd $(ECO_TREE) && signoff run signoff/tile_engine_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD_ARG) \
		--out $(abspath $(BUILD))/signoff/tile_engine_eco
	$(if $(SIGNOFF_RECORD),$(if $(ECO_RECORD_MERGE),python3 scripts/merge_records.py $(ECO_TREE)/runs/signoff.csv runs/signoff.csv $(ENGINE)_eco))

# Whole sign-off of the top's ECO layout, run from the tree, after the ECO engine's
.PHONY: eco-top-signoff
eco-top-signoff: $(ECO_BUILD)/tree.done $(TOP_ECO_BUILD)/layout.done $(ENGINE_ECO_VIEW_FILES)
	cd $(ECO_TREE) && signoff run signoff/leiria_ec_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD_ARG) \
		--out $(abspath $(BUILD))/signoff/leiria_ec_eco
	$(if $(SIGNOFF_RECORD),$(if $(ECO_RECORD_MERGE),python3 scripts/merge_records.py $(ECO_TREE)/runs/signoff.csv runs/signoff.csv $(TOP)_eco))

# The ECO layouts at the 1.1 GHz grade, the engine's first
.PHONY: eco-engine-signoff-1100
eco-engine-signoff-1100: $(ECO_BUILD)/tree.done $(ENGINE_ECO_BUILD)/layout.done
	cd $(ECO_TREE) && signoff run signoff/tile_engine_eco_1100.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD_ARG) \
		--out $(abspath $(BUILD))/signoff/tile_engine_eco_1100
	$(if $(SIGNOFF_RECORD),$(if $(ECO_RECORD_MERGE),python3 scripts/merge_records.py $(ECO_TREE)/runs/signoff.csv runs/signoff.csv $(ENGINE)_eco_1100))

.PHONY: eco-top-signoff-1100
eco-top-signoff-1100: $(ECO_BUILD)/tree.done $(TOP_ECO_BUILD)/layout.done $(ENGINE_ECO_VIEW_FILES)
	cd $(ECO_TREE) && signoff run signoff/leiria_ec_eco_1100.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD_ARG) \
		--out $(abspath $(BUILD))/signoff/leiria_ec_eco_1100
	$(if $(SIGNOFF_RECORD),$(if $(ECO_RECORD_MERGE),python3 scripts/merge_records.py $(ECO_TREE)/runs/signoff.csv runs/signoff.csv $(TOP)_eco_1100))

# Copy the recorded figures of the four ECO configurations
.PHONY: eco-merge-records
eco-merge-records:
	$(foreach design,$(ENGINE)_eco $(ENGINE)_eco_1100 $(TOP)_eco $(TOP)_eco_1100,\
		python3 scripts/merge_records.py $(ECO_TREE)/runs/signoff.csv runs/signoff.csv $(design) &&) true

# Own targets on the ECO layouts
# The threshold-voltage share, idle power and flat timing read the files of the ECO sign-off runs,
# and the floorplan checks read the ECO DEFs.
ECO_TARGETS_BUILD := $(BUILD)/targets_eco
ECO_TARGET_STEPS := slvt-share idle-power idle-power-1100 sram-idle-clock flat-timing hold-buffers

.PHONY: eco-targets eco-check-floorplan eco-top-check-floorplan
eco-targets: eco-check-floorplan eco-top-check-floorplan
	$(MAKE) --no-print-directory $(ECO_TARGET_STEPS) TARGETS_BUILD=$(ECO_TARGETS_BUILD) \
		TARGETS_ENGINE_SIGNOFF=$(BUILD)/signoff/$(ENGINE)_eco TARGETS_TOP_SIGNOFF=$(BUILD)/signoff/$(TOP)_eco \
		TARGETS_ENGINE_STAGE=signoff TARGETS_TOP_STAGE=signoff

eco-check-floorplan: $(ENGINE_ECO_BUILD)/layout.done $(ENGINE_BUILD)/$(ENGINE)_floorplan.def
	python3 scripts/check_floorplan.py --def $(ENGINE_ECO_OUTPUT).def \
		--floorplan-def $(ENGINE_BUILD)/$(ENGINE)_floorplan.def --config $(ENGINE_CONFIG) \
		$(foreach lef,$(ENGINE_LEFS),--lef $(lef))

eco-top-check-floorplan: $(TOP_ECO_BUILD)/layout.done $(ENGINE_ECO_VIEWS)/$(ENGINE).lef
	python3 scripts/check_top_floorplan.py --def $(TOP_ECO_OUTPUT).def --lef $(ENGINE_ECO_VIEWS)/$(ENGINE).lef \
		--platform $(PLATFORM_DIR) --config $(TOP_CONFIG) --routed
