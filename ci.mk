# Continuous integration

CI_LOG := $(BUILD)/ci

# Model self-test and generated cases
.PHONY: model-test
model-test:
	python3 model/test_model.py

.PHONY: cases-check
cases-check:
	rm -rf $(BUILD)/cases_check
	mkdir -p $(BUILD)/cases_check
	python3 model/gen_cases.py --out $(BUILD)/cases_check
	diff -r -q tests/cases/engine $(BUILD)/cases_check/engine
	diff -r -q tests/cases/block $(BUILD)/cases_check/block

# Proof of the output arbiter, and the same proof on a copy that must fail
.PHONY: arbiter-proof
arbiter-proof:
	tests/arbiter/run.sh proof

.PHONY: test-arbiter-proof
test-arbiter-proof:
	tests/arbiter/run.sh mutant

# Documents build without warnings
.PHONY: docs-check
docs-check:
	for document in doc/*.rst README.rst runs/*.rst eco/README.rst; do \
		echo "checking $$document"; \
		python3 -m docutils --halt=warning $$document /dev/null; \
	done

# Sign-off of the function at both levels
# Coverage joins at RTL freeze
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

# The two levels run side by side, 7 cores each, to keep CI within 20 minutes.
CI_JOBS ?= 4

.PHONY: signoff-function
signoff-function:
	signoff run signoff/tile_engine.toml --only $(SIGNOFF_FUNCTION) -j $(CI_JOBS) --out $(BUILD)/signoff/ci_tile_engine & \
	engine=$$!; \
	signoff run signoff/leiria_ec.toml --only $(SIGNOFF_FUNCTION) -j $(CI_JOBS) --out $(BUILD)/signoff/ci_leiria_ec; \
	top=$$?; \
	wait $$engine; engine=$$?; \
	echo "signoff-function: engine exit $$engine, top exit $$top"; \
	test $$engine -eq 0 -a $$top -eq 0

# Lock, design and bench of the 1.1 GHz grade's configurations, both levels side by side
SIGNOFF_FUNCTION_1100 ?= lock,design,bench

.PHONY: signoff-function-1100
signoff-function-1100:
	signoff run signoff/tile_engine_1100.toml --only $(SIGNOFF_FUNCTION_1100) -j $(CI_JOBS) --out $(BUILD)/signoff/ci_tile_engine_1100 & \
	engine=$$!; \
	signoff run signoff/leiria_ec_1100.toml --only $(SIGNOFF_FUNCTION_1100) -j $(CI_JOBS) --out $(BUILD)/signoff/ci_leiria_ec_1100; \
	top=$$?; \
	wait $$engine; engine=$$?; \
	echo "signoff-function-1100: engine exit $$engine, top exit $$top"; \
	test $$engine -eq 0 -a $$top -eq 0

# The 1.1 GHz grade's design descriptions against their generator, and a changed one, which must fail
.PHONY: designs-check
designs-check:
	python3 scripts/grade_designs.py --check

.PHONY: test-designs-check
test-designs-check:
	rm -rf $(BUILD)/designs_check
	mkdir -p $(BUILD)/designs_check
	cp -r designs $(BUILD)/designs_check/
	sed -i 's/0\.909/0.910/' $(BUILD)/designs_check/designs/tile_engine_1100.json
	if python3 scripts/grade_designs.py --check --root $(BUILD)/designs_check; then \
		echo "test-designs-check: a changed description passed"; exit 1; \
	fi
	echo "test-designs-check: the changed description failed, as it must"

# Every step, with a count of passes and failures
# Lanes, parted by "::", run side by side. The engine and top layout steps share one lane,
# because they build the same files, and each sign-off lane writes its own folders.
CI_STEPS ?= signoff-function :: signoff-function-1100 :: eco-function test-eco-tree :: \
	ci test-check-floorplan top-early test-check-top-floorplan scan-sim test-scan-sim :: \
	model-test cases-check designs-check test-designs-check docs-check arbiter-proof test-arbiter-proof \
	reset-sim test-reset-sim test-lef-check test-hold-buffers test-sram-idle-clock test-power-breakdown \
	test-spare-report test-mask-diff

.PHONY: ci-all
ci-all:
	scripts/ci_steps.sh $(CI_STEPS)

# Whole sign-off of both levels and their ECOs from the sources, at both grades, then the project's own checks
# The layouts are built first. The engines then sign off before the tops, because the top's levels
# check reads the engine's report. Each pass runs a level beside its ECO, which signs off from its own
# tree, so two runs never write one figures file. SIGNOFF_RELEASE=1 judges the release bars, which
# compare the figures with those recorded by an earlier run with SIGNOFF_RECORD=1.
SIGNOFF_OWN_CHECKS ?= arbiter-proof check-floorplan top-check-floorplan slvt-share idle-power idle-power-1100 sram-idle-clock flat-timing hold-buffers \
	reset-sim reset-sim-netlist scan-sim top-equiv test-top-equiv eco-engine-equiv eco-top-equiv eco-targets views lef-check \
	spare-report eco-spare-report eco-masks

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory $(ENGINE_BUILD)/gds.done $(TOP_BUILD)/gds.done engine-views \
		$(ECO_BUILD)/tree.done $(ENGINE_ECO_BUILD)/layout.done $(TOP_ECO_BUILD)/layout.done $(ENGINE_ECO_VIEW_FILES)
	$(MAKE) --no-print-directory -j2 engine-signoff eco-engine-signoff ECO_RECORD_MERGE=
	$(MAKE) --no-print-directory -j2 engine-signoff-1100 eco-engine-signoff-1100 ECO_RECORD_MERGE=
	$(MAKE) --no-print-directory -j2 top-signoff eco-top-signoff ECO_RECORD_MERGE=
	$(MAKE) --no-print-directory -j2 top-signoff-1100 eco-top-signoff-1100 ECO_RECORD_MERGE=
	$(if $(SIGNOFF_RECORD),$(MAKE) --no-print-directory eco-merge-records)
	scripts/ci_steps.sh $(SIGNOFF_OWN_CHECKS)

# Picture of the routed top
.PHONY: picture
picture: $(TOP_BUILD)/gds.done
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(ENGINE_BUILD)/views/$(ENGINE).lef" \
	PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_RESOLUTION=0.5 PICTURE_PNG=runs/leiria_ec_layout.png \
	$(VIEW_EXE) -exit -no_init scripts/layout_picture.tcl
