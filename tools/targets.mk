# Target checks: threshold-voltage share, idle power and flat timing

TARGETS_BUILD := $(BUILD)/targets
TARGETS_ENGINES := u_engine0 u_engine1 u_engine2 u_engine3
TARGETS_SLVT_LIMIT ?= 35
# The requirements allow 15% of idle power. Release 1.1 aims at 12%, to leave the chip's idle budget
# a margin over figures that rest on typical-only SRAM views.
TARGETS_IDLE_LIMIT ?= 12
TARGETS_HOLD_ENGINE_LIMIT ?= 500
TARGETS_HOLD_TOP_LIMIT ?= 1000

.PHONY: help-targets
help-targets:
	@echo "Target checks:"
	@echo "  slvt-share            SLVT share of the standard cells at each level, at most $(TARGETS_SLVT_LIMIT)%"
	@echo "  idle-power            idle standard-cell power of the block against its workload, at most $(TARGETS_IDLE_LIMIT)%"
	@echo "  idle-power-1100       the same at the 1.1 GHz grade (909 ps)"
	@echo "  idle-power-engine     the same on the engine alone, with its own testbench"
	@echo "  flat-timing           setup at slow, hold at slow and fast, both modes at both grades, top and engines flat"
	@echo "  sram-idle-clock       no SRAM clock edge in the idle window, after idle-power"
	@echo "  test-sram-idle-clock  the SRAM clock count on wrong inputs, which must fail"
	@echo "  hold-buffers          hold buffers of each level, at most $(TARGETS_HOLD_ENGINE_LIMIT) in the engine and $(TARGETS_HOLD_TOP_LIMIT) at the top"
	@echo "  targets               the three checks at the block"
	@echo "  test-targets          each check on a wrong input, which must fail"
	@echo "  test-hold-buffers     the hold-buffer count on wrong inputs, which must fail"
	@echo "  power-breakdown       idle and workload power by clock group, level and Vt, and insertion delay at"
	@echo "                        SS, TT and FF, of the ECO sign-off files (BREAKDOWN_BUILD=folder for another build)"
	@echo "  test-power-breakdown  the breakdown on wrong inputs, which must fail"
	@echo "  clock-latency         insertion delay at each level of the tree at SS, TT and FF, from the targets' files"
	@echo "Each level is taken from sign-off, else from the routed flow, else from placement"
	@echo "(now: engine $(TARGETS_ENGINE_STAGE), top $(TARGETS_TOP_STAGE); set TARGETS_ENGINE_STAGE or TARGETS_TOP_STAGE to choose)."

# Libraries of each corner
TARGETS_MACRO_LIBS := $(addprefix $(KIT_LIB_DIR)/,fakeram_256x128.lib fakeram7_256x256.lib fakeram_256x64.lib)
TARGETS_SLOW_LIBS := $(KIT_SLOW_LIBS) $(TARGETS_MACRO_LIBS)
TARGETS_FAST_LIBS := $(subst _SS_,_FF_,$(KIT_SLOW_LIBS)) $(TARGETS_MACRO_LIBS)
TARGETS_TYPICAL_LIBS := $(subst _SS_,_TT_,$(KIT_SLOW_LIBS)) $(TARGETS_MACRO_LIBS)

# Final layouts, written by a whole sign-off run, or else by the routed flow
# Each level takes the first stage whose files all exist: sign-off, routed, placed.
TARGETS_ENGINE_SIGNOFF := $(BUILD)/signoff/$(ENGINE)
TARGETS_TOP_SIGNOFF := $(BUILD)/signoff/$(TOP)
TARGETS_SIGNOFF_FILES = $(addprefix $(1)/,layout/final.v layout/final.def parasitics/SS.spef parasitics/FF.spef parasitics/TT.spef)
TARGETS_ROUTED_FILES = $(addprefix $(1)/6_final.,v def spef)
targets_present = $(if $(filter-out $(wildcard $(1)),$(1)),,yes)
TARGETS_ENGINE_STAGE ?= $(if $(call targets_present,$(call TARGETS_SIGNOFF_FILES,$(TARGETS_ENGINE_SIGNOFF))),signoff,$(if \
	$(call targets_present,$(call TARGETS_ROUTED_FILES,$(ENGINE_RESULTS))),routed,placed))
TARGETS_TOP_STAGE ?= $(if $(call targets_present,$(call TARGETS_SIGNOFF_FILES,$(TARGETS_TOP_SIGNOFF))),signoff,$(if \
	$(call targets_present,$(call TARGETS_ROUTED_FILES,$(TOP_RESULTS))),routed,placed))

