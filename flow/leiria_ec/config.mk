# Leiria-EC top layout settings

LEIRIA_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
export LEIRIA_FLOW_DIR
LEIRIA_ROOT := $(abspath $(LEIRIA_FLOW_DIR)/../..)

export DESIGN_NAME = leiria_ec
export DESIGN_NICKNAME = leiria_ec
export PLATFORM = asap7

# Constraints
export SDC_FILE = $(LEIRIA_ROOT)/sdc/leiria_ec_func_1100.sdc

# Cells and corners
export ASAP7_USE_VT = RVT LVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*
export CORNER = WC
export CORNERS = slow fast

# Engine views
# The hardened engine's abstract and timing views come from its own flow.
LEIRIA_ENGINE_VIEWS ?= $(LEIRIA_ROOT)/build/tile_engine/views
ENGINE_LEF = $(LEIRIA_ENGINE_VIEWS)/tile_engine.lef
ENGINE_LIB_SLOW = $(LEIRIA_ENGINE_VIEWS)/tile_engine_slow.lib
ENGINE_LIB_FAST = $(LEIRIA_ENGINE_VIEWS)/tile_engine_fast.lib

# Macros
SRAM_NAMES = fakeram7_256x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(ENGINE_LEF)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(ENGINE_LIB_SLOW)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(ENGINE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(ENGINE_LIB_FAST)

# Outline
# The die is two engine widths and the channel wide, and two engine heights and the strip high. The
# east engines start on a 0.432 um grid, where the M5 tracks (0.048) meet the row sites (0.054), so
# the channel is 10 um rounded up to that grid. The strip must hold two store pairs (2 x 80.5 um), the
# assembler pair (47.44 um), an 8 um gap for the clock root, a 10 um distributor column and a 2 um
# margin, so any shortfall is added at the west and east edges.
ENGINE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(ENGINE_LEF) 2>/dev/null)
export DIE_AREA := $(shell echo $(ENGINE_SIZE) | awk '{ \
	grid = 0.432; width = $$1; height = $$2; \
	east = grid * int((width + 10.0) / grid + 0.999); \
	span = east + width; extra = 0; \
	if (span < 228.44) { extra = 2 * grid * int((228.44 - span) / (2 * grid) + 0.999) }; \
	printf "0 0 %.3f %.3f", span + extra, 2 * height + 444 * 0.27 }')
export CORE_AREA := $(DIE_AREA)
export MACRO_PLACEMENT_TCL = $(LEIRIA_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LEIRIA_FLOW_DIR)/pdn.tcl

# Scan
# Flops become scan flops after the floorplan. Chains 16 to 18 (clk) and 19 (hclk) are stitched by
# location after the first placement; chains 0 to 15 pass through to the engines in the RTL.
export POST_FLOORPLAN_TCL = $(LEIRIA_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LEIRIA_FLOW_DIR)/scan_stitch.tcl

# Routing layers
# M8 and M9 carry the supply mesh alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins
export PRE_IO_PLACEMENT_TCL = $(LEIRIA_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The north channel takes 89 pins, so they stand on every M5 track.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LEIRIA_FLOW_DIR)/clock_root.tcl
# Spare modules (specification, Spare cells): at the engines' symbol pins, which the
# distributor drives, and at the pins of the store and staging SRAMs first, then wherever a
# register has no module within 15 um, in the free sites after detailed placement
export SPARE_ANCHORS = macro_pins:tile_engine:sym_* macro_pins:fakeram7_256x256 macro_pins:fakeram_256x64
export SPARE_DISTANCE = 20
export SPARE_MARGIN = 5
export SPARE_MACRO_MARGIN = 2
export SPARE_CLOCK_PORTS = clk hclk
export SPARE_CLOCK_CLEAR = 6
export POST_DETAIL_PLACE_TCL = $(LEIRIA_FLOW_DIR)/detail_place.tcl
export SKIP_REPORT_METRICS = 1

# Timing corners for repair, the macros' and engine's views in both
export SETUP_SLACK_MARGIN = 5
# Hold repair aims 4 ps over the 8 ps uncertainty on the placement and the global routes, and 5 ps
# on the extracted detailed routes, which read 2.3 ps above sign-off in run leiria_ec_08 (8.2 ps
# after the repair, 5.9 ps signed off). An aim of 8 ps everywhere padded some 200 partition outputs
# that met hold by 2 ps on the global routes.
export HOLD_SLACK_MARGIN = 4
# The detailed-route stage does not see HOLD_SLACK_MARGIN, so its hold repair reads its own.
export LEIRIA_ROUTED_HOLD_MARGIN = 5
export LEIRIA_HOLD_CLASSES = $(LEIRIA_ROOT)/flow/common/hold_classes.tcl

# Clock tree
# Repair waits for the hook, which reads the constraints again over the tree. The SRAM clock pins
# are held off the tree while it is built and then hang on leaves of the register tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LEIRIA_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(LEIRIA_FLOW_DIR)/clock_tree.tcl
export CLOCK_WIRE_LAYER = M5
export CLOCK_MACROS = fakeram7_256x256 fakeram_256x64
export CLOCK_MACRO_PIN = clk
export CLOCK_MACRO_DRIVER = BUFx12f_ASAP7_75t_R
# Cell after each engine gate, which clocks the engines a little later, level with the top's registers
export CLOCK_SPAN_CELL ?= BUFx4_ASAP7_75t_R
# Cell at the clk port and on the trunk up to the root
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_R
export CLOCK_ENGINE_GATES = u_engine_gate0.u_cell u_engine_gate1.u_cell u_engine_gate2.u_cell u_engine_gate3.u_cell
export MIN_CLK_ROUTING_LAYER = M4

# Limit repair
# Repair aims 25% under each slew limit, because port nets through the north channel and nets beside
# the power straps come out slower after detailed routing than their estimates.
export SLEW_MARGIN = 25

# Global route
# The flow's own repair on the global routes is replaced by the hook, which repairs limits on
# the placement's estimates and buffers the few nets that the routes make too slow.
export PRE_GLOBAL_ROUTE_TCL = $(LEIRIA_ROOT)/flow/common/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LEIRIA_FLOW_DIR)/global_route.tcl

# Slow nets
# A net is buffered on the global routes if a load's edge is slower than SLEW_AIM, well below the
# cells' limit of 320 ps, because detailed routes made some nets much slower than their global
# routes (216 to 382 ps at an engine gate's test enable). The detailed routes are then extracted,
# and the nets still slower than ROUTED_SLEW_AIM are buffered and routed again, for up to three
# rounds.
export SLEW_BUFFER = BUFx6f_ASAP7_75t_SL
export SLEW_AIM = 200
export ROUTED_SLEW_AIM = 250
export POST_DETAIL_ROUTE_TCL = $(LEIRIA_FLOW_DIR)/detail_route.tcl
export CASE_PORTS = test_mode

# Filler cells of each Vt, without decaps, which can break spacing to routed wires
override export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# Final report
# M8 and M9 carry the mesh but have no resistance in the platform, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(LEIRIA_FLOW_DIR)/final_report.tcl

# GDS of the routed engine, merged into each engine instance
LEIRIA_ENGINE_GDS ?= $(LEIRIA_ROOT)/build/tile_engine/flow/results/6_final.gds
export ADDITIONAL_GDS = $(LEIRIA_ENGINE_GDS)
