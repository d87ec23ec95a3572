# Outline and pins of each level's hand-off LEF against release 1.0's
# The tables were written by scripts/lef_pins.py from release 1.0's hand-off LEFs (commit a970ea7).
# Obstructions are not compared; supply pins are, and are reported apart.

LEF_CHECK_TABLES := tests/cases/lef
LEF_CHECK_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: help-lef-check
help-lef-check:
	@echo "Outline and pins of the hand-off LEFs against release 1.0's ($(LEF_CHECK_TABLES)/*.pins):"
	@echo "  lef-check       $(HANDOFF_ENGINE)/$(ENGINE).lef and $(HANDOFF_TOP)/$(TOP).lef against the tables:"
	@echo "                  outline, pin names, direction, use, layers and shapes, supply pins apart"
	@echo "  test-lef-check  LEFs written from the tables, which must pass, with one pin moved by a track,"
	@echo "                  which must fail and name it, and unreadable input, which must give exit 2"

.PHONY: lef-check
lef-check: $(HANDOFF_ENGINE)/$(ENGINE).lef $(HANDOFF_TOP)/$(TOP).lef
	engine=0; top=0; \
	python3 scripts/lef_pins.py compare $(HANDOFF_ENGINE)/$(ENGINE).lef $(ENGINE) $(LEF_CHECK_TABLES)/$(ENGINE).pins || engine=$$?; \
	python3 scripts/lef_pins.py compare $(HANDOFF_TOP)/$(TOP).lef $(TOP) $(LEF_CHECK_TABLES)/$(TOP).pins || top=$$?; \
	echo "lef-check: engine exit $$engine, top exit $$top"; \
	test $$engine -eq 0 -a $$top -eq 0

.PHONY: test-lef-check
test-lef-check:
	tests/lef_check_bad/run.sh $(LEF_CHECK_TECH_LEF)