# Placed layouts, with parasitics estimated from the placement
TARGETS_PLACED := $(TARGETS_BUILD)/placed

$(TARGETS_PLACED)/$(ENGINE).v: $(ENGINE_RESULTS)/3_place.odb tools/targets_prepare.tcl
	mkdir -p $(dir $@)
	TARGETS_LIBS='$(KIT_SLOW_LIBS) $(ENGINE_MACRO_LIBS)' TARGETS_DATABASE=$(abspath $<) \
	TARGETS_SPEF=$(abspath $(@:.v=.spef)) TARGETS_NETLIST=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) tools/targets_timer.sh tools/targets_prepare.tcl $(@:.v=.log)

$(TARGETS_PLACED)/$(TOP).v: $(TOP_RESULTS)/3_place.odb tools/targets_prepare.tcl
	mkdir -p $(dir $@)
	TARGETS_LIBS='$(KIT_SLOW_LIBS) $(TOP_MACRO_LIBS)' TARGETS_DATABASE=$(abspath $<) \
	TARGETS_SPEF=$(abspath $(@:.v=.spef)) TARGETS_NETLIST=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) tools/targets_timer.sh tools/targets_prepare.tcl $(@:.v=.log)

$(TARGETS_PLACED)/%.spef: $(TARGETS_PLACED)/%.v
	test -s $@

# Files of each level
ifeq ($(TARGETS_ENGINE_STAGE),signoff)
TARGETS_ENGINE_LAYOUT ?= $(TARGETS_ENGINE_SIGNOFF)/layout/final.def
TARGETS_ENGINE_NETLIST ?= $(TARGETS_ENGINE_SIGNOFF)/layout/final.v
TARGETS_ENGINE_SPEF_SLOW ?= $(TARGETS_ENGINE_SIGNOFF)/parasitics/SS.spef
TARGETS_ENGINE_SPEF_FAST ?= $(TARGETS_ENGINE_SIGNOFF)/parasitics/FF.spef
TARGETS_ENGINE_SPEF_TYPICAL ?= $(TARGETS_ENGINE_SIGNOFF)/parasitics/TT.spef
else ifeq ($(TARGETS_ENGINE_STAGE),routed)
TARGETS_ENGINE_LAYOUT ?= $(ENGINE_RESULTS)/6_final.def
TARGETS_ENGINE_NETLIST ?= $(ENGINE_RESULTS)/6_final.v
TARGETS_ENGINE_SPEF_SLOW ?= $(ENGINE_RESULTS)/6_final.spef
TARGETS_ENGINE_SPEF_FAST ?= $(ENGINE_RESULTS)/6_final.spef
TARGETS_ENGINE_SPEF_TYPICAL ?= $(ENGINE_RESULTS)/6_final.spef
else
TARGETS_ENGINE_LAYOUT ?= $(ENGINE_BUILD)/$(ENGINE)_placed.def
TARGETS_ENGINE_NETLIST ?= $(TARGETS_PLACED)/$(ENGINE).v
TARGETS_ENGINE_SPEF_SLOW ?= $(TARGETS_PLACED)/$(ENGINE).spef
TARGETS_ENGINE_SPEF_FAST ?= $(TARGETS_PLACED)/$(ENGINE).spef
TARGETS_ENGINE_SPEF_TYPICAL ?= $(TARGETS_PLACED)/$(ENGINE).spef
endif

ifeq ($(TARGETS_TOP_STAGE),signoff)
TARGETS_TOP_LAYOUT ?= $(TARGETS_TOP_SIGNOFF)/layout/final.def
TARGETS_TOP_NETLIST ?= $(TARGETS_TOP_SIGNOFF)/layout/final.v
TARGETS_TOP_SPEF_SLOW ?= $(TARGETS_TOP_SIGNOFF)/parasitics/SS.spef
TARGETS_TOP_SPEF_FAST ?= $(TARGETS_TOP_SIGNOFF)/parasitics/FF.spef
TARGETS_TOP_SPEF_TYPICAL ?= $(TARGETS_TOP_SIGNOFF)/parasitics/TT.spef
else ifeq ($(TARGETS_TOP_STAGE),routed)
TARGETS_TOP_LAYOUT ?= $(TOP_RESULTS)/6_final.def
TARGETS_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
TARGETS_TOP_SPEF_SLOW ?= $(TOP_RESULTS)/6_final.spef
TARGETS_TOP_SPEF_FAST ?= $(TOP_RESULTS)/6_final.spef
TARGETS_TOP_SPEF_TYPICAL ?= $(TOP_RESULTS)/6_final.spef
else
TARGETS_TOP_LAYOUT ?= $(TOP_BUILD)/$(TOP)_placed.def
TARGETS_TOP_NETLIST ?= $(TARGETS_PLACED)/$(TOP).v
TARGETS_TOP_SPEF_SLOW ?= $(TARGETS_PLACED)/$(TOP).spef
TARGETS_TOP_SPEF_FAST ?= $(TARGETS_PLACED)/$(TOP).spef
TARGETS_TOP_SPEF_TYPICAL ?= $(TARGETS_PLACED)/$(TOP).spef
endif

