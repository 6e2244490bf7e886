# Renderer low-power derivative: respin A0's flow and hooks, with the settings below changed

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# Floorplan
# The B0 function is in the netlist, so the hook before the floorplan keeps
# only the clock mux, and after the grid every pin is moved to its place in
# respin A0's floorplan, as for the speed grade.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan_1g1.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins_1g1.tcl

# Clock tree
# The delay-store and pyramid banks are clocked through gates of their own.
# Respin A0's hooks would take those macro pins off their gates and then
# find no register leaf below them. The derivative's hooks keep each gate in
# front of its macro's pin buffer, beside the pin, and move the gate a stage
# up the tree, so that its macro is clocked a stage ahead of the registers
# as in A0.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_pre_lp.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_post_lp.tcl

# Hold
# The sign-off's extraction read 0.4 ps less hold at the fast corner than
# the flow's own after the hold ECO (+9.6 against +10.0 ps), so the
# derivative repairs to 11 ps to keep the 10 ps margin at sign-off.
export HOLD_SLACK_MARGIN = 11
