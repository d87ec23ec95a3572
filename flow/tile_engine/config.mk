# Tile engine layout settings

ENGINE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(ENGINE_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = tile_engine
export DESIGN_NICKNAME = tile_engine
export PLATFORM = asap7

# Cells and macros
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Keep the platform's bars and add DFFHQx4, which has no scan twin
# The platform assigns this list after the design's settings, so only an override holds it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*

# Constraints
export SDC_FILE = $(PROJECT_DIR)/sdc/tile_engine_func_1100.sdc

# Floorplan
export PRE_FLOORPLAN_TCL = $(ENGINE_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(ENGINE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export ENGINE_UTILIZATION = 0.52
# Core outline fixed at RTL freeze, as the first synthesis set it for 52%
export ENGINE_FROZEN_CORE ?= 110.916 95.850
export ENGINE_COLUMN_WIDTH = 20.0
export ENGINE_BACK_GAP = 4.0
export ENGINE_LEAST_BAND = 5.0
export ENGINE_CORE_MARGIN = 1.08
export ENGINE_PIN_LAYER = M5
export ENGINE_PIN_PITCH_TRACKS = 3

# Macros and their keep-out
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW_DIR)/macros.tcl
export ENGINE_MACRO_HALO = 2.0
export MACRO_PLACE_HALO = $(ENGINE_MACRO_HALO) $(ENGINE_MACRO_HALO)
export MACRO_ROWS_HALO_X = $(ENGINE_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(ENGINE_MACRO_HALO)

# Power grid
export PDN_TCL = $(ENGINE_FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 4
# Spare modules (specification, Spare cells): at the symbol port row, at the load and save
# row (one module, because the two buses share one interleaved row) and at each SRAM's pins
# first, then wherever a register has no module within 15 um, in the free sites after detailed
# placement. The spare flops take no clock until an ECO uses them.
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/spares.tcl
export SPARE_ANCHORS = ports:sym_* ports:ld_* macro_pins:fakeram_256x128
export SPARE_DISTANCE = 20
export SPARE_MARGIN = 5
export SPARE_MACRO_MARGIN = 2
export SPARE_CLOCK_PORTS = clk
export SPARE_CLOCK_CLEAR = 6

# Timing corners for repair, the SRAM's one view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 5
# Hold repair aims 3 ps over the 8 ps uncertainty. With an aim of 10 ps, sign-off read 0.7 to 1.0 ps
# less than the aim on both levels (runs tile_engine_03 and leiria_ec_06), and flat timing read the
# same hold as the engine alone, so 3 ps covers the estimate error with room.
export HOLD_SLACK_MARGIN = 3
export LEIRIA_HOLD_CLASSES = $(COMMON_FLOW_DIR)/hold_classes.tcl

# Clock tree
# Repair waits for the hook, which reads the constraints again over the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COMMON_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/post_cts.tcl
export CLOCK_WIRE_LAYER = M5
export CLOCK_MACROS = fakeram_256x128
export CLOCK_MACRO_PIN = clk
export CLOCK_MACRO_DRIVER = BUFx12f_ASAP7_75t_R

# Global route
# The hook repairs on the global routes in place of the flow's own repair, so that hold repair takes
# the same arguments as after the tree.
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_FLOW_DIR)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW_DIR)/global_route.tcl

# Filler cells of each Vt, without decaps, which can break spacing to routed wires
override export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
