# Layout: the stock flow's stages, run by laypnr
#
#   make floorplan | global-place | place | cts | route | final | gds
#                                            stages up to that one
#   make views                               hand-off views of the final layout
#   make flow-checks                         constraints and supplies after global placement
#
# A stage reruns only when the content of its inputs changes. Each stage has
# a key, the hash of its own inputs and of the previous stage's key, and the
# key file is rewritten only when the hash differs. A stage starts from the
# database that the previous one saved. The netlist comes from synthesis,
# which itself reruns only on a change of its inputs (tools/synth.mk).

SYNTH_DIR ?= build/synth
FLOW_NETLIST ?= $(CURDIR)/$(SYNTH_DIR)/renderer.v
FLOW_SDC ?= $(CURDIR)/constraints/renderer_flow.sdc
TIMING_SDC ?= $(CURDIR)/constraints/renderer_func.sdc
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_THREADS ?= 8
# A speed grade or a derivative gives its own settings file, which includes
# the base one, and lists it with its own hooks in FLOW_GRADE_FILES, so that
# a change of any of them reruns every stage.
FLOW_CONFIG ?= flow/config.mk
FLOW_GRADE_FILES ?=
# A level with clock-tree hooks of its own lists them here, so that a change
# of them reruns the tree and the stages after it alone.
FLOW_CTS_FILES ?=
VIEWS_DIR ?= build/views

LAYOUT ?= $(FLOW_WORK)/results/asap7/renderer/base
LAYOUT_LOGS ?= $(FLOW_WORK)/logs/asap7/renderer/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(FLOW_THREADS)

# $(call flow_run,script,log name) runs a script of ours in the flow's setting
flow_run = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# $(call flow_def,stem) writes the DEF of a saved database
flow_def = ODB_FILE=$(LAYOUT)/$(1).odb DEF_FILE=$(LAYOUT)/$(1).def \
  $(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(1)_def

# $(call flow_key,stage,inputs,previous stage)
# The work-area guard runs ahead of the hash, so that a refused run leaves
# every key as it was.
define flow_key
$(FLOW_STAMPS)/$(1).key: $(2) $(if $(3),$(FLOW_STAMPS)/$(3).key) flow_force
	$(if $(3),$$(flow_guard_key),$$(flow_guard_import))
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(2) $(if $(3),$(FLOW_STAMPS)/$(3).key) | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: flow_force
flow_force:

# The netlist is synthesis's own target under another spelling of its path.
ifeq ($(FLOW_NETLIST),$(CURDIR)/$(SYNTH_DIR)/renderer.v)
$(FLOW_NETLIST): $(SYNTH_DIR)/renderer.v
endif

$(eval $(call flow_key,import,$(FLOW_NETLIST) $(FLOW_SDC) flow/config.mk $(FLOW_GRADE_FILES) flow/parasitics.tcl,))
$(eval $(call flow_key,floorplan,flow/pre_floorplan.tcl flow/outline.tcl flow/floorplan_procs.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/pdn.tcl flow/grid_check.tcl,import))
$(eval $(call flow_key,global_place,flow/global_place_post.tcl flow/spare_cells.tcl flow/scan_stitch.tcl,floorplan))
$(eval $(call flow_key,detail_place,flow/place_repair.tcl flow/place_timing.tcl $(TIMING_SDC),global_place))
$(eval $(call flow_key,cts,flow/clock_tree_pre.tcl flow/clock_tree_post.tcl $(FLOW_CTS_FILES),detail_place))
$(eval $(call flow_key,route,flow/global_route_pre.tcl,cts))
$(eval $(call flow_key,final,,route))

# Work area of one level
# A work area belongs to the level that first imported a netlist into it,
# and a record there names that level and its netlist. Before another
# level's settings overwrote the speed grade's work area with A0's netlist;
# now the import stops when the record names another level or netlist, and
# every later stage stops when the netlist in the work area differs in
# content from its level's own.
FLOW_LEVEL ?= renderer
FLOW_RECORD = $(FLOW_WORK)/level

define flow_guard_import
	@if [ -f $(FLOW_RECORD) ] && [ "$$(cat $(FLOW_RECORD))" != "$(FLOW_LEVEL) $(FLOW_NETLIST)" ]; then \
	  echo "Error: work area $(FLOW_WORK) belongs to $$(cat $(FLOW_RECORD)), not to $(FLOW_LEVEL) $(FLOW_NETLIST)"; exit 1; fi
endef

define flow_guard
	@if ! cmp -s $(LAYOUT)/1_2_yosys.v $(FLOW_NETLIST); then \
	  echo "Error: the netlist in work area $(FLOW_WORK) is not the one of $(FLOW_LEVEL) ($(FLOW_NETLIST))"; exit 1; fi
endef

# The import's key checks the record, and every later key checks the
# netlist while the import is up to date. Every key depends on the import's,
# so a refusal stops the run before any key, stamp or result is written. An
# import that reruns replaces the netlist, and the stage's own guard checks
# it then.
define flow_guard_key
	@if [ -f $(FLOW_STAMPS)/import.done ] && [ ! $(FLOW_STAMPS)/import.key -nt $(FLOW_STAMPS)/import.done ] \
	  && ! cmp -s $(LAYOUT)/1_2_yosys.v $(FLOW_NETLIST); then \
	  echo "Error: the netlist in work area $(FLOW_WORK) is not the one of $(FLOW_LEVEL) ($(FLOW_NETLIST))"; exit 1; fi
endef

# Netlist and constraints into the flow's first database
$(FLOW_STAMPS)/import.done: $(FLOW_STAMPS)/import.key
	$(flow_guard_import)
	mkdir -p $(LAYOUT)
	cp $(FLOW_NETLIST) $(LAYOUT)/1_2_yosys.v
	cp $(FLOW_SDC) $(LAYOUT)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	echo "$(FLOW_LEVEL) $(FLOW_NETLIST)" > $(FLOW_RECORD)
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.key $(FLOW_STAMPS)/import.done
	$(flow_guard)
	$(ORFS) do-floorplan
	$(call flow_def,2_floorplan)
	touch $@

$(FLOW_STAMPS)/global_place.done: $(FLOW_STAMPS)/global_place.key $(FLOW_STAMPS)/floorplan.done
	$(flow_guard)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call flow_def,3_3_place_gp)
	touch $@

