# Engine boundary budget

BOUNDARY_BUILD ?= $(BUILD)
BOUNDARY_TOP_SIGNOFF ?= $(BOUNDARY_BUILD)/signoff/$(TOP)_eco
BOUNDARY_ENGINE_SIGNOFF ?= $(BOUNDARY_BUILD)/signoff/$(ENGINE)_eco
BOUNDARY_SDC ?= $(TOP_SDC)
BOUNDARY_WORK ?= $(BUILD)/boundary_budget
BOUNDARY_ENGINES ?= u_engine0 u_engine1 u_engine2 u_engine3

.PHONY: help-boundary
help-boundary:
	@echo "Engine boundary budget:"
	@echo "  boundary-budget  earliest arrival at every engine pin, flat at fast and slow in the functional"
	@echo "                   mode, against the engine's mean register clock arrival"
	@echo "                   (now from $(BOUNDARY_TOP_SIGNOFF) and $(BOUNDARY_ENGINE_SIGNOFF))"
	@echo "Set BOUNDARY_BUILD to take another build's sign-off, and BOUNDARY_SDC for other constraints."

# The sign-off files are no prerequisites, so that this never starts a sign-off run.
.PHONY: boundary-budget
boundary-budget: tools/boundary_budget.tcl scripts/boundary_budget.py
	THREADS=$(THREADS) python3 scripts/boundary_budget.py \
		--top-netlist $(BOUNDARY_TOP_SIGNOFF)/layout/final.v \
		--engine-netlist $(BOUNDARY_ENGINE_SIGNOFF)/layout/final.v \
		--top-spef slow=$(BOUNDARY_TOP_SIGNOFF)/parasitics/SS.spef \
		--top-spef fast=$(BOUNDARY_TOP_SIGNOFF)/parasitics/FF.spef \
		--engine-spef slow=$(BOUNDARY_ENGINE_SIGNOFF)/parasitics/SS.spef \
		--engine-spef fast=$(BOUNDARY_ENGINE_SIGNOFF)/parasitics/FF.spef \
		--sdc $(BOUNDARY_SDC) --engines '$(BOUNDARY_ENGINES)' --top $(TOP) --engine $(ENGINE) \
		--slow-libs '$(TARGETS_SLOW_LIBS)' --fast-libs '$(TARGETS_FAST_LIBS)' --work $(BOUNDARY_WORK)
