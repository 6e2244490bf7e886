# Our own sign-off scripts, run by laypnr (layout checks) and Poppy (simulations)
#
#   make checks               all of them on the final layout, netlist and RTL
#   make check-utilization    starting utilization on the floorplan
#   make check-spares         spare share and reach, and the spare-cell map
#   make check-slvt           SLVT share of the cells
#   make check-clock-tree     insertion, skew and mean arrival, each corner and mode alone;
#                             with CHECKS_ARRIVAL_REFERENCE, the mean arrival against
#                             the figures that another layout's check wrote there
#   make check-clock-arrival-fails
#                             the comparison must fail against a reference 6 ps off
#   make check-scan           scan shift through every chain of the netlist
#   make check-reset          four-state reset of the RTL and the netlist
#
# Each prints one PASS or FAIL line and stops make on a FAIL. The clock-tree
# check prints a second line for the mean arrival, a FIGURE alone or, against
# a reference, PASS or FAIL. The layout scripts run through the stock flow's
# run target, which gives them the kit's LEF and Liberty files.

CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 2
CHECKS_RESULTS ?= $(LAYOUT)
CHECKS_FLOORPLAN ?= $(CHECKS_RESULTS)/2_floorplan.odb
CHECKS_FINAL ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_SPEF ?= $(CHECKS_RESULTS)/6_final.spef
CHECKS_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
CHECKS_CHAINS ?= $(CHECKS_RESULTS)/scan_chains.txt
CHECKS_CORNERS ?= slow fast
CHECKS_MODES ?= func shift
# Constraints of each mode, the name that the figures files give this
# layout, and the folder of another layout's figures files to compare with
CHECKS_SDC_func ?= constraints/renderer_func.sdc
CHECKS_SDC_shift ?= constraints/renderer_shift.sdc
CHECKS_LABEL ?= A0
CHECKS_ARRIVAL_REFERENCE ?=
CHECKS_MACRO_MODELS = rtl/model/fakeram7_128x64.v rtl/model/fakeram_256x128.v
POPPY ?= poppy

TCLSH ?= tclsh

# $(call check_layout,script,log stem,settings)
check_layout = ( mkdir -p $(CHECKS_DIR); $(3) $(ORFS) run NUM_CORES=$(CHECKS_THREADS) \
  RUN_SCRIPT=$(CURDIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) > $(CHECKS_DIR)/$(2).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|FIGURE) ' $(CHECKS_DIR)/$(2).log || tail -3 $(CHECKS_DIR)/$(2).log; exit $$status )

.PHONY: checks check-utilization check-spares check-slvt check-clock-tree check-clock-arrival-fails check-scan check-reset
checks: check-utilization check-spares check-slvt check-clock-tree check-scan check-reset

check-utilization:
	@$(call check_layout,check_utilization,check_utilization,CHECK_LAYOUT=$(abspath $(CHECKS_FLOORPLAN)))

check-spares:
	@$(call check_layout,check_spares,check_spares,CHECK_LAYOUT=$(abspath $(CHECKS_FINAL)) SPARE_MAP=$(abspath $(CHECKS_DIR))/spare_cells.csv)

check-slvt:
	@$(call check_layout,check_vt_share,check_vt_share,CHECK_LAYOUT=$(abspath $(CHECKS_FINAL)))

# Each session writes its figures to clock_tree_MODE_CORNER.figures, and old
# ones are removed first, so that a reference never outlives its own run.
check_clock_tree = $(call check_layout,check_clock_tree,check_clock_tree_$(1)_$(2),CHECK_LAYOUT=$(abspath $(CHECKS_FINAL)) \
  CHECK_SPEF=$(abspath $(CHECKS_SPEF)) CHECK_CORNER=$(2) CHECK_MODE=$(1) CHECK_SDC=$(abspath $(CHECKS_SDC_$(1))) \
  CHECK_LABEL=$(CHECKS_LABEL) CHECK_FIGURES=$(abspath $(CHECKS_DIR))/clock_tree_$(1)_$(2).figures \
  $(if $(CHECKS_ARRIVAL_REFERENCE),CHECK_REFERENCE=$(abspath $(CHECKS_ARRIVAL_REFERENCE))/clock_tree_$(1)_$(2).figures))