# Clocks are propagated only once both levels have their trees.
TARGETS_CLOCKS ?= $(if $(filter placed,$(TARGETS_ENGINE_STAGE) $(TARGETS_TOP_STAGE)),ideal,propagated)
TARGETS_ENGINE_CLOCKS ?= $(if $(filter placed,$(TARGETS_ENGINE_STAGE)),ideal,propagated)

# Threshold-voltage share
.PHONY: slvt-share
slvt-share:
	python3 scripts/slvt_share.py --limit $(TARGETS_SLVT_LIMIT) --instances $(ENGINE)=4 \
		--level $(ENGINE)=$(TARGETS_ENGINE_LAYOUT) --level $(TOP)=$(TARGETS_TOP_LAYOUT)

.PHONY: test-slvt-share
test-slvt-share:
	tests/slvt_share/run.sh

# SRAM clocks in the idle window
# The activity is the idle-power check's, so run that check first.
.PHONY: sram-idle-clock
sram-idle-clock:
	python3 scripts/sram_idle_clock.py --saif $(TARGETS_BUILD)/idle_power_block/idle.saif --macros 24

.PHONY: test-sram-idle-clock
test-sram-idle-clock:
	tests/sram_idle_clock/run.sh

# Hold buffers
.PHONY: hold-buffers
hold-buffers: $(TARGETS_ENGINE_LAYOUT) $(TARGETS_TOP_LAYOUT)
	python3 scripts/hold_buffers.py --level $(ENGINE)=$(TARGETS_ENGINE_LAYOUT):$(TARGETS_HOLD_ENGINE_LIMIT) \
		--level $(TOP)=$(TARGETS_TOP_LAYOUT):$(TARGETS_HOLD_TOP_LIMIT)

.PHONY: test-hold-buffers
test-hold-buffers:
	tests/hold_buffers/run.sh

# Idle power
.PHONY: idle-power
idle-power: $(TARGETS_TOP_NETLIST) $(TARGETS_ENGINE_NETLIST) $(TARGETS_TOP_SPEF_TYPICAL) $(TARGETS_ENGINE_SPEF_TYPICAL)
	THREADS=$(THREADS) python3 scripts/idle_power.py --level block --limit $(TARGETS_IDLE_LIMIT) \
		--netlist $(TARGETS_TOP_NETLIST) --netlist $(TARGETS_ENGINE_NETLIST) \
		--spef top=$(TARGETS_TOP_SPEF_TYPICAL) \
		$(foreach engine,$(TARGETS_ENGINES),--spef $(engine)=$(TARGETS_ENGINE_SPEF_TYPICAL)) \
		--libs '$(TARGETS_TYPICAL_LIBS)' --clocks $(TARGETS_CLOCKS) --work $(TARGETS_BUILD)/idle_power_block

# The same at the 1.1 GHz grade, both simulations and the power at 909 ps
.PHONY: idle-power-1100
idle-power-1100: $(TARGETS_TOP_NETLIST) $(TARGETS_ENGINE_NETLIST) $(TARGETS_TOP_SPEF_TYPICAL) $(TARGETS_ENGINE_SPEF_TYPICAL)
	THREADS=$(THREADS) python3 scripts/idle_power.py --level block --limit $(TARGETS_IDLE_LIMIT) \
		--netlist $(TARGETS_TOP_NETLIST) --netlist $(TARGETS_ENGINE_NETLIST) \
		--spef top=$(TARGETS_TOP_SPEF_TYPICAL) \
		$(foreach engine,$(TARGETS_ENGINES),--spef $(engine)=$(TARGETS_ENGINE_SPEF_TYPICAL)) \
		--libs '$(TARGETS_TYPICAL_LIBS)' --clocks $(TARGETS_CLOCKS) --period-ns 0.909 --sdc sdc/$(TOP)_func_1100.sdc \
		--work $(TARGETS_BUILD)/idle_power_block_1100

