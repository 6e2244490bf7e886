# Respin B0: the ECO script on A0's routed layout, then the stock flow's
# final report and GDS of the variant b0, all run by laypnr
#
#   make eco-b0          B0's 6_final.odb, .def, .v, .spef and .gds, from A0's 6_final.odb
#   make eco-b0-timing   slack of the rewired paths and of the whole design, A0 and B0,
#                        one corner a session
#
# The ECO stage reruns only when the content of its inputs changes (A0's
# database and constraints, the script and the flow settings it reads), as
# the stages of flow.mk do, and the final stage follows its key. A0's
# database is flow.mk's final result, so a clean work area builds A0 first.

B0_VARIANT = b0
B0_LAYOUT = $(FLOW_WORK)/results/asap7/renderer/$(B0_VARIANT)
B0_REPORTS = $(FLOW_WORK)/reports/asap7/renderer/$(B0_VARIANT)
B0_STAMPS = $(FLOW_WORK)/stamps
ECO_START ?= $(LAYOUT)/6_final.odb
ECO_START_SDC ?= $(LAYOUT)/6_final.sdc
ECO_TIMING_SDC ?= constraints/renderer_func.sdc

# $(call b0_key,stage,inputs,previous stage)
define b0_key
$(B0_STAMPS)/$(1).key: $(2) $(if $(3),$(B0_STAMPS)/$(3).key) b0_force
	@mkdir -p $(B0_STAMPS)
	@sha256sum $(2) $(if $(3),$(B0_STAMPS)/$(3).key) | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: b0_force
b0_force:

# A0's final constraints come with its final stage, as its database does.
$(LAYOUT)/6_final.sdc: $(B0_STAMPS)/final.done

$(eval $(call b0_key,b0_eco,$(ECO_START) $(ECO_START_SDC) flow/eco_b0.tcl tools/flow_messages.tcl flow/config.mk flow/parasitics.tcl flow/global_route_pre.tcl,))
$(eval $(call b0_key,b0_final,,b0_eco))

# Edit and route, into the variant's 6_1_fill.odb with A0's constraints
$(B0_STAMPS)/b0_eco.done: $(B0_STAMPS)/b0_eco.key
	mkdir -p $(B0_LAYOUT)
	ECO_START=$(abspath $(ECO_START)) ECO_START_SDC=$(abspath $(ECO_START_SDC)) \
	  $(call flow_run,flow/eco_b0.tcl,eco_b0) FLOW_VARIANT=$(B0_VARIANT)
	cp $(ECO_START_SDC) $(B0_LAYOUT)/6_1_fill.sdc
	@column -s, -t < $(B0_LAYOUT)/eco_b0_spares.csv
	touch $@

$(B0_STAMPS)/b0_final.done: $(B0_STAMPS)/b0_final.key $(B0_STAMPS)/b0_eco.done
	$(ORFS) FLOW_VARIANT=$(B0_VARIANT) do-6_report
	cp $(B0_LAYOUT)/6_1_fill.sdc $(B0_LAYOUT)/6_final.sdc
	touch $@

$(B0_LAYOUT)/6_final.odb $(B0_LAYOUT)/6_final.def $(B0_LAYOUT)/6_final.v $(B0_LAYOUT)/6_final.spef: $(B0_STAMPS)/b0_final.done

# As A0's, without the placement regions that the merge draws
$(B0_LAYOUT)/6_1_merged.gds: $(B0_STAMPS)/b0_final.done
	$(ORFS) FLOW_VARIANT=$(B0_VARIANT) do-gds
	rm -f $(B0_LAYOUT)/6_final.gds

$(B0_LAYOUT)/6_final.gds: $(B0_LAYOUT)/6_1_merged.gds $(B0_LAYOUT)/6_final.def scripts/final_gds.py scripts/kit_layer_map.py
	$(call final_gds,$<,$(B0_LAYOUT)/6_final.def)

.PHONY: eco-b0 eco-b0-timing
eco-b0: $(B0_LAYOUT)/6_final.gds

# Timing of A0 and B0 at each corner
B0_TIMING = $(foreach layout,a0 b0,$(foreach corner,slow fast,$(B0_REPORTS)/timing_$(layout)_$(corner).rpt))
eco-b0-timing: $(B0_TIMING)

b0_timing = TIMING_ODB=$(abspath $(1))/6_final.odb TIMING_SPEF=$(abspath $(1))/6_final.spef \
  TIMING_SDC=$(abspath $(ECO_TIMING_SDC)) TIMING_REPORT=$(abspath $@) \
  $(call flow_run,flow/eco_b0_timing.tcl,eco_b0_timing_$(2)_$(3)) FLOW_VARIANT=$(B0_VARIANT) CORNERS=$(3) > /dev/null

