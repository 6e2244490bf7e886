# Renderer speed grade at 1.1 GHz: respin A0's flow and hooks, with the settings below changed

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# Floorplan
# The B0 function is in the netlist, so the hook before the floorplan keeps
# only the clock mux, without respin A0's provisions for the ECO.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan_1g1.tcl
# After the grid, every pin is moved to its place in respin A0's floorplan
# (A0_PIN_SHAPES, written from that floorplan by make).
export POST_PDN_TCL = $(FLOW_DIR)/pins_1g1.tcl