.PHONY: idle-power-engine
idle-power-engine: $(TARGETS_ENGINE_NETLIST) $(TARGETS_ENGINE_SPEF_TYPICAL)
	THREADS=$(THREADS) python3 scripts/idle_power.py --level engine --limit $(TARGETS_IDLE_LIMIT) \
		--netlist $(TARGETS_ENGINE_NETLIST) --spef top=$(TARGETS_ENGINE_SPEF_TYPICAL) \
		--libs '$(TARGETS_TYPICAL_LIBS)' --clocks $(TARGETS_ENGINE_CLOCKS) --work $(TARGETS_BUILD)/idle_power_engine

.PHONY: test-idle-power
test-idle-power: $(TARGETS_ENGINE_NETLIST) $(TARGETS_ENGINE_SPEF_TYPICAL)
	THREADS=$(THREADS) tests/idle_power/run.sh $(TARGETS_ENGINE_NETLIST) $(TARGETS_ENGINE_SPEF_TYPICAL) '$(TARGETS_TYPICAL_LIBS)'

# Flat timing
TARGETS_FLAT_INPUTS = $(TARGETS_TOP_NETLIST) $(TARGETS_ENGINE_NETLIST) $(TARGETS_TOP_SPEF_SLOW) $(TARGETS_TOP_SPEF_FAST) \
	$(TARGETS_ENGINE_SPEF_SLOW) $(TARGETS_ENGINE_SPEF_FAST)
TARGETS_FLAT_ARGUMENTS = --top-netlist $(TARGETS_TOP_NETLIST) --engine-netlist $(TARGETS_ENGINE_NETLIST) \
	--top-spef slow=$(TARGETS_TOP_SPEF_SLOW) --top-spef fast=$(TARGETS_TOP_SPEF_FAST) \
	--engine-spef slow=$(TARGETS_ENGINE_SPEF_SLOW) --engine-spef fast=$(TARGETS_ENGINE_SPEF_FAST) \
	--engines '$(TARGETS_ENGINES)' --slow-libs '$(TARGETS_SLOW_LIBS)' --fast-libs '$(TARGETS_FAST_LIBS)'

.PHONY: flat-timing
flat-timing: $(TARGETS_FLAT_INPUTS)
	THREADS=$(THREADS) python3 scripts/flat_timing.py $(TARGETS_FLAT_ARGUMENTS) --clocks $(TARGETS_CLOCKS) \
		--sdc func=sdc/$(TOP)_func.sdc --sdc func_1100=sdc/$(TOP)_func_1100.sdc --sdc shift=$(TOP_SDC_SHIFT) \
		--work $(TARGETS_BUILD)/flat_timing

.PHONY: test-flat-timing
test-flat-timing: $(TARGETS_FLAT_INPUTS)
	THREADS=$(THREADS) tests/flat_timing/run.sh $(TARGETS_FLAT_ARGUMENTS)

# All three
.PHONY: targets test-targets
targets: slvt-share idle-power flat-timing
test-targets: test-slvt-share test-idle-power test-flat-timing

# Clock insertion delay at each level of the flat block, at SS, TT and FF, from the same files as the
# targets (sign-off, else routed); with the routed flow's files every corner reads one extraction.
LATENCY_WORK ?= $(TARGETS_BUILD)/clock_latency
LATENCY_SDC ?= $(TOP_SDC)

.PHONY: clock-latency
clock-latency: tools/clock_latency.tcl
	mkdir -p $(LATENCY_WORK)
	status=0; \
	for corner in SS TT FF; do \
		case $$corner in SS) libs='$(TARGETS_SLOW_LIBS)'; top='$(TARGETS_TOP_SPEF_SLOW)'; engine='$(TARGETS_ENGINE_SPEF_SLOW)';; \
			TT) libs='$(TARGETS_TYPICAL_LIBS)'; top='$(TARGETS_TOP_SPEF_TYPICAL)'; engine='$(TARGETS_ENGINE_SPEF_TYPICAL)';; \
			FF) libs='$(TARGETS_FAST_LIBS)'; top='$(TARGETS_TOP_SPEF_FAST)'; engine='$(TARGETS_ENGINE_SPEF_FAST)';; esac; \
		TARGETS_LIBS="$$libs" TARGETS_TOP_NETLIST=$(abspath $(TARGETS_TOP_NETLIST)) \
		TARGETS_ENGINE_NETLIST=$(abspath $(TARGETS_ENGINE_NETLIST)) TARGETS_TOP=$(TOP) \
		TARGETS_TOP_SPEF=$$(realpath $$top) TARGETS_ENGINE_SPEF=$$(realpath $$engine) TARGETS_ENGINES='$(TARGETS_ENGINES)' \
		TARGETS_SDC=$(abspath $(LATENCY_SDC)) TARGETS_CORNER=$$corner TARGETS_REPORT=$(abspath $(LATENCY_WORK))/latency_$$corner.txt \
		THREADS=$(THREADS) tools/targets_timer.sh tools/clock_latency.tcl $(LATENCY_WORK)/latency_$$corner.log & \
	done; \
	for corner in SS TT FF; do wait -n || status=1; done; \
	test $$status -eq 0
	for corner in SS TT FF; do grep -q '^# end ' $(LATENCY_WORK)/latency_$$corner.txt; done
	cat $(LATENCY_WORK)/latency_SS.txt $(LATENCY_WORK)/latency_TT.txt $(LATENCY_WORK)/latency_FF.txt | grep -v '^#'