check-clock-tree:
	@rm -f $(CHECKS_DIR)/clock_tree_*.figures
	@status=0; \
	$(foreach corner,$(CHECKS_CORNERS),$(foreach mode,$(CHECKS_MODES),$(call check_clock_tree,$(mode),$(corner)) || status=1;)) \
	exit $$status

# A0's slow func figures with the mean arrival moved 6 ps later must fail A0's
# own comparison, with the difference in the FAIL line.
CHECKS_BAD_ARRIVAL = $(CHECKS_DIR)/arrival_6ps
check-clock-arrival-fails:
	@$(MAKE) --no-print-directory check-clock-tree CHECKS_CORNERS=slow CHECKS_MODES=func \
	  CHECKS_DIR=$(CHECKS_BAD_ARRIVAL)/reference CHECKS_ARRIVAL_REFERENCE=
	@awk '$$1 == "label" { $$2 = "reference" } $$1 == "mean_arrival_ps" { $$3 = sprintf("%.3f", $$3 + 6) } { print }' \
	  $(CHECKS_BAD_ARRIVAL)/reference/clock_tree_func_slow.figures > $(CHECKS_BAD_ARRIVAL)/clock_tree_func_slow.figures
	@$(MAKE) --no-print-directory check-clock-tree CHECKS_CORNERS=slow CHECKS_MODES=func \
	  CHECKS_DIR=$(CHECKS_BAD_ARRIVAL)/compared CHECKS_ARRIVAL_REFERENCE=$(CHECKS_BAD_ARRIVAL) \
	  > $(CHECKS_BAD_ARRIVAL)/compared.log 2>&1; status=$$?; grep -E '^(PASS|FAIL) ' $(CHECKS_BAD_ARRIVAL)/compared.log; \
	  test $$status -ne 0 && grep -q '^FAIL clock arrival func slow: .*difference -6.00 ps' $(CHECKS_BAD_ARRIVAL)/compared.log

check-scan:
	@$(TCLSH) scripts/scan_shift_sim.tcl $(CHECKS_NETLIST) $(CHECKS_CHAINS) $(CHECKS_DIR)/scan $(CHECKS_MACRO_MODELS) > /dev/null
	@$(POPPY) sim -f $(CHECKS_DIR)/scan/files.f --top scan_shift_tb -nospecify --threads $(CHECKS_THREADS) \
	  > $(CHECKS_DIR)/scan/sim.log 2>&1; status=$$?; grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/scan/sim.log; exit $$status

check-reset:
	@$(TCLSH) scripts/four_state_reset.tcl $(CHECKS_DIR)/reset_rtl $(RTL_FILES) $(CHECKS_MACRO_MODELS) tb/kit_cells.v
	@$(POPPY) sim -f $(CHECKS_DIR)/reset_rtl/files.f --top four_state_reset_tb --threads $(CHECKS_THREADS) \
	  > $(CHECKS_DIR)/reset_rtl/sim.log 2>&1; status=$$?; echo "RTL: $$(grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/reset_rtl/sim.log)"; exit $$status
	@$(TCLSH) scripts/four_state_reset.tcl $(CHECKS_DIR)/reset_netlist -cells $(CHECKS_MACRO_MODELS) $(CHECKS_NETLIST)
	@$(POPPY) sim -f $(CHECKS_DIR)/reset_netlist/files.f --top four_state_reset_tb -nospecify --threads $(CHECKS_THREADS) \
	  > $(CHECKS_DIR)/reset_netlist/sim.log 2>&1; status=$$?; echo "netlist: $$(grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/reset_netlist/sim.log)"; exit $$status
