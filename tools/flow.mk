# Floorplan and placement: the stock flow's stages, run by laypnr
#
#   make floorplan | global-place | place    stages up to that one
#   make flow-checks                         constraints and supplies after global placement
#
# A stage reruns only when the content of its inputs changes. Each stage has
# a key, the hash of its own inputs and of the previous stage's key, and the
# key file is rewritten only when the hash differs. A stage starts from the
# database that the previous one saved.

FLOW_NETLIST ?= $(CURDIR)/build/synth/renderer.v
FLOW_SDC ?= $(CURDIR)/constraints/renderer_flow.sdc
TIMING_SDC ?= $(CURDIR)/constraints/renderer_func.sdc
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_THREADS ?= 8

LAYOUT ?= $(FLOW_WORK)/results/asap7/renderer/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(FLOW_THREADS)

# $(call flow_run,script,log name) runs a script of ours in the flow's setting
flow_run = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# $(call flow_def,stem) writes the DEF of a saved database
flow_def = ODB_FILE=$(LAYOUT)/$(1).odb DEF_FILE=$(LAYOUT)/$(1).def \
  $(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(1)_def

# $(call flow_key,stage,inputs,previous stage)
define flow_key
$(FLOW_STAMPS)/$(1).key: $(2) $(if $(3),$(FLOW_STAMPS)/$(3).key) flow_force
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(2) $(if $(3),$(FLOW_STAMPS)/$(3).key) | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: flow_force
flow_force:

$(eval $(call flow_key,import,$(FLOW_NETLIST) $(FLOW_SDC) flow/config.mk flow/parasitics.tcl,))
$(eval $(call flow_key,floorplan,flow/outline.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/pdn.tcl flow/grid_check.tcl,import))
$(eval $(call flow_key,global_place,flow/scan_stitch.tcl,floorplan))
$(eval $(call flow_key,detail_place,flow/place_timing.tcl $(TIMING_SDC),global_place))

# Netlist and constraints into the flow's first database
$(FLOW_STAMPS)/import.done: $(FLOW_STAMPS)/import.key
	mkdir -p $(LAYOUT)
	cp $(FLOW_NETLIST) $(LAYOUT)/1_2_yosys.v
	cp $(FLOW_SDC) $(LAYOUT)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.key $(FLOW_STAMPS)/import.done
	$(ORFS) do-floorplan
	$(call flow_def,2_floorplan)
	touch $@

$(FLOW_STAMPS)/global_place.done: $(FLOW_STAMPS)/global_place.key $(FLOW_STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call flow_def,3_3_place_gp)
	touch $@

$(FLOW_STAMPS)/detail_place.done: $(FLOW_STAMPS)/detail_place.key $(FLOW_STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call flow_def,3_place)
	TIMING_SDC=$(TIMING_SDC) $(call flow_run,flow/place_timing.tcl,3_place_timing)
	touch $@

$(LAYOUT)/2_floorplan.def: $(FLOW_STAMPS)/floorplan.done
$(LAYOUT)/3_3_place_gp.def: $(FLOW_STAMPS)/global_place.done
$(LAYOUT)/3_place.def: $(FLOW_STAMPS)/detail_place.done

.PHONY: floorplan global-place place flow-checks
floorplan: $(FLOW_STAMPS)/floorplan.done
global-place: $(FLOW_STAMPS)/global_place.done
place: $(FLOW_STAMPS)/detail_place.done

flow-checks: $(FLOW_STAMPS)/global_place.done
	$(call flow_run,flow/flow_checks.tcl,3_flow_checks)