# Power and clock breakdown
# The power of each instance in the idle and workload windows and the clock arrival at each level of
# the tree, read from the ECO sign-off files and the activity of the ECO tree's idle-power check, as
# eco-targets points the targets at them. Set BREAKDOWN_BUILD to another build folder, such as a
# release's, BREAKDOWN_SDC to the constraints it was built with, and BREAKDOWN_WORK to where the
# reports go.
BREAKDOWN_BUILD ?= $(BUILD)
BREAKDOWN_TOP_SIGNOFF ?= $(BREAKDOWN_BUILD)/signoff/$(TOP)_eco
BREAKDOWN_ENGINE_SIGNOFF ?= $(BREAKDOWN_BUILD)/signoff/$(ENGINE)_eco
BREAKDOWN_ACTIVITY ?= $(BREAKDOWN_BUILD)/targets_eco/idle_power_block
BREAKDOWN_WORK ?= $(BUILD)/targets_eco/power_breakdown
BREAKDOWN_LABEL ?=
BREAKDOWN_SDC ?= $(TOP_SDC)
BREAKDOWN_CORNER_LIBS = --libs SS='$(TARGETS_SLOW_LIBS)' --libs TT='$(TARGETS_TYPICAL_LIBS)' --libs FF='$(TARGETS_FAST_LIBS)'

# The top synthesized without the bound on rst_n, which tells the registers whose gates that bound
# keeps out. Set BREAKDOWN_UNBOUND_SYNTH to such a netlist made before.
BREAKDOWN_UNBOUND_DIR := $(BUILD)/power_breakdown/unbound_synth
BREAKDOWN_UNBOUND_SYNTH ?= $(BREAKDOWN_UNBOUND_DIR)/$(TOP).v
BREAKDOWN_RESET_BOUND := set_max_delay -ignore_clock_latency -from [get_ports rst_n]

$(BREAKDOWN_UNBOUND_DIR)/$(TOP)_func.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	grep -v -F -e '$(BREAKDOWN_RESET_BOUND)' $< > $@.new
	test $$(( $$(wc -l < $<) - $$(wc -l < $@.new) )) -eq 1
	mv $@.new $@

$(BREAKDOWN_UNBOUND_DIR)/$(TOP).v: $(BREAKDOWN_UNBOUND_DIR)/$(TOP)_func.sdc $(TOP_BUILD)/sources.f $(TOP_SOURCES) \
		$(SYNTH_SCRIPT) $(TOP_ENGINE_LIBS)
	$(call synthesize,$(TOP),$(TOP_BUILD)/sources.f,$<,$(BREAKDOWN_UNBOUND_DIR),$(TOP_MACRO_LIBS),$(TOP_BLACKBOXES),)

.PHONY: power-breakdown
power-breakdown: $(BREAKDOWN_UNBOUND_SYNTH)
	THREADS=$(THREADS) python3 scripts/power_breakdown.py \
		--top-netlist $(BREAKDOWN_TOP_SIGNOFF)/layout/final.v --engine-netlist $(BREAKDOWN_ENGINE_SIGNOFF)/layout/final.v \
		$(foreach corner,SS TT FF,--top-spef $(corner)=$(BREAKDOWN_TOP_SIGNOFF)/parasitics/$(corner).spef \
			--engine-spef $(corner)=$(BREAKDOWN_ENGINE_SIGNOFF)/parasitics/$(corner).spef) \
		$(BREAKDOWN_CORNER_LIBS) --saif idle=$(BREAKDOWN_ACTIVITY)/idle.saif \
		--saif workload=$(BREAKDOWN_ACTIVITY)/workload.saif --sdc $(BREAKDOWN_SDC) \
		--unbound-synth $(BREAKDOWN_UNBOUND_SYNTH) --engines '$(TARGETS_ENGINES)' \
		--label '$(BREAKDOWN_LABEL)' --work $(BREAKDOWN_WORK)

.PHONY: test-power-breakdown
test-power-breakdown:
	tests/power_breakdown/run.sh