$(FLOW_STAMPS)/detail_place.done: $(FLOW_STAMPS)/detail_place.key $(FLOW_STAMPS)/global_place.done
	$(flow_guard)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call flow_def,3_place)
	TIMING_SDC=$(TIMING_SDC) $(call flow_run,flow/place_timing.tcl,3_place_timing)
	touch $@

# The builder may leave skew on purpose where it pays, and the repair after
# the tree may change the tree; both stay within the specification's 80 ps.
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.key $(FLOW_STAMPS)/detail_place.done
	$(flow_guard)
	$(ORFS) do-4_1_cts do-4_cts
	STAGE_ODB=4_cts STAGE_PARASITICS=placement TIMING_SDC=$(TIMING_SDC) \
	  $(call flow_run,flow/stage_timing.tcl,4_cts_timing)
	touch $@

# Detailed routing starts only from a global route without overflow, which
# the last congestion table of its log shows. A log without one fails too.
grt_overflow_check = overflow=$$(grep -E '^Total +[0-9]+' $(1) | tail -1 | awk '{ print $$NF }'); \
  if [ "$$overflow" != 0 ]; then \
    echo "Error: global routing ends with '$$overflow' gcell edges over capacity, so detailed routing does not start"; exit 1; fi

# The stop must act on route-compact-01's log, which ended with overflow.
.PHONY: check-route-stop-fails
check-route-stop-fails:
	@if ( $(call grt_overflow_check,tools/grt_overflow.log) ); then \
	  echo "FAIL route stop: detailed routing would start after the overflow of tools/grt_overflow.log"; exit 1; \
	else echo "PASS route stop: it stops on tools/grt_overflow.log"; fi

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.key $(FLOW_STAMPS)/cts.done
	$(flow_guard)
	$(ORFS) do-5_1_grt
	STAGE_ODB=5_1_grt STAGE_PARASITICS=global_routing TIMING_SDC=$(TIMING_SDC) \
	  $(call flow_run,flow/stage_timing.tcl,5_1_grt_timing)
	@$(call grt_overflow_check,$(LAYOUT_LOGS)/5_1_grt.log)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.key $(FLOW_STAMPS)/route.done
	$(flow_guard)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	STAGE_ODB=6_final STAGE_PARASITICS=extracted TIMING_SDC=$(TIMING_SDC) \
	  $(call flow_run,flow/stage_timing.tcl,6_final_timing)
	touch $@

