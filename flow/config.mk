# Renderer on ASAP7, stock flow with our own floorplan, grid, scan, clock and repair hooks

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = renderer
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(TOP_DIR)/build/synth/renderer.v
export SDC_FILE ?= $(TOP_DIR)/constraints/renderer_flow.sdc
# The flow drops SDC_FILE after the floorplan, and the clock tree hook reads
# the constraints again under this name.
export RENDERER_SDC = $(SDC_FILE)

# Libraries
# Synthesis mixes all three Vts, so every one is loaded. RVT comes first
# because it gives the tie, tap and filler cells.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACRO_NAMES = fakeram7_128x64 fakeram_256x128
export ADDITIONAL_LEFS += $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The kit has one timing view of each macro, so both corners read it.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Parasitics for every stage, with M8 and M9 added for the grid
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid_check.tcl

# Placement
export IO_PLACER_H = M6
export IO_PLACER_V = M5
# Cells take about a third of the room that the macros leave. A target
# density close to that spreads them over the whole core; at the stock 0.6
# they gathered in the west half, away from the delay store and the east
# pins, and setup at placement was about 200 ps worse.
export PLACE_DENSITY = 0.40
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# Clock tree
# The macros' clock pins are taken off the tree while it is built and
# hung on it afterwards, and timing is repaired in the hook against the
# constraints read again with the tree in place.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT buffers keep the insertion delay from the corner within its limit at
# the slow corner: LVT ones gave about 25 ps more. The flops are RVT.
export CTS_BUF_LIST = $(foreach size,4 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
# Hold is repaired with both corners loaded. The margin covers the 4 to 6 ps
# that hold inside a block loses in flat timing at the top.
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl

# Final
export GDS_ALLOW_EMPTY = fakeram.*
