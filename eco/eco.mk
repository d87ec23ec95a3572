# Late ECOs

ECO_BUILD := $(BUILD)/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_PATCHES := eco/disable_cdf_update_rtl.patch eco/disable_cdf_update_tests.patch
ECO_CONFIGS := tile_engine_eco leiria_ec_eco
ECO_CONFIGS_1100 := tile_engine_eco_1100 leiria_ec_eco_1100
ECO_LIMITS := $(wildcard signoff/*.limits.toml)

.PHONY: help-eco
help-eco:
	@echo "Targets of the late ECOs:"
	@echo "  eco-tree        the tracked files of HEAD with the ECO patches applied ($(ECO_TREE))"
	@echo "  eco-function    lock, design and bench of the ECO sign-off configurations of both grades, in the ECO tree"
	@echo "  test-eco-tree   the ECO tree from a patch that does not apply, and from one that changes"
	@echo "                  a limits file, each of which must fail"

# Content of HEAD and of the patches
$(eval $(call text_stamp,$(ECO_BUILD)/stamps/head,$(shell git rev-parse HEAD^{tree} 2>/dev/null)))
$(eval $(call stage_stamp,$(ECO_BUILD)/stamps/tree,$(ECO_PATCHES) $(ECO_LIMITS) $(ECO_BUILD)/stamps/head))

# Patched copy of the repository
# The patches apply without fuzz, so that a patch made on an older main fails
# here instead of landing a few lines away from its place. The sign-off's lock check
# finds no lock beside the tree and reports itself not applicable there, so the tree
# fails instead when a limits file differs from the repository's.
$(ECO_BUILD)/tree.done: $(ECO_BUILD)/stamps/tree
	rm -f $@
	rm -rf $(ECO_TREE) $(ECO_TREE).new
	mkdir -p $(ECO_TREE).new
	git archive HEAD | tar -x -C $(ECO_TREE).new
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --quiet --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_TREE).new < $$patch || exit 1; \
	done
	python3 scripts/grade_designs.py --root $(ECO_TREE).new
	for limits in $(ECO_LIMITS); do \
		cmp $$limits $(ECO_TREE).new/$$limits || { echo "eco-tree: $$limits differs from the repository's"; exit 1; }; \
	done
	mv $(ECO_TREE).new $(ECO_TREE)
	touch $@

.PHONY: eco-tree
eco-tree: $(ECO_BUILD)/tree.done

# Function of the ECO configurations, run from the tree, both levels side by side, one grade after the other
.PHONY: eco-function
eco-function: $(ECO_BUILD)/tree.done
	status=0; \
	for grade in '$(ECO_CONFIGS)' '$(ECO_CONFIGS_1100)'; do \
		for config in $$grade; do \
			(cd $(ECO_TREE) && signoff run signoff/$$config.toml --only lock,design,bench -j $(CI_JOBS) \
				--out $(abspath $(BUILD))/signoff/eco_function_$$config) & \
		done; \
		for config in $$grade; do wait -n || status=1; done; \
	done; \
	exit $$status

# The ECO tree from a patch that does not apply, which must fail
.PHONY: test-eco-tree
test-eco-tree:
	rm -rf $(ECO_BUILD)/bad
	mkdir -p $(ECO_BUILD)/bad
	sed '0,/^ /s/^ .*/ context that main does not hold/' eco/disable_cdf_update_rtl.patch > $(ECO_BUILD)/bad/bad.patch
	if $(MAKE) --no-print-directory eco-tree ECO_BUILD=$(ECO_BUILD)/bad ECO_PATCHES=$(ECO_BUILD)/bad/bad.patch; then \
		echo "test-eco-tree: the tree was built from a patch that does not apply"; exit 1; \
	fi
	test ! -e $(ECO_BUILD)/bad/tree.done
	echo "test-eco-tree: the bad patch failed the tree, as it must"

	# Change one limit in a patch of its own
	rm -rf $(ECO_BUILD)/limits
	mkdir -p $(ECO_BUILD)/limits/a/signoff $(ECO_BUILD)/limits/b/signoff
	cp signoff/tile_engine.limits.toml $(ECO_BUILD)/limits/a/signoff/
	sed '0,/= *[0-9]/s/= *\([0-9]\)/= 9\1/' signoff/tile_engine.limits.toml > $(ECO_BUILD)/limits/b/signoff/tile_engine.limits.toml
	! cmp -s $(ECO_BUILD)/limits/a/signoff/tile_engine.limits.toml $(ECO_BUILD)/limits/b/signoff/tile_engine.limits.toml
	cd $(ECO_BUILD)/limits && diff -u a/signoff/tile_engine.limits.toml b/signoff/tile_engine.limits.toml > limits.patch || test $$? -eq 1
	if $(MAKE) --no-print-directory eco-tree ECO_BUILD=$(ECO_BUILD)/limits \
		ECO_PATCHES="$(ECO_PATCHES) $(ECO_BUILD)/limits/limits.patch"; then \
		echo "test-eco-tree: the tree was built with a changed limits file"; exit 1; \
	fi
	test ! -e $(ECO_BUILD)/limits/tree.done
	echo "test-eco-tree: the changed limits file failed the tree, as it must"