# The merge draws the DEF's placement regions on a layer that the kit does
# not have. The final GDS is the merged one without them, and the merge's
# own copy is removed, so that only that step can write it.
$(LAYOUT)/6_1_merged.gds: $(FLOW_STAMPS)/final.done
	$(ORFS) do-gds
	rm -f $(LAYOUT)/6_final.gds

# $(call final_gds,merged GDS,DEF)
final_gds = $(KLAYOUT_PYTHON) scripts/final_gds.py --def $(2) $(1) $@

$(LAYOUT)/6_final.gds: $(LAYOUT)/6_1_merged.gds $(LAYOUT)/6_final.def scripts/final_gds.py scripts/kit_layer_map.py
	$(call final_gds,$<,$(LAYOUT)/6_final.def)

$(LAYOUT)/2_floorplan.def: $(FLOW_STAMPS)/floorplan.done
$(LAYOUT)/3_3_place_gp.def: $(FLOW_STAMPS)/global_place.done
$(LAYOUT)/3_place.def: $(FLOW_STAMPS)/detail_place.done
$(LAYOUT)/4_cts.def: $(FLOW_STAMPS)/cts.done
	$(call flow_def,4_cts)
$(LAYOUT)/6_final.def $(LAYOUT)/6_final.v $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.spef: $(FLOW_STAMPS)/final.done

.PHONY: floorplan global-place place cts route final gds flow-checks
floorplan: $(FLOW_STAMPS)/floorplan.done
global-place: $(FLOW_STAMPS)/global_place.done
place: $(FLOW_STAMPS)/detail_place.done
cts: $(FLOW_STAMPS)/cts.done
route: $(FLOW_STAMPS)/route.done
final: $(FLOW_STAMPS)/final.done
gds: $(LAYOUT)/6_final.gds

flow-checks: $(FLOW_STAMPS)/global_place.done
	$(call flow_run,flow/flow_checks.tcl,3_flow_checks)

# Hand-off views
# Liberty and SPEF are written one corner a session: with both corners
# loaded, a fast view takes the slow clock-to-output. The timing model reads
# the functional constraints without set_driving_cell, which would add the
# port driver's delay to every arc.
VIEW_CORNERS = slow fast
VIEW_FILES = $(addprefix $(VIEWS_DIR)/renderer,.gds .def .v .lef _func.sdc _shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: views
views: $(VIEW_FILES) $(VIEWS_DIR)/renderer_spares.csv

# Spare-cell map of the final layout (instance, cell, x, y in um)
$(VIEWS_DIR)/renderer_spares.csv: $(LAYOUT)/6_final.odb scripts/check_spares.tcl
	@mkdir -p $(@D)
	@$(call check_layout,check_spares,spare_map,CHECK_LAYOUT=$(abspath $(LAYOUT)/6_final.odb) SPARE_MAP=$(abspath $@))

$(VIEWS_DIR)/renderer.gds: $(LAYOUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/renderer.def: $(LAYOUT)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/renderer.v: $(LAYOUT)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/renderer_%.sdc: constraints/renderer_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/views.sdc: $(TIMING_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/renderer.lef $(VIEWS_DIR)/renderer_slow.lib $(VIEWS_DIR)/renderer_slow.spef &: $(LAYOUT)/6_final.odb $(VIEWS_DIR)/views.sdc flow/views.tcl
	VIEW_CORNER=slow VIEW_SDC=$(abspath $(VIEWS_DIR)/views.sdc) VIEW_DIR=$(abspath $(VIEWS_DIR)) VIEW_LEF=1 \
	  $(call flow_run,flow/views.tcl,views_slow) CORNERS=slow

$(VIEWS_DIR)/renderer_fast.lib $(VIEWS_DIR)/renderer_fast.spef &: $(LAYOUT)/6_final.odb $(VIEWS_DIR)/views.sdc flow/views.tcl
	VIEW_CORNER=fast VIEW_SDC=$(abspath $(VIEWS_DIR)/views.sdc) VIEW_DIR=$(abspath $(VIEWS_DIR)) \
	  $(call flow_run,flow/views.tcl,views_fast) CORNERS=fast
