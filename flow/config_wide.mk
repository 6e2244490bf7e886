# Renderer wide-memory derivative: respin A0's flow and hooks, with the settings below changed

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# Libraries
# The delay store is four 256x256 macros in place of eight 256x128.
MACRO_NAMES = fakeram7_128x64 fakeram7_256x256

# Floorplan
# The B0 function is in the netlist, so the hook before the floorplan keeps
# only the clock mux, and after the grid every pin is moved to its place in
# respin A0's floorplan, as for the speed grade.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan_1g1.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins_1g1.tcl
# The delay store stands as two facing pairs, each pair sharing one pin
# channel, with the read capture and the write word in regions under it.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan_wide.tcl

# Placement
# The capture and write-word regions cover about 2,000 um2 of rows under the
# store, and a spare group planned there would be moved far away by the
# placer.
export SPARE_AVOID_REGIONS = 1

# Clock tree
# Respin A0's hooks, with the builder's buffer in front of the west root
# taken out first, so that the registers' mean clock arrival stays within
# 5 ps of A0's.
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_post_wide.tcl

# Hold
# On the low-power derivative in this outline the sign-off's extraction read
# up to 0.4 ps less hold at the fast corner than the flow's, so hold is
# repaired to 11 ps to keep the 10 ps margin at sign-off.
export HOLD_SLACK_MARGIN = 11
