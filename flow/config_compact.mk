# Renderer compact derivative: respin A0's flow and hooks in a smaller outline, with the settings below changed

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# Floorplan
# The B0 function is in the netlist, so the hook before the floorplan keeps
# only the clock mux, and it sets the derivative's own outline. Its own
# floorplan script stands the line banks in two columns.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan_compact.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan_compact.tcl

# Placement
# The rows cover 17,746 um2 once they stop at the macro halos and leave
# the pin channels, and the cells with taps take 8,787 um2 of them at the
# floorplan, a fill of 0.50 (respin A0: 0.35 of 25,281 um2, at a density of
# 0.40). The density keeps about respin A0's headroom over the fill, so the
# cells still spread over every row, and it stays above the fill, below
# which the placer stops.
export PLACE_DENSITY = 0.55

# Spare groups stay off the rows under the read-capture regions, where the
# placer would not keep them.
export SPARE_AVOID_REGIONS = 1
