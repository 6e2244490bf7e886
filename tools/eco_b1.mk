# Respin B1: the ECO scripts on B0's routed layout, then the stock flow's
# final report and GDS of the variant b1, all run by laypnr
#
#   make eco-b1          B1's 6_final.odb, .def, .v, .spef and .gds, from B0's 6_final.odb
#   make eco-b1-timing   slack of the count's paths and of the whole design, B0 and B1,
#                        one corner a session, and the table of both
#
# The trial maps the count onto spare cells and times it before anything is
# routed; the edit applies exactly that mapping to a fresh read of B0's
# database. Each stage reruns only when the content of its inputs changes,
# and a stage after it follows its key. B0's database is eco.mk's result,
# so a clean work area builds A0 and B0 first.

B1_VARIANT = b1
B1_LAYOUT = $(FLOW_WORK)/results/asap7/renderer/$(B1_VARIANT)
B1_REPORTS = $(FLOW_WORK)/reports/asap7/renderer/$(B1_VARIANT)
B1_START = $(FLOW_WORK)/results/asap7/renderer/b0
B1_MAPPING = $(B1_LAYOUT)/eco_b1_mapping.csv
B1_SCRIPTS = flow/eco_b1_procs.tcl tools/flow_messages.tcl flow/config.mk flow/parasitics.tcl
B1_STAMPS = $(FLOW_WORK)/stamps
B1_TIMING_SDC ?= constraints/renderer_func.sdc

# $(call b1_key,stage,inputs,previous stage)
define b1_key
$(B1_STAMPS)/$(1).key: $(2) $(if $(3),$(B1_STAMPS)/$(3).key) b1_force
	@mkdir -p $(B1_STAMPS)
	@sha256sum $(2) $(if $(3),$(B1_STAMPS)/$(3).key) | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: b1_force
b1_force:

$(eval $(call b1_key,b1_trial,$(B1_START)/6_final.odb $(B1_START)/6_final.sdc flow/eco_b1_trial.tcl $(B1_SCRIPTS),))
$(eval $(call b1_key,b1_eco,flow/eco_b1.tcl flow/global_route_pre.tcl $(B1_SCRIPTS),b1_trial))
$(eval $(call b1_key,b1_final,,b1_eco))

b1_start = ECO_START=$(B1_START)/6_final.odb ECO_START_SDC=$(B1_START)/6_final.sdc ECO_B1_MAPPING=$(B1_MAPPING)

# Mapping and its trial timing
$(B1_STAMPS)/b1_trial.done: $(B1_STAMPS)/b1_trial.key
	mkdir -p $(B1_LAYOUT)
	$(b1_start) $(call flow_run,flow/eco_b1_trial.tcl,eco_b1_trial) FLOW_VARIANT=$(B1_VARIANT)
	@sed -n '1,/^Nets checked/p' $(B1_REPORTS)/eco_b1_trial.rpt
	touch $@

# Edit and route, into the variant's 6_1_fill.odb with B0's constraints
$(B1_STAMPS)/b1_eco.done: $(B1_STAMPS)/b1_eco.key $(B1_STAMPS)/b1_trial.done
	$(b1_start) $(call flow_run,flow/eco_b1.tcl,eco_b1) FLOW_VARIANT=$(B1_VARIANT)
	cp $(B1_START)/6_final.sdc $(B1_LAYOUT)/6_1_fill.sdc
	@column -s, -t < $(B1_LAYOUT)/eco_b1_spares.csv
	touch $@

$(B1_STAMPS)/b1_final.done: $(B1_STAMPS)/b1_final.key $(B1_STAMPS)/b1_eco.done
	$(ORFS) FLOW_VARIANT=$(B1_VARIANT) do-6_report
	cp $(B1_LAYOUT)/6_1_fill.sdc $(B1_LAYOUT)/6_final.sdc
	touch $@

$(B1_LAYOUT)/6_final.odb $(B1_LAYOUT)/6_final.def $(B1_LAYOUT)/6_final.v $(B1_LAYOUT)/6_final.spef \
  $(B1_LAYOUT)/eco_b1_spares.csv: $(B1_STAMPS)/b1_final.done

# As A0's, without the placement regions that the merge draws
$(B1_LAYOUT)/6_1_merged.gds: $(B1_STAMPS)/b1_final.done
	$(ORFS) FLOW_VARIANT=$(B1_VARIANT) do-gds
	rm -f $(B1_LAYOUT)/6_final.gds

$(B1_LAYOUT)/6_final.gds: $(B1_LAYOUT)/6_1_merged.gds $(B1_LAYOUT)/6_final.def scripts/final_gds.py scripts/kit_layer_map.py
	$(call final_gds,$<,$(B1_LAYOUT)/6_final.def)

.PHONY: eco-b1 eco-b1-timing
eco-b1: $(B1_LAYOUT)/6_final.gds

# Timing of B0 and B1 at each corner, and the table of both. Both layouts
# are read with B1's mapping, which names the count's cells.
B1_TIMING = $(foreach layout,b0 b1,$(foreach corner,slow fast,$(B1_REPORTS)/timing_$(layout)_$(corner).rpt))
eco-b1-timing: $(B1_REPORTS)/timing_table.txt
	@cat $<

b1_timing = TIMING_ODB=$(1)/6_final.odb TIMING_SPEF=$(1)/6_final.spef ECO_B1_MAPPING=$(B1_MAPPING) \
  TIMING_SDC=$(abspath $(B1_TIMING_SDC)) TIMING_REPORT=$(abspath $@) \
  $(call flow_run,flow/eco_b1_timing.tcl,eco_b1_timing_$(2)_$(3)) FLOW_VARIANT=$(B1_VARIANT) CORNERS=$(3) > /dev/null

$(B1_REPORTS)/timing_b0_%.rpt: $(B1_START)/6_final.odb $(B1_START)/6_final.spef $(B1_MAPPING) flow/eco_b1_timing.tcl $(B1_TIMING_SDC)
	@mkdir -p $(@D)
	@$(call b1_timing,$(B1_START),b0,$*)

$(B1_REPORTS)/timing_b1_%.rpt: $(B1_LAYOUT)/6_final.odb $(B1_LAYOUT)/6_final.spef $(B1_MAPPING) flow/eco_b1_timing.tcl $(B1_TIMING_SDC)
	@mkdir -p $(@D)
	@$(call b1_timing,$(B1_LAYOUT),b1,$*)

# Each report starts with lines "row|figure"; the table puts the four side by side.
$(B1_REPORTS)/timing_table.txt: $(B1_TIMING)
	@awk -F'|' 'FNR == 1 { column++ } /^$$/ { nextfile } NF == 2 { if (column == 1) order[++rows] = $$1; cell[$$1, column] = $$2 } \
	  END { printf "%-44s %-26s %-26s %-26s %-26s\n", "path (ps)", "B0 slow", "B1 slow", "B0 fast", "B1 fast"; \
	        for (row = 1; row <= rows; row++) printf "%-44s %-26s %-26s %-26s %-26s\n", order[row], \
	          cell[order[row], 1], cell[order[row], 2], cell[order[row], 3], cell[order[row], 4] }' \
	  $(B1_REPORTS)/timing_b0_slow.rpt $(B1_REPORTS)/timing_b1_slow.rpt \
	  $(B1_REPORTS)/timing_b0_fast.rpt $(B1_REPORTS)/timing_b1_fast.rpt > $@
