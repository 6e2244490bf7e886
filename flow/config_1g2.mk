# Renderer speed grade at 1.2 GHz: respin A0's flow and hooks, with the settings below changed

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# Floorplan
# The B1 function is in the netlist, so the hook before the floorplan keeps
# only the clock mux, and after the grid every pin is moved to its place in
# respin A0's floorplan, as for the first speed grade.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan_1g1.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins_1g1.tcl

# Placement
# Respin A0's hook after global placement, with the port buffers then kept
# out of the repair's reach.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post_1g2.tcl

# Clock tree
# Respin A0's hooks, then the builder's buffer in front of the west root
# sized or taken out, so that the registers' mean clock arrival stays within
# 5 ps of A0's. The target is A0's mean arrival after its own tree stage,
# estimated from placement in the same way, at each corner (ps).
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_post_1g2.tcl
export CLOCK_ARRIVAL_TARGET = slow 296.73 fast 189.82

# Hold
# On the grade's first layout the sign-off's extraction read 9.4 ps of hold
# at the fast corner where the hold ECO's own read 10.2 ps, so hold is
# repaired to 11 ps to keep the 10 ps margin at sign-off.
export HOLD_SLACK_MARGIN = 11