$(B0_REPORTS)/timing_a0_%.rpt: $(LAYOUT)/6_final.odb $(LAYOUT)/6_final.spef flow/eco_b0_timing.tcl $(ECO_TIMING_SDC)
	@mkdir -p $(@D)
	@$(call b0_timing,$(LAYOUT),a0,$*)
	@sed -n '1,/^$$/p' $@

$(B0_REPORTS)/timing_b0_%.rpt: $(B0_LAYOUT)/6_final.odb $(B0_LAYOUT)/6_final.spef flow/eco_b0_timing.tcl $(ECO_TIMING_SDC)
	@mkdir -p $(@D)
	@$(call b0_timing,$(B0_LAYOUT),b0,$*)
	@sed -n '1,/^$$/p' $@

# Equivalence of B0's final netlist with the B0 RTL. eqcheck takes A0's
# synthesis stages as hints, with both changes written into them and the
# flag mapped to its spare flop; it proves every step, so the hints can
# only make it fail, never pass.
B0_HINTS ?= $(B0_DIR)/eco_hints
B0_EQ_DIR ?= $(B0_DIR)/eqcheck

.PHONY: equiv-b0
equiv-b0: $(B0_LAYOUT)/6_final.v
	@$(MAKE) --no-print-directory b0-sources
	@rm -rf $(B0_HINTS)
	python3 tools/eco_hints.py $(SYNTH_DIR)/stages $(B0_HINTS)/stages $(B0_LAYOUT)/eco_b0_spares.csv
	@$(MAKE) --no-print-directory equiv SYNTH_DIR=$(B0_HINTS) EQ_NETLIST=$(B0_LAYOUT)/6_final.v \
	  EQ_DIR=$(B0_EQ_DIR) RTL_FILES="$(B0_RTL)"

# Hold repair by ECO on the routed layout of a full-layer part, into the
# variant hold of its work area, then the final report and GDS of that
# variant. The compact derivative's final layout comes from here.
#
#   make eco-hold        the variant's 6_final.odb, .def, .v, .spef and .gds

HOLD_VARIANT = hold
HOLD_LAYOUT = $(FLOW_WORK)/results/asap7/renderer/$(HOLD_VARIANT)

$(eval $(call b0_key,hold_eco,$(LAYOUT)/6_final.odb $(LAYOUT)/6_final.sdc flow/eco_hold.tcl flow/config.mk $(FLOW_GRADE_FILES) flow/parasitics.tcl flow/global_route_pre.tcl,))
$(eval $(call b0_key,hold_final,,hold_eco))

$(B0_STAMPS)/hold_eco.done: $(B0_STAMPS)/hold_eco.key
	$(flow_guard)
	mkdir -p $(HOLD_LAYOUT)
	ECO_START=$(abspath $(LAYOUT)/6_final.odb) ECO_START_SDC=$(abspath $(LAYOUT)/6_final.sdc) \
	  $(call flow_run,flow/eco_hold.tcl,eco_hold) FLOW_VARIANT=$(HOLD_VARIANT)
	cp $(LAYOUT)/6_final.sdc $(HOLD_LAYOUT)/6_1_fill.sdc
	touch $@

$(B0_STAMPS)/hold_final.done: $(B0_STAMPS)/hold_final.key $(B0_STAMPS)/hold_eco.done
	$(ORFS) FLOW_VARIANT=$(HOLD_VARIANT) do-6_report
	cp $(HOLD_LAYOUT)/6_1_fill.sdc $(HOLD_LAYOUT)/6_final.sdc
	touch $@

$(HOLD_LAYOUT)/6_final.odb $(HOLD_LAYOUT)/6_final.def $(HOLD_LAYOUT)/6_final.v $(HOLD_LAYOUT)/6_final.spef: $(B0_STAMPS)/hold_final.done

$(HOLD_LAYOUT)/6_1_merged.gds: $(B0_STAMPS)/hold_final.done
	$(ORFS) FLOW_VARIANT=$(HOLD_VARIANT) do-gds
	rm -f $(HOLD_LAYOUT)/6_final.gds

$(HOLD_LAYOUT)/6_final.gds: $(HOLD_LAYOUT)/6_1_merged.gds $(HOLD_LAYOUT)/6_final.def scripts/final_gds.py scripts/kit_layer_map.py
	$(call final_gds,$<,$(HOLD_LAYOUT)/6_final.def)

.PHONY: eco-hold
eco-hold: $(HOLD_LAYOUT)/6_final.gds
