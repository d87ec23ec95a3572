# Equivalence of the top level

TOP_EQUIV_BUILD ?= $(BUILD)/equiv/$(TOP)
TOP_EQUIV_WORK = $(TOP_EQUIV_BUILD)/flow
TOP_EQUIV_DATABASE ?= $(TOP_RESULTS)/6_final.odb
TOP_EQUIV_LIBS = $(KIT_SLOW_LIBS) $(TOP_MACRO_LIBS)

# Work folders of the proofs
# The checker refuses a path through a link, and build is often one, so the shell resolves the
# path as each line runs. Make's realpath would be empty before the folder exists.
top_equiv_folder = $$(realpath -m $(TOP_EQUIV_BUILD))/$(1)

# Job settings of every top proof
# The control rule is off because the top has two clocks (clk, hclk) and four gated engine
# clocks. Under the rule the checker refuses the synthesized netlist at once and cannot use the
# synthesis stages on the routed one, whose search then finds no relation between the registers
# within its budget. Plain controls bring back part of the rule: every clock of the netlist must
# come from one clock input through buffers, inverters and clock gates, and every clear from one
# input or synchronizer. Glitches and the clk to hclk crossings are still not checked.
TOP_EQUIV_SETTINGS := unset_registers:chosen_after_reset clock_gates:as_enables control_rule:off controls:plain

# Prove a top netlist equal to the RTL
# The engines and SRAMs are compared at their pins. The scan outputs leave both designs, because
# chains 16 to 19 exist only in the layout, and scan_en is held low.
#   $(1) source list file  $(2) netlist  $(3) work folder (real path, no link)
#   $(4) Liberty files, standard cells, SRAMs and engine  $(5) synthesis stages folder
define top_equivalence
	@echo "top equivalence: $(2) against the RTL of $(1), in $(3)"
	$(call equivalence,$(TOP),$(1),$(2),$(3),$(4),$(5),scan_en:0,scan_out,clk hclk,rst_n:0 hresetn:0,$(TOP_EQUIV_SETTINGS))
endef

.PHONY: help-equiv-top
help-equiv-top:
	@echo "Equivalence of the top level, engines at their pins:"
	@echo "  top-equiv-synth  the synthesized netlist against the RTL"
	@echo "  top-equiv        the netlist of the routed database against the RTL"
	@echo "  test-top-equiv   the routed netlist with one output inverted, which must fail"
	@echo "  Set TOP_EQUIV_DATABASE to prove another routed database, TOP_EQUIV_BUILD for the work folder."

# Source list
$(TOP_EQUIV_BUILD)/sources.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(TOP_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Netlist of the routed database
# The database is copied, so that the flow's run target writes only in this folder.
ifeq ($(abspath $(TOP_EQUIV_DATABASE)),$(abspath $(TOP_RESULTS)/6_final.odb))
$(TOP_EQUIV_DATABASE): $(TOP_BUILD)/final.done
endif

$(TOP_EQUIV_BUILD)/$(TOP)_routed.v: export LEIRIA_ENGINE_VIEWS = $(abspath $(TOP_ENGINE_VIEWS))
$(TOP_EQUIV_BUILD)/$(TOP)_routed.v: $(TOP_EQUIV_DATABASE) flow/common/write_netlist.tcl
	rm -rf $(TOP_EQUIV_WORK)
	mkdir -p $(addprefix $(TOP_EQUIV_WORK)/,results logs reports objects)
	cp $(TOP_EQUIV_DATABASE) $(TOP_EQUIV_WORK)/results/6_final.odb
	$(call flow_stage,$(TOP_CONFIG),$(TOP_EQUIV_WORK),run RUN_SCRIPT=$(abspath flow/common/write_netlist.tcl) \
		RUN_LOG_NAME_STEM=write_netlist NETLIST_DATABASE=6_final.odb NETLIST_FILE=$(abspath $@))
	test -s $@

# Synthesized netlist
$(TOP_EQUIV_BUILD)/synth.done: $(TOP_SYNTH)/$(TOP).v $(TOP_EQUIV_BUILD)/sources.f $(TOP_EQUIV_LIBS)
	rm -f $@
	$(call top_equivalence,$(TOP_EQUIV_BUILD)/sources.f,$<,$(call top_equiv_folder,synth),$(TOP_EQUIV_LIBS),$(TOP_SYNTH)/stages)
	touch $@

.PHONY: top-equiv-synth
top-equiv-synth: $(TOP_EQUIV_BUILD)/synth.done

# Routed netlist
$(TOP_EQUIV_BUILD)/routed.done: $(TOP_EQUIV_BUILD)/$(TOP)_routed.v $(TOP_EQUIV_BUILD)/sources.f $(TOP_EQUIV_LIBS)
	rm -f $@
	$(call top_equivalence,$(TOP_EQUIV_BUILD)/sources.f,$<,$(call top_equiv_folder,routed),$(TOP_EQUIV_LIBS),$(TOP_SYNTH)/stages)
	touch $@

.PHONY: top-equiv
top-equiv: $(TOP_EQUIV_BUILD)/routed.done

# Routed netlist with one output inverted
# The buffer in front of one read data bit becomes an inverter, so the proof must end as not
# equivalent (exit 1). An answer of no result (exit 2) fails the test too.
$(TOP_EQUIV_BUILD)/$(TOP)_inverted.v: $(TOP_EQUIV_BUILD)/$(TOP)_routed.v tools/equiv_invert_output.py
	python3 tools/equiv_invert_output.py $< $@ --port 's_ahb_hrdata[10]'

$(TOP_EQUIV_BUILD)/inverted.done: $(TOP_EQUIV_BUILD)/$(TOP)_inverted.v $(TOP_EQUIV_BUILD)/sources.f $(TOP_EQUIV_LIBS)
	rm -f $@
	$(call top_equivalence,$(TOP_EQUIV_BUILD)/sources.f,$<,$(call top_equiv_folder,inverted),$(TOP_EQUIV_LIBS),$(TOP_SYNTH)/stages)
	touch $@

.PHONY: test-top-equiv
test-top-equiv: $(TOP_EQUIV_BUILD)/$(TOP)_inverted.v $(TOP_EQUIV_BUILD)/sources.f
	rm -f $(TOP_EQUIV_BUILD)/inverted.done
	if $(MAKE) --no-print-directory $(TOP_EQUIV_BUILD)/inverted.done; then \
		echo "test-top-equiv: the inverted output passed the proof"; exit 1; \
	fi
	grep -q '"exit_code": *1\b' $(TOP_EQUIV_BUILD)/inverted/report.json || \
		{ echo "test-top-equiv: the proof of the inverted output did not end as not equivalent"; exit 1; }
	echo "test-top-equiv: the inverted output failed the proof, as it must"
