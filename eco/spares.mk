# Spare-cell modules and ECO mask layers

SPARES_BUILD := $(BUILD)/spares
SPARE_REPORT_DISTANCE ?= 20
ECO_HELD_LAYERS ?=
MASK_DIFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# LEFs of each level
SPARE_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_ENGINE_LEFS := $(SPARE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SPARE_TOP_LEFS := $(SPARE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(ENGINE_BUILD)/views/$(ENGINE).lef

.PHONY: help-spares
help-spares:
	@echo "Spare-cell modules and the ECO's mask layers (json in $(SPARES_BUILD)):"
	@echo "  spare-report       modules, spares by kind, share and register distance of both frozen levels;"
	@echo "                     fails on a module that is not complete or a register farther than"
	@echo "                     SPARE_REPORT_DISTANCE ($(SPARE_REPORT_DISTANCE) um) from every complete module"
	@echo "  eco-spare-report   the same figures of both ECO layouts, as a report only"
	@echo "  eco-masks          frozen against ECO GDS of each level, layer by layer; fails if a layer"
	@echo "                     of ECO_HELD_LAYERS (names or numbers, comma separated) differs"
	@echo "  test-spare-report  small levels: good, a far register and a used spare, unreadable input"
	@echo "  test-mask-diff     two small GDS files that differ on one layer, held layers, unreadable input"
	@echo "  spare-pictures     SVG of each ECO layout with its modules, complete or used (SPARE_PICTURE_PREFIX)"

# Frozen levels
.PHONY: spare-report
spare-report:
	mkdir -p $(SPARES_BUILD)
	engine=0; top=0; \
	python3 scripts/spare_report.py --def $(ENGINE_RESULTS)/6_final.def $(addprefix --lef ,$(SPARE_ENGINE_LEFS)) \
		--require-complete --max-distance $(SPARE_REPORT_DISTANCE) --json $(SPARES_BUILD)/$(ENGINE).json || engine=$$?; \
	python3 scripts/spare_report.py --def $(TOP_RESULTS)/6_final.def $(addprefix --lef ,$(SPARE_TOP_LEFS)) \
		--require-complete --max-distance $(SPARE_REPORT_DISTANCE) --json $(SPARES_BUILD)/$(TOP).json || top=$$?; \
	echo "spare-report: engine exit $$engine, top exit $$top"; \
	test $$engine -eq 0 -a $$top -eq 0

# ECO layouts
.PHONY: eco-spare-report
eco-spare-report:
	mkdir -p $(SPARES_BUILD)
	engine=0; top=0; \
	python3 scripts/spare_report.py --def $(ENGINE_ECO_OUTPUT).def $(addprefix --lef ,$(SPARE_ENGINE_LEFS)) \
		--json $(SPARES_BUILD)/$(ENGINE)_eco.json || engine=$$?; \
	python3 scripts/spare_report.py --def $(TOP_ECO_OUTPUT).def $(addprefix --lef ,$(SPARE_TOP_LEFS)) \
		--json $(SPARES_BUILD)/$(TOP)_eco.json || top=$$?; \
	echo "eco-spare-report: engine exit $$engine, top exit $$top"; \
	test $$engine -eq 0 -a $$top -eq 0

# Mask layers that the ECO changes
.PHONY: eco-masks
eco-masks:
	mkdir -p $(SPARES_BUILD)
	engine=0; top=0; \
	$(MASK_DIFF_PYTHON) scripts/mask_diff.py $(ENGINE_RESULTS)/6_final.gds $(ENGINE_ECO_OUTPUT).gds --top $(ENGINE) \
		--threads $(THREADS) $(if $(strip $(ECO_HELD_LAYERS)),--held $(ECO_HELD_LAYERS)) \
		--json $(SPARES_BUILD)/$(ENGINE)_masks.json || engine=$$?; \
	$(MASK_DIFF_PYTHON) scripts/mask_diff.py $(TOP_RESULTS)/6_final.gds $(TOP_ECO_OUTPUT).gds --top $(TOP) \
		--threads $(THREADS) $(if $(strip $(ECO_HELD_LAYERS)),--held $(ECO_HELD_LAYERS)) \
		--json $(SPARES_BUILD)/$(TOP)_masks.json || top=$$?; \
	echo "eco-masks: engine exit $$engine, top exit $$top"; \
	test $$engine -eq 0 -a $$top -eq 0

# Checks of the two scripts
.PHONY: test-spare-report
test-spare-report:
	tests/spare_report/run.sh

.PHONY: test-mask-diff
test-mask-diff:
	PYTHON_EXE=$(MASK_DIFF_PYTHON) tests/mask_diff/run.sh

# Pictures of the ECO layouts with their spare modules, for the run records
SPARE_PICTURE_PREFIX ?= runs/spares

.PHONY: spare-pictures
spare-pictures:
	python3 scripts/spare_picture.py --def $(ENGINE_ECO_OUTPUT).def $(addprefix --lef ,$(SPARE_ENGINE_LEFS)) \
		--title "tile_engine, ECO layout" --svg $(SPARE_PICTURE_PREFIX)_$(ENGINE).svg
	python3 scripts/spare_picture.py --def $(TOP_ECO_OUTPUT).def $(addprefix --lef ,$(SPARE_TOP_LEFS)) \
		--title "leiria_ec, ECO layout" --svg $(SPARE_PICTURE_PREFIX)_$(TOP).svg
