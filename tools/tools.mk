# Tool commands and recipes

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

THREADS ?= 4
PLATFORM ?= asap7
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl

# The router, which takes OpenROAD's Tcl
PNR := laypnr
PNR_EXE := $(shell command -v laypnr)
PNR_SHELL = $(PNR) -exit -no_init -threads $(THREADS)

# The simulator
SIM_EXE := poppy
SIM := $(SIM_EXE) sim
SIM_VERILATE := $(SIM_EXE) verilate

# Equivalence checking
EQUIV := eqcheck
EQUIV_REF := gatesyn ref

# Open tools for pictures and for reading the router's layouts
VIEW_EXE := $(shell command -v openroad)

# Extra arguments of every hold repair
# The router pads registers that already meet the hold aim against crosstalk, which no limit asks
# for: at the top this added about 1,800 buffers after the worst hold slack had met the aim.
export HOLD_REPAIR_ARGS := -hold_missed_only

# Layout flow driven by the router
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# Print the tool versions
define tool_versions
	@$(SYNTH) --version | head -1
	@$(PNR) --version | head -1
	@$(SIM_EXE) --version | head -1
	@$(EQUIV) --version | head -1
endef

# Smallest register set that gets a clock gate, by top module
# A gate's clock pin loads the tree as much as about five register clock pins, and at the top most
# registers hold their value in the idle window, so small sets there cost more clock power than
# they save (run leiria_ec_17).
GATING_MIN_BITS_leiria_ec := 16
GATING_MIN_BITS_DEFAULT := 8

# Synthesize a level
#   $(1) top module  $(2) source list file  $(3) SDC  $(4) output folder
#   $(5) macro Liberty files  $(6) black-box modules  $(7) top parameters (NAME=VALUE)
# Writes $(4)/$(1).v, $(4)/$(1).stat, $(4)/$(1).timing, $(4)/stages/ and $(4)/synth.log.
define synthesize
	mkdir -p $(4)
	rm -rf $(4)/stages $(4)/$(strip $(1)).v
	SYNTH_TOP='$(strip $(1))' SYNTH_SOURCES='$(abspath $(2))' SYNTH_SDC='$(abspath $(3))' \
	SYNTH_OUT='$(abspath $(4))' SYNTH_MACRO_LIBS='$(strip $(5))' SYNTH_BLACKBOXES='$(strip $(6))' \
	SYNTH_PARAMETERS='$(strip $(7))' SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_GATING_MIN_BITS=$(or $(GATING_MIN_BITS_$(strip $(1))),$(GATING_MIN_BITS_DEFAULT)) \
	TMPDIR=/tmp $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(4)/synth.log
	test -s $(4)/$(strip $(1)).v
endef

# Hand a netlist and its SDC to the layout flow and build its first database
#   $(1) flow config.mk  $(2) flow work folder  $(3) netlist  $(4) SDC
define flow_import
	mkdir -p $(2)/results $(2)/logs $(2)/reports $(2)/objects
	cp $(3) $(2)/results/1_2_yosys.v
	cp $(4) $(2)/results/1_2_yosys.sdc
	$(call flow_stage,$(1),$(2),do-1_synth)
endef

# Run stages of the layout flow with its own do- targets
#   $(1) flow config.mk  $(2) flow work folder  $(3) targets
define flow_stage
	$(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
		RESULTS_DIR=$(abspath $(2))/results LOG_DIR=$(abspath $(2))/logs \
		REPORTS_DIR=$(abspath $(2))/reports OBJECTS_DIR=$(abspath $(2))/objects \
		SYNTH_NETLIST_FILES=$(abspath $(2))/results/1_2_yosys.v $(3)
endef

# Run a Tcl script in the router's shell
#   $(1) script  $(2) log file; other inputs go by the environment of the caller
define router_script
	mkdir -p $(dir $(2))
	TMPDIR=/tmp $(PNR_SHELL) $(1) 2>&1 | tee $(2)
endef

# Write a DEF of a router database, for the open tools and sign-off
#   $(1) database  $(2) DEF
define database_to_def
	mkdir -p $(dir $(2))
	printf 'read_db %s\nwrite_def %s\n' $(abspath $(1)) $(abspath $(2)) > $(2).tcl
	TMPDIR=/tmp $(PNR_SHELL) $(2).tcl 2>&1 | tee $(2).log
	test -s $(2)
endef

# Prove a netlist equal to the RTL
#   $(1) top module  $(2) source list file  $(3) netlist  $(4) work folder (real path, no link)
#   $(5) Liberty files, standard cells and macros  $(6) synthesis stages folder or empty
#   $(7) inputs held as NAME:VALUE  $(8) outputs left out of both designs
#   $(9) clock inputs, clk if empty  $(10) reset inputs as NAME:VALUE, held for four cycles,
#   which covers a two-stage reset synchronizer  $(11) further job settings as KEY:VALUE
# Only exit 0 passes. The checker refuses inputs in its working folder and paths through links,
# so it runs in $(4) with its inputs in $(4)/in.
define equivalence
	rm -rf $(4) && mkdir -p $(4)/in
	$(EQUIV_REF) --top $(1) -f $(abspath $(2)) $(foreach lib,$(5),--lib $(lib)) \
		$(foreach port,$(8),--remove-port $(port)) --findings $(4)/in/ref.findings -o $(4)/in/ref.v \
		2>&1 | tee $(4)/ref.log
	python3 $(abspath scripts/remove_ports.py) $(3) $(4)/in/net.v $(1) $(8)
	$(if $(6),cp -r $(6) $(4)/in/stages)
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(strip $(1))'" \
		"verilog_design2_top: '$(strip $(1))'" \
		"liberty_files: [$(subst $(tools_space),$(tools_comma) ,$(foreach lib,$(5),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [$(subst $(tools_space),$(tools_comma) ,$(foreach clock,$(or $(strip $(9)),clk),'$(clock)'))]" \
		"$(if $(7),constants: {$(subst :,: ,$(subst $(tools_space),$(tools_comma) ,$(strip $(7))))})" \
		"$(if $(10),reset: {$(subst :,: ,$(subst $(tools_space),$(tools_comma) ,$(strip $(10))))})" \
		"$(if $(10),reset_cycles: 4)" \
		$(foreach setting,$(11),"$(subst :,: ,$(setting))") \
		"$(if $(6),hints: ['in/stages'])" \
		"threads: $(THREADS)" \
		"budget_wall_s: 3600" \
		"report_json: 'report.json'" \
		"log_file: 'equiv.log'" > $(4)/job.yaml
	cd $(4) && $(EQUIV) --config job.yaml
endef
tools_empty :=
tools_space := $(tools_empty) $(tools_empty)
tools_comma := ,

# Simulate a testbench in four states
#   $(1) file list  $(2) top module  $(3) seed  $(4) log file
define simulate
	mkdir -p $(dir $(4))
	$(SIM) -f $(1) --top $(2) --seed $(3) 2>&1 | tee $(4)
endef

# Clock tree options of the router, for the layout flow's CTS_ARGS
# The router's tree builder spends skew on data paths unless -max_skew bounds it.
#   $(1) largest skew of the tree, in the kit's time unit
pnr_tree_args = -max_skew $(1)
