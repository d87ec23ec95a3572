# Late ECOs

ECO_BUILD := $(BUILD)/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_PATCHES := eco/disable_cdf_update_rtl.patch eco/disable_cdf_update_tests.patch
ECO_CONFIGS := tile_engine_eco leiria_ec_eco

.PHONY: help-eco
help-eco:
	@echo "Targets of the late ECOs:"
	@echo "  eco-tree        the tracked files of HEAD with the ECO patches applied ($(ECO_TREE))"
	@echo "  eco-function    lock, design and bench of both ECO sign-off configurations, in the ECO tree"
	@echo "  test-eco-tree   the ECO tree from a patch that does not apply, which must fail"

# Content of HEAD and of the patches
$(eval $(call text_stamp,$(ECO_BUILD)/stamps/head,$(shell git rev-parse HEAD^{tree} 2>/dev/null)))
$(eval $(call stage_stamp,$(ECO_BUILD)/stamps/tree,$(ECO_PATCHES) $(ECO_BUILD)/stamps/head))

# Patched copy of the repository
# The patches apply without fuzz, so that a patch made on an older main fails
# here instead of landing a few lines away from its place.
$(ECO_BUILD)/tree.done: $(ECO_BUILD)/stamps/tree
	rm -f $@
	rm -rf $(ECO_TREE) $(ECO_TREE).new
	mkdir -p $(ECO_TREE).new
	git archive HEAD | tar -x -C $(ECO_TREE).new
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --quiet --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_TREE).new < $$patch || exit 1; \
	done
	mv $(ECO_TREE).new $(ECO_TREE)
	touch $@

.PHONY: eco-tree
eco-tree: $(ECO_BUILD)/tree.done

# Function of both ECO configurations, run from the tree
.PHONY: eco-function
eco-function: $(ECO_BUILD)/tree.done
	status=0; \
	for config in $(ECO_CONFIGS); do \
		(cd $(ECO_TREE) && signoff run signoff/$$config.toml --only lock,design,bench -j $(CI_JOBS) \
			--out $(abspath $(BUILD))/signoff/eco_function_$$config) & \
	done; \
	for config in $(ECO_CONFIGS); do wait -n || status=1; done; \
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
