# Our own sign-off scripts, run by laypnr (layout checks) and Poppy (simulations)
#
#   make checks               all of them on the final layout, netlist and RTL
#   make check-utilization    starting utilization on the floorplan
#   make check-spares         spare share and reach, and the spare-cell map
#   make check-slvt           SLVT share of the cells
#   make check-clock-tree     insertion and skew, each corner and mode alone
#   make check-scan           scan shift through every chain of the netlist
#   make check-reset          four-state reset of the RTL and the netlist
#
# Each prints one PASS or FAIL line and stops make on a FAIL. The layout
# scripts run through the stock flow's run target, which gives them the
# kit's LEF and Liberty files.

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
CHECKS_MACRO_MODELS = rtl/model/fakeram7_128x64.v rtl/model/fakeram_256x128.v
POPPY ?= poppy

TCLSH ?= tclsh

# $(call check_layout,script,log stem,settings)
check_layout = ( mkdir -p $(CHECKS_DIR); $(3) $(ORFS) run NUM_CORES=$(CHECKS_THREADS) \
  RUN_SCRIPT=$(CURDIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) > $(CHECKS_DIR)/$(2).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/$(2).log || tail -3 $(CHECKS_DIR)/$(2).log; exit $$status )

.PHONY: checks check-utilization check-spares check-slvt check-clock-tree check-scan check-reset
checks: check-utilization check-spares check-slvt check-clock-tree check-scan check-reset

check-utilization:
	@$(call check_layout,check_utilization,check_utilization,CHECK_LAYOUT=$(abspath $(CHECKS_FLOORPLAN)))

check-spares:
	@$(call check_layout,check_spares,check_spares,CHECK_LAYOUT=$(abspath $(CHECKS_FINAL)) SPARE_MAP=$(abspath $(CHECKS_DIR))/spare_cells.csv)

check-slvt:
	@$(call check_layout,check_vt_share,check_vt_share,CHECK_LAYOUT=$(abspath $(CHECKS_FINAL)))

check-clock-tree:
	@status=0; for corner in $(CHECKS_CORNERS); do for mode in $(CHECKS_MODES); do \
	  $(call check_layout,check_clock_tree,check_clock_tree_$${mode}_$${corner},CHECK_LAYOUT=$(abspath $(CHECKS_FINAL)) \
	    CHECK_SPEF=$(abspath $(CHECKS_SPEF)) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    CHECK_SDC=$(CURDIR)/constraints/renderer_$$mode.sdc) || status=1; done; done; exit $$status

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
