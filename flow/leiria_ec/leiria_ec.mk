# Leiria-EC top level

TOP := leiria_ec
TOP_BUILD := $(BUILD)/$(TOP)
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_FLOW := flow/$(TOP)
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_WORK := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results
TOP_REPORTS := $(TOP_WORK)/reports
TOP_SYNTH ?= $(TOP_BUILD)/synth
TOP_SDC := sdc/$(TOP)_func_$(LAYOUT_GRADE).sdc
TOP_SDC_SHIFT := sdc/$(TOP)_shift.sdc
TOP_SOURCES := $(sort $(wildcard rtl/top/*.v) $(wildcard rtl/lib/*.v)) rtl/engine/tile_engine.v
TOP_BLACKBOXES := tile_engine
TOP_CELL_CEILING := 28000
TOP_FLOORPLAN_FILES := $(TOP_CONFIG) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/scan_swap.tcl
TOP_GLOBAL_PLACE_FILES := $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pin_positions.tcl \
	$(TOP_FLOW)/clock_root.tcl
TOP_PLACE_FILES := $(TOP_FLOW)/place_report.tcl $(TOP_FLOW)/detail_place.tcl flow/common/spares.tcl

# Engine views
# The engine's own flow writes them; set TOP_ENGINE_VIEWS to a folder of stand-in views to work ahead of it.
TOP_ENGINE_VIEWS ?= $(ENGINE_BUILD)/views
TOP_ENGINE_LEF := $(TOP_ENGINE_VIEWS)/tile_engine.lef
TOP_ENGINE_LIBS := $(TOP_ENGINE_VIEWS)/tile_engine_slow.lib $(TOP_ENGINE_VIEWS)/tile_engine_fast.lib
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	$(abspath $(TOP_ENGINE_VIEWS))/tile_engine_slow.lib

.PHONY: help-top
help-top:
	@echo "Targets of the top level:"
	@echo "  top-synth              synthesis, engines as black boxes ($(TOP_SYNTH)/$(TOP).v)"
	@echo "  top-floorplan          outline, engines, SRAMs, channels, taps and power grid"
	@echo "  top-global-place       pins, clock root and global placement"
	@echo "  top-place              repair, detailed placement, spare modules, timing at the slow corner"
	@echo "  top-placed-def         DEF of the detailed placement"
	@echo "  top-check-floorplan    channels, engines, macros, pins and layers on the placed DEF"
	@echo "  test-check-top-floorplan  the top floorplan check on wrong inputs, which must fail"
	@echo "  top-timing             worst setup paths after placement at the slow corner"
	@echo "  top-classes            placed setup paths by class at the slow corner, at each grade and in shift"
	@echo "  top-early              early sign-off of the placed DEF"
	@echo "  top-cts                clock tree, constraints read over the tree, repair, shift-mode hold repair"
	@echo "  top-grt                global route with repair at both corners"
	@echo "  top-route              detailed route, repair of slow nets and filler cells"
	@echo "  top-final              final database, DEF, netlist, parasitics and report"
	@echo "  top-gds                GDS with the routed engine merged into each engine instance"
	@echo "  top-final-timing       setup and hold of the routed top in each mode and corner"
	@echo "  top-signoff            whole sign-off of the routed top at 995 MHz"
	@echo "  top-signoff-1100       whole sign-off of the same top at 1.1 GHz"

# Source list
$(TOP_BUILD)/sources.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(TOP_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Synthesis
$(eval $(call stage_stamp,$(TOP_STAMPS)/synth,$(TOP_BUILD)/sources.f $(TOP_SOURCES) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(TOP_ENGINE_LIBS)))

$(TOP_SYNTH)/$(TOP).v: $(TOP_STAMPS)/synth
	$(call synthesize,$(TOP),$(TOP_BUILD)/sources.f,$(TOP_SDC),$(TOP_SYNTH),$(TOP_MACRO_LIBS),$(TOP_BLACKBOXES),)
	python3 scripts/cell_summary.py $(TOP_SYNTH)/$(TOP).stat --ceiling $(TOP_CELL_CEILING)

.PHONY: top-synth
top-synth: $(TOP_SYNTH)/$(TOP).v

# Layout constraints
# The layout flow leaves scan_en free, so that shift paths into the scan inputs
# get hold repair in functional timing too, and its buffer tree gets
# slew repair. The database keeps the constraints of its import, so they are
# imported at the floorplan. Sign-off's modes hold it by case analysis.
TOP_FLOW_SDC := $(TOP_BUILD)/$(TOP)_flow.sdc

# The layout's copy also times the hold of the clk-domain data inputs 20 ps early. Their budget
# counts from the mean clock arrival at all of the block's registers, the engines' too, which the
# top's tree clocks later than its own, so flat timing read these inputs 10 to 15 ps worse than the
# top's repair did (run leiria_ec_07).
$(TOP_FLOW_SDC): $(TOP_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_case_analysis .*scan_en' $< | \
		sed -E 's/^(set_input_delay \{\*\}\$$core -min) 0 (\[get_ports \{?(sym_|m_axis_tready))/\1 -20 \2/' > $@.new
	test $$(diff $< $@.new | grep -c '^<') -eq 3
	mv $@.new $@

# Floorplan
$(eval $(call stage_stamp,$(TOP_STAMPS)/floorplan,$(TOP_STAMPS)/synth $(TOP_FLOORPLAN_FILES) $(TOP_FLOW_SDC) $(TOP_ENGINE_LEF) $(TOP_ENGINE_LIBS)))

$(TOP_BUILD)/floorplan.done: export LEIRIA_ENGINE_VIEWS = $(abspath $(TOP_ENGINE_VIEWS))
$(TOP_BUILD)/floorplan.done: $(TOP_STAMPS)/floorplan $(TOP_SYNTH)/$(TOP).v
	rm -f $@
	$(call flow_import,$(TOP_CONFIG),$(TOP_WORK),$(TOP_SYNTH)/$(TOP).v,$(TOP_FLOW_SDC))
	$(call flow_stage,$(TOP_CONFIG),$(TOP_WORK),do-floorplan)
	touch $@

.PHONY: top-floorplan
top-floorplan: $(TOP_BUILD)/floorplan.done

# Global placement
$(eval $(call stage_stamp,$(TOP_STAMPS)/global_place,$(TOP_STAMPS)/floorplan $(TOP_GLOBAL_PLACE_FILES)))

$(TOP_BUILD)/global_place.done: export LEIRIA_ENGINE_VIEWS = $(abspath $(TOP_ENGINE_VIEWS))
$(TOP_BUILD)/global_place.done: $(TOP_STAMPS)/global_place $(TOP_BUILD)/floorplan.done
	rm -f $@
	$(call flow_stage,$(TOP_CONFIG),$(TOP_WORK),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	touch $@

.PHONY: top-global-place
top-global-place: $(TOP_BUILD)/global_place.done

# Detailed placement
$(eval $(call stage_stamp,$(TOP_STAMPS)/place,$(TOP_STAMPS)/global_place $(TOP_PLACE_FILES)))

$(TOP_BUILD)/place.done: export LEIRIA_ENGINE_VIEWS = $(abspath $(TOP_ENGINE_VIEWS))
$(TOP_BUILD)/place.done: $(TOP_STAMPS)/place $(TOP_BUILD)/global_place.done
	rm -f $@
	$(call flow_stage,$(TOP_CONFIG),$(TOP_WORK),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	touch $@

.PHONY: top-place
top-place: $(TOP_BUILD)/place.done

# Placed DEF
$(TOP_BUILD)/$(TOP)_placed.def: $(TOP_BUILD)/place.done
	$(call database_to_def,$(TOP_RESULTS)/3_place.odb,$@)

.PHONY: top-placed-def
top-placed-def: $(TOP_BUILD)/$(TOP)_placed.def

# Floorplan check
.PHONY: top-check-floorplan
top-check-floorplan: $(TOP_BUILD)/$(TOP)_placed.def
	python3 scripts/check_top_floorplan.py --def $< --lef $(TOP_ENGINE_LEF) --platform $(PLATFORM_DIR) --config $(TOP_CONFIG)

.PHONY: test-check-top-floorplan
test-check-top-floorplan:
	tests/check_top_floorplan_bad/run.sh

# Placed timing at the slow corner
.PHONY: top-timing
top-timing: $(TOP_BUILD)/place.done
	cat $(TOP_REPORTS)/3_place_timing.rpt

# Placed setup paths by class at the slow corner, under each set of constraints
TOP_CLASSES_WORK ?= $(TOP_WORK)

$(TOP_BUILD)/classes_%.rpt: export LEIRIA_ENGINE_VIEWS = $(abspath $(TOP_ENGINE_VIEWS))
$(TOP_BUILD)/classes_%.rpt: $(TOP_BUILD)/place.done flow/common/path_classes.tcl sdc/$(TOP)_%.sdc
	$(call flow_stage,$(TOP_CONFIG),$(TOP_CLASSES_WORK),run CORNERS= RUN_SCRIPT=$(abspath flow/common/path_classes.tcl) \
		RUN_LOG_NAME_STEM=path_classes_$* CLASSES_DATABASE=3_place.odb CLASSES_SDC=$(abspath sdc/$(TOP)_$*.sdc) \
		CLASSES_REPORT=$(abspath $@).new)
	mv $@.new $@

.PHONY: top-classes
top-classes: $(foreach sdc,$(CLASSES_SDCS),$(TOP_BUILD)/classes_$(sdc).rpt)

# Early sign-off of the placed layout
.PHONY: top-early
# Sign-off reads the engine's view of every corner, the typical one too
top-early: $(TOP_BUILD)/$(TOP)_placed.def $(TOP_ENGINE_VIEWS)/tile_engine_typical.lib
	signoff run signoff/$(TOP).toml --early $<

# Clock tree and repair
# The top runs at 8 threads from the clock tree on.
TOP_THREADS ?= 8
TOP_CTS_FILES := flow/common/pre_cts.tcl flow/common/hold_classes.tcl $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/shift_hold.tcl
TOP_TREE_SKEW := 25

$(eval $(call text_stamp,$(TOP_STAMPS)/tree,$(TOP_TREE_SKEW)))
$(eval $(call stage_stamp,$(TOP_STAMPS)/cts,$(TOP_STAMPS)/place $(TOP_STAMPS)/tree $(TOP_CTS_FILES) $(TOP_FLOW_SDC) $(TOP_SDC_SHIFT)))

$(TOP_BUILD)/cts.done: export LEIRIA_ENGINE_VIEWS = $(abspath $(TOP_ENGINE_VIEWS))
$(TOP_BUILD)/cts.done: $(TOP_STAMPS)/cts $(TOP_BUILD)/place.done
	rm -f $@
	$(call flow_stage,$(TOP_CONFIG),$(TOP_WORK),do-4_1_cts NUM_CORES=$(TOP_THREADS) \
		FLOW_SDC_FILE=$(abspath $(TOP_FLOW_SDC)) CTS_ARGS='$(call pnr_tree_args,$(TOP_TREE_SKEW))')
	$(call flow_stage,$(TOP_CONFIG),$(TOP_WORK),run NUM_CORES=$(TOP_THREADS) RUN_SCRIPT=$(abspath $(TOP_FLOW)/shift_hold.tcl) \
		RUN_LOG_NAME_STEM=4_2_shift_hold SHIFT_SDC=$(abspath $(TOP_SDC_SHIFT)))
	cp $(TOP_RESULTS)/4_2_shift_hold.odb $(TOP_RESULTS)/4_cts.odb
	touch $@

.PHONY: top-cts
top-cts: $(TOP_BUILD)/cts.done

# Global route
$(eval $(call stage_stamp,$(TOP_STAMPS)/grt,$(TOP_STAMPS)/cts $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/slow_nets.tcl flow/common/route_layers.tcl))

$(TOP_BUILD)/grt.done: export LEIRIA_ENGINE_VIEWS = $(abspath $(TOP_ENGINE_VIEWS))
$(TOP_BUILD)/grt.done: $(TOP_STAMPS)/grt $(TOP_BUILD)/cts.done
	rm -f $@
	$(call flow_stage,$(TOP_CONFIG),$(TOP_WORK),do-5_1_grt NUM_CORES=$(TOP_THREADS))
	touch $@

.PHONY: top-grt
top-grt: $(TOP_BUILD)/grt.done

# Detailed route and filler cells
$(eval $(call stage_stamp,$(TOP_STAMPS)/route,$(TOP_STAMPS)/grt $(TOP_FLOW)/detail_route.tcl))

$(TOP_BUILD)/route.done: export LEIRIA_ENGINE_VIEWS = $(abspath $(TOP_ENGINE_VIEWS))
$(TOP_BUILD)/route.done: $(TOP_STAMPS)/route $(TOP_BUILD)/grt.done
	rm -f $@
	$(call flow_stage,$(TOP_CONFIG),$(TOP_WORK),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(TOP_THREADS))
	touch $@

.PHONY: top-route
top-route: $(TOP_BUILD)/route.done

# Final database, DEF and report
# Sign-off reads 6_final.def and 6_final.gds from the results folder.
$(eval $(call stage_stamp,$(TOP_STAMPS)/final,$(TOP_STAMPS)/route $(TOP_FLOW)/final_report.tcl))

$(TOP_BUILD)/final.done: export LEIRIA_ENGINE_VIEWS = $(abspath $(TOP_ENGINE_VIEWS))
$(TOP_BUILD)/final.done: $(TOP_STAMPS)/final $(TOP_BUILD)/route.done
	rm -f $@
	$(call flow_stage,$(TOP_CONFIG),$(TOP_WORK),do-finish NUM_CORES=$(TOP_THREADS))
	touch $@

# GDS, with each engine instance taken from the routed engine's GDS
TOP_ENGINE_GDS ?= $(ENGINE_RESULTS)/6_final.gds

# Build the engine's GDS first when the top is made alone
$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_BUILD)/gds.done

$(eval $(call stage_stamp,$(TOP_STAMPS)/gds,$(TOP_STAMPS)/final $(TOP_ENGINE_GDS)))

$(TOP_BUILD)/gds.done: export LEIRIA_ENGINE_VIEWS = $(abspath $(TOP_ENGINE_VIEWS))
$(TOP_BUILD)/gds.done: $(TOP_STAMPS)/gds $(TOP_BUILD)/final.done
	rm -f $@
	$(call flow_stage,$(TOP_CONFIG),$(TOP_WORK),do-gds LEIRIA_ENGINE_GDS=$(abspath $(TOP_ENGINE_GDS)))
	test -s $(TOP_RESULTS)/6_final.gds
	touch $@

.PHONY: top-final top-gds
top-final: $(TOP_BUILD)/final.done
top-gds: $(TOP_BUILD)/gds.done

# Routed timing in each mode, each corner from its own parasitics
TOP_MODES := func shift

$(TOP_BUILD)/timing_final_%.rpt: export LEIRIA_ENGINE_VIEWS = $(abspath $(TOP_ENGINE_VIEWS))
$(TOP_BUILD)/timing_final_%.rpt: $(TOP_BUILD)/final.done flow/common/report_final.tcl sdc/$(TOP)_%.sdc
	$(call flow_stage,$(TOP_CONFIG),$(TOP_WORK),run RUN_SCRIPT=$(abspath flow/common/report_final.tcl) \
		RUN_LOG_NAME_STEM=report_final_$* FINAL_DATABASE=6_final.odb FINAL_SPEF=6_final.spef ENGINE_MACRO_HALO=2.0 \
		FINAL_SDC=$(abspath sdc/$(TOP)_$*.sdc) FINAL_REPORT=$(abspath $@).new)
	mv $@.new $@

.PHONY: top-final-timing
top-final-timing: $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/timing_final_$(mode).rpt)

# Whole sign-off of the routed top
# Reset paths and the worst register and input paths of the routed top, slow corner
$(TOP_BUILD)/reset_paths.rpt: export LEIRIA_ENGINE_VIEWS = $(abspath $(TOP_ENGINE_VIEWS))
$(TOP_BUILD)/reset_paths.rpt: $(TOP_BUILD)/final.done $(TOP_FLOW)/reset_paths.tcl $(TOP_SDC)
	$(call flow_stage,$(TOP_CONFIG),$(TOP_WORK),run RUN_SCRIPT=$(abspath $(TOP_FLOW)/reset_paths.tcl) \
		RUN_LOG_NAME_STEM=reset_paths FINAL_DATABASE=6_final.odb FINAL_SPEF=6_final.spef \
		FINAL_SDC=$(abspath $(TOP_SDC)) PATHS_REPORT=$(abspath $@).new)
	mv $@.new $@

.PHONY: top-reset-paths
top-reset-paths: $(TOP_BUILD)/reset_paths.rpt

# Sign-off reads the engine's views at every corner, the typical one too, which
# the layout flow does not need.
.PHONY: top-signoff
top-signoff: $(TOP_BUILD)/gds.done $(ENGINE_BUILD)/views/$(ENGINE).lef \
	$(foreach corner,$(ENGINE_VIEW_CORNERS),$(ENGINE_BUILD)/views/$(ENGINE)_$(corner).lib)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD_ARG) --out $(BUILD)/signoff/$(TOP)

# The same layout at the 1.1 GHz grade, after the engine's run at that grade
.PHONY: top-signoff-1100
top-signoff-1100: $(TOP_BUILD)/gds.done $(ENGINE_BUILD)/views/$(ENGINE).lef \
	$(foreach corner,$(ENGINE_VIEW_CORNERS),$(ENGINE_BUILD)/views/$(ENGINE)_$(corner).lib)
	signoff run signoff/$(TOP)_1100.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD_ARG) --out $(BUILD)/signoff/$(TOP)_1100
