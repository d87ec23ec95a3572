# Leiria-EC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

BUILD := build
BUILD_REAL = $(realpath $(BUILD))

include tools/tools.mk

# Slow-corner cells of every Vt
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

.PHONY: FORCE
FORCE:

# Stamp of the content of a stage's inputs
# The stamp is rewritten only when the hash of its files changes, so a stage that
# depends on it is redone for new content and never for a new date alone.
#   $(1) stamp file  $(2) input files, stamps of earlier stages included
define stage_stamp
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@{ printf '%s\n' $(sort $(2)); cat $(sort $(2)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$$@: inputs changed"; fi
endef

# Stamp of a text, such as a list of settings
#   $(1) stamp file  $(2) text
define text_stamp
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@printf '%s\n' '$(2)' > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# Tile engine
ENGINE := tile_engine
ENGINE_BUILD := $(BUILD)/$(ENGINE)
ENGINE_STAMPS := $(ENGINE_BUILD)/stamps
ENGINE_FLOW := flow/$(ENGINE)
ENGINE_CONFIG := $(ENGINE_FLOW)/config.mk
ENGINE_WORK := $(ENGINE_BUILD)/flow
ENGINE_RESULTS := $(ENGINE_WORK)/results
ENGINE_SYNTH ?= $(ENGINE_BUILD)/synth
ENGINE_PARAMETERS ?=
# The layouts are built to the 1.1 GHz grade's constraints, the tighter of the two grades that judge them.
LAYOUT_GRADE := 1100
ENGINE_SDC := sdc/$(ENGINE)_func_$(LAYOUT_GRADE).sdc
ENGINE_FLOW_SDC := $(ENGINE_BUILD)/$(ENGINE)_flow.sdc
ENGINE_SOURCES := $(sort $(wildcard rtl/engine/*.v)) rtl/lib/sram_256x128.v rtl/lib/clock_gate.v
ENGINE_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
ENGINE_CELL_LIBS := $(KIT_SLOW_LIBS)
ENGINE_CELL_CEILING := 44000
ENGINE_FLOORPLAN_FILES := $(ENGINE_CONFIG) $(addprefix $(ENGINE_FLOW)/,outline.tcl pins.tcl macros.tcl pdn.tcl) \
	flow/common/scan_swap.tcl
ENGINE_PLACE_FILES := flow/common/scan_stitch.tcl
ENGINE_DETAIL_PLACE_FILES := flow/common/spares.tcl

.PHONY: help
help:
	@echo "Targets of the tile engine:"
	@echo "  synth            synthesis ($(ENGINE_SYNTH)/$(ENGINE).v)"
	@echo "  floorplan        outline, pins, macros, taps, power grid and scan flops"
	@echo "  global-place     first placement, scan stitching, timing-driven placement"
	@echo "  place            repair, detailed placement and spare modules"
	@echo "  ci-flow          global placement and its constraint, macro and supply checks"
	@echo "  equiv            equivalence of the globally placed netlist against the RTL"
	@echo "  placed-def       DEF of the detailed placement"
	@echo "  early            early sign-off of the placed DEF"
	@echo "  check-floorplan  floorplan and scan targets on the placed DEF"
	@echo "  test-check-floorplan  the floorplan check on a wrong input, which must fail"
	@echo "  timing           worst setup paths after placement at the slow corner"
	@echo "  classes          placed setup paths by class at the slow corner, at each grade and in shift"
	@echo "  cts              clock tree, constraints read over the tree, setup and hold repair"
	@echo "  grt              global route with repair at both corners"
	@echo "  route            detailed route and filler cells"
	@echo "  final            final database, DEF, netlist and parasitics"
	@echo "  gds              GDS of the final database"
	@echo "  final-timing     setup and hold of the routed engine in each mode and corner"
	@echo "  engine-views     abstract LEF and Liberty of each corner for the top, from the routed engine"
	@echo "  engine-signoff   whole sign-off of the routed engine at 995 MHz"
	@echo "  engine-signoff-1100  whole sign-off of the same engine at 1.1 GHz"
	@echo "  ci               ci-flow, equiv, early, check-floorplan and its test"
	@echo "  clean-engine     remove the engine's build folder"
	@echo "  tool-versions    versions of the tools"

.PHONY: tool-versions
tool-versions:
	$(tool_versions)

# Source list and parameters
$(eval $(call text_stamp,$(ENGINE_STAMPS)/parameters,$(ENGINE_PARAMETERS)))

$(ENGINE_BUILD)/sources.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(ENGINE_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Synthesis
$(eval $(call stage_stamp,$(ENGINE_STAMPS)/synth,$(ENGINE_BUILD)/sources.f $(ENGINE_SOURCES) $(ENGINE_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(ENGINE_STAMPS)/parameters))

$(ENGINE_SYNTH)/$(ENGINE).v: $(ENGINE_STAMPS)/synth
	$(call synthesize,$(ENGINE),$(ENGINE_BUILD)/sources.f,$(ENGINE_SDC),$(ENGINE_SYNTH),$(ENGINE_MACRO_LIBS),,$(ENGINE_PARAMETERS))
	python3 scripts/cell_summary.py $(ENGINE_SYNTH)/$(ENGINE).stat --ceiling $(ENGINE_CELL_CEILING)

.PHONY: synth
synth: $(ENGINE_SYNTH)/$(ENGINE).v

# Layout constraints
# The layout flow leaves scan_en free, so that shift paths into the scan inputs
# get hold repair too. Sign-off's modes hold it by case analysis.
# The copy also times the hold of the data and scan inputs 8 ps early. Their budget counts from the
# mean clock arrival, which sign-off measures on the routed tree, and it read a scan input 3.5 ps
# worse than repair did (run tile_engine_05).
$(ENGINE_FLOW_SDC): $(ENGINE_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_case_analysis .*scan_en' $< | \
		sed -E -e '/rst_n/! s/^(set_input_delay \{\*\}\$$outside -min) 0 /\1 -8 /' \
			-e 's/^set earliest ([0-9]+)$$/set earliest [expr {\1 - 8}]/' > $@.new
	test $$(diff $< $@.new | grep -c '^<') -eq 3
	mv $@.new $@

# Floorplan
$(eval $(call stage_stamp,$(ENGINE_STAMPS)/floorplan,$(ENGINE_STAMPS)/synth $(ENGINE_FLOORPLAN_FILES) $(ENGINE_FLOW_SDC)))

$(ENGINE_BUILD)/floorplan.done: $(ENGINE_STAMPS)/floorplan $(ENGINE_SYNTH)/$(ENGINE).v
	rm -f $@
	$(call flow_import,$(ENGINE_CONFIG),$(ENGINE_WORK),$(ENGINE_SYNTH)/$(ENGINE).v,$(ENGINE_FLOW_SDC))
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_WORK),do-floorplan)
	touch $@

.PHONY: floorplan
floorplan: $(ENGINE_BUILD)/floorplan.done

# Global placement
$(eval $(call stage_stamp,$(ENGINE_STAMPS)/global_place,$(ENGINE_STAMPS)/floorplan $(ENGINE_PLACE_FILES)))

$(ENGINE_BUILD)/global_place.done: $(ENGINE_STAMPS)/global_place $(ENGINE_BUILD)/floorplan.done
	rm -f $@
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_WORK),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	touch $@

.PHONY: global-place
global-place: $(ENGINE_BUILD)/global_place.done

# Detailed placement
$(eval $(call stage_stamp,$(ENGINE_STAMPS)/place,$(ENGINE_STAMPS)/global_place $(ENGINE_DETAIL_PLACE_FILES)))

$(ENGINE_BUILD)/place.done: $(ENGINE_STAMPS)/place $(ENGINE_BUILD)/global_place.done
	rm -f $@
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_WORK),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	touch $@

.PHONY: place
place: $(ENGINE_BUILD)/place.done

# Flow checks after global placement, in each mode
# These checks and the placed timing read the slow corner alone, because the
# fast libraries lack some arcs of the slow ones and check_setup lists each.
ENGINE_MODES := func shift

$(ENGINE_BUILD)/ci_checks_%.rpt: $(ENGINE_BUILD)/global_place.done flow/common/check_flow.tcl sdc/$(ENGINE)_%.sdc
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_WORK),run CORNERS= RUN_SCRIPT=$(abspath flow/common/check_flow.tcl) \
		RUN_LOG_NAME_STEM=check_flow_$* CHECK_DATABASE=3_3_place_gp.odb CHECK_LEGALIZED=0 \
		CHECK_SDC=$(abspath sdc/$(ENGINE)_$*.sdc) CHECK_REPORT=$(abspath $@).new)
	mv $@.new $@

.PHONY: ci-flow
ci-flow: $(foreach mode,$(ENGINE_MODES),$(ENGINE_BUILD)/ci_checks_$(mode).rpt)

# Equivalence of the globally placed netlist
$(ENGINE_BUILD)/$(ENGINE)_global_place.v: $(ENGINE_BUILD)/global_place.done flow/common/write_netlist.tcl
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_WORK),run RUN_SCRIPT=$(abspath flow/common/write_netlist.tcl) \
		RUN_LOG_NAME_STEM=write_netlist NETLIST_DATABASE=3_3_place_gp.odb NETLIST_FILE=$(abspath $@))

$(ENGINE_BUILD)/equiv.done: $(ENGINE_BUILD)/$(ENGINE)_global_place.v
	rm -f $@
	$(call equivalence,$(ENGINE),$(ENGINE_BUILD)/sources.f,$<,$(BUILD_REAL)/$(ENGINE)/equiv,$(ENGINE_CELL_LIBS) $(ENGINE_MACRO_LIBS),$(ENGINE_SYNTH)/stages,scan_en:0,scan_out)
	touch $@

.PHONY: equiv
equiv: $(ENGINE_BUILD)/equiv.done

# Placed DEF
$(ENGINE_BUILD)/$(ENGINE)_placed.def: $(ENGINE_BUILD)/place.done
	$(call database_to_def,$(ENGINE_RESULTS)/3_place.odb,$@)

.PHONY: placed-def
placed-def: $(ENGINE_BUILD)/$(ENGINE)_placed.def

# Early sign-off of the placed layout
.PHONY: early
early: $(ENGINE_BUILD)/$(ENGINE)_placed.def
	signoff run signoff/$(ENGINE).toml --early $<

# Floorplan and scan targets
ENGINE_LEFS := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef

$(ENGINE_BUILD)/$(ENGINE)_floorplan.def: $(ENGINE_BUILD)/floorplan.done
	$(call database_to_def,$(ENGINE_RESULTS)/2_floorplan.odb,$@)

.PHONY: check-floorplan
check-floorplan: $(ENGINE_BUILD)/$(ENGINE)_placed.def $(ENGINE_BUILD)/$(ENGINE)_floorplan.def
	python3 scripts/check_floorplan.py --def $(ENGINE_BUILD)/$(ENGINE)_placed.def \
		--floorplan-def $(ENGINE_BUILD)/$(ENGINE)_floorplan.def --config $(ENGINE_CONFIG) \
		$(foreach lef,$(ENGINE_LEFS),--lef $(lef))

.PHONY: test-check-floorplan
test-check-floorplan:
	tests/check_floorplan_bad/run.sh $(PLATFORM_DIR)

# Placed timing at the slow corner
$(ENGINE_BUILD)/timing_place.rpt: $(ENGINE_BUILD)/place.done flow/common/report_timing.tcl
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_WORK),run CORNERS= RUN_SCRIPT=$(abspath flow/common/report_timing.tcl) \
		RUN_LOG_NAME_STEM=report_timing TIMING_DATABASE=3_place.odb TIMING_SDC=$(abspath $(ENGINE_SDC)) \
		TIMING_REPORT=$(abspath $@).new)
	mv $@.new $@

.PHONY: timing
timing: $(ENGINE_BUILD)/timing_place.rpt

# Placed setup paths by class at the slow corner, under each set of constraints (func, func_1100, shift)
# CLASSES_WORK reads another build's flow folder, such as a release's.
CLASSES_SDCS := func func_1100 shift
ENGINE_CLASSES_WORK ?= $(ENGINE_WORK)

$(ENGINE_BUILD)/classes_%.rpt: $(ENGINE_BUILD)/place.done flow/common/path_classes.tcl sdc/$(ENGINE)_%.sdc
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_CLASSES_WORK),run CORNERS= RUN_SCRIPT=$(abspath flow/common/path_classes.tcl) \
		RUN_LOG_NAME_STEM=path_classes_$* CLASSES_DATABASE=3_place.odb CLASSES_SDC=$(abspath sdc/$(ENGINE)_$*.sdc) \
		CLASSES_REPORT=$(abspath $@).new)
	mv $@.new $@

.PHONY: classes
classes: $(foreach sdc,$(CLASSES_SDCS),$(ENGINE_BUILD)/classes_$(sdc).rpt)

# Clock tree and repair
ENGINE_CTS_FILES := flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/hold_classes.tcl
ENGINE_TREE_SKEW := 25

$(eval $(call text_stamp,$(ENGINE_STAMPS)/tree,$(ENGINE_TREE_SKEW)))
$(eval $(call stage_stamp,$(ENGINE_STAMPS)/cts,$(ENGINE_STAMPS)/place $(ENGINE_STAMPS)/tree $(ENGINE_CTS_FILES) $(ENGINE_FLOW_SDC)))

$(ENGINE_BUILD)/cts.done: $(ENGINE_STAMPS)/cts $(ENGINE_BUILD)/place.done
	rm -f $@
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_WORK),do-cts FLOW_SDC_FILE=$(abspath $(ENGINE_FLOW_SDC)) \
		CTS_ARGS='$(call pnr_tree_args,$(ENGINE_TREE_SKEW))')
	touch $@

.PHONY: cts
cts: $(ENGINE_BUILD)/cts.done

# Global route
$(eval $(call stage_stamp,$(ENGINE_STAMPS)/grt,$(ENGINE_STAMPS)/cts flow/tile_engine/global_route.tcl flow/common/route_layers.tcl))

$(ENGINE_BUILD)/grt.done: $(ENGINE_STAMPS)/grt $(ENGINE_BUILD)/cts.done
	rm -f $@
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_WORK),do-5_1_grt)
	touch $@

.PHONY: grt
grt: $(ENGINE_BUILD)/grt.done

# Detailed route and filler cells
$(eval $(call stage_stamp,$(ENGINE_STAMPS)/route,$(ENGINE_STAMPS)/grt))

$(ENGINE_BUILD)/route.done: $(ENGINE_STAMPS)/route $(ENGINE_BUILD)/grt.done
	rm -f $@
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_WORK),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

.PHONY: route
route: $(ENGINE_BUILD)/route.done

# Final database, DEF and GDS
# Sign-off reads 6_final.def and 6_final.gds from the results folder.
$(eval $(call stage_stamp,$(ENGINE_STAMPS)/final,$(ENGINE_STAMPS)/route))

$(ENGINE_BUILD)/final.done: $(ENGINE_STAMPS)/final $(ENGINE_BUILD)/route.done
	rm -f $@
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_WORK),do-finish)
	touch $@

$(ENGINE_BUILD)/gds.done: $(ENGINE_BUILD)/final.done
	rm -f $@
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_WORK),do-gds)
	test -s $(ENGINE_RESULTS)/6_final.gds
	touch $@

.PHONY: final gds
final: $(ENGINE_BUILD)/final.done
gds: $(ENGINE_BUILD)/gds.done

# Routed timing in each mode, each corner from its own parasitics
$(ENGINE_BUILD)/timing_final_%.rpt: $(ENGINE_BUILD)/final.done flow/common/report_final.tcl sdc/$(ENGINE)_%.sdc
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_WORK),run RUN_SCRIPT=$(abspath flow/common/report_final.tcl) \
		RUN_LOG_NAME_STEM=report_final_$* FINAL_DATABASE=6_final.odb FINAL_SPEF=6_final.spef \
		FINAL_SDC=$(abspath sdc/$(ENGINE)_$*.sdc) FINAL_REPORT=$(abspath $@).new)
	mv $@.new $@

.PHONY: final-timing
final-timing: $(foreach mode,$(ENGINE_MODES),$(ENGINE_BUILD)/timing_final_$(mode).rpt)

# Abstract views for the top
# Each corner is written in a session of its own, from constraints without the
# driving cells, which would name the slow library in every view. The derates
# stay: the model's setup and hold arcs at the inputs are then timed from
# derated paths inside the engine (data late and clock early for setup, the
# reverse for hold), which the top's derates cannot reach, since the derates of
# cell and net delays reach no check arc. Its delay arcs are written without
# derates, and the top's constraints derate them as those of any cell. scan_en
# stays free, so that the views keep the scan arcs.
ENGINE_VIEW_CORNERS := slow typical fast

$(ENGINE_BUILD)/views/$(ENGINE)_abstract.sdc: $(ENGINE_FLOW_SDC)
	mkdir -p $(dir $@)
	grep -v -e '^set_driving_cell' $< > $@

$(ENGINE_BUILD)/views/$(ENGINE).lef: $(ENGINE_BUILD)/final.done flow/common/write_views.tcl
	mkdir -p $(dir $@)
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_WORK),run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
		RUN_LOG_NAME_STEM=write_lef VIEW_DATABASE=6_final.odb VIEW_CORNER=none VIEW_LEF=$(abspath $@))

$(ENGINE_BUILD)/views/$(ENGINE)_%.lib: $(ENGINE_BUILD)/final.done flow/common/write_views.tcl $(ENGINE_BUILD)/views/$(ENGINE)_abstract.sdc
	$(call flow_stage,$(ENGINE_CONFIG),$(ENGINE_WORK),run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
		RUN_LOG_NAME_STEM=write_lib_$* VIEW_DATABASE=6_final.odb VIEW_SPEF=6_final.spef VIEW_CORNER=$* \
		VIEW_SDC=$(abspath $(ENGINE_BUILD)/views/$(ENGINE)_abstract.sdc) VIEW_LIB=$(abspath $@))

.PHONY: engine-views
engine-views: $(ENGINE_BUILD)/views/$(ENGINE).lef $(foreach corner,$(ENGINE_VIEW_CORNERS),$(ENGINE_BUILD)/views/$(ENGINE)_$(corner).lib)

# Whole sign-off of the routed engine
SIGNOFF_JOBS ?= 8
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=
# SIGNOFF_RELEASE=1 judges the release bars, under which nothing may be open
SIGNOFF_RELEASE ?=
SIGNOFF_RECORD_ARG = $(if $(SIGNOFF_RECORD),--record) $(if $(SIGNOFF_RELEASE),--release)

.PHONY: engine-signoff
engine-signoff: $(ENGINE_BUILD)/gds.done
	signoff run signoff/$(ENGINE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD_ARG) --out $(BUILD)/signoff/$(ENGINE)

# The same layout at the 1.1 GHz grade
.PHONY: engine-signoff-1100
engine-signoff-1100: $(ENGINE_BUILD)/gds.done
	signoff run signoff/$(ENGINE)_1100.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD_ARG) --out $(BUILD)/signoff/$(ENGINE)_1100

# Continuous integration
.PHONY: ci
ci: ci-flow equiv early check-floorplan test-check-floorplan

.PHONY: clean-engine
clean-engine:
	rm -rf $(ENGINE_BUILD)

# Top level
include flow/leiria_ec/leiria_ec.mk
include tools/verify.mk
include ci.mk
include tools/targets.mk
include eco/eco.mk
include eco/layout.mk
include tools/equiv_top.mk
include eco/handoff.mk
include eco/lef_check.mk
include eco/spares.mk
include tools/boundary.mk
