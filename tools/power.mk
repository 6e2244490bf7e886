# Power by group: Poppy traces a netlist of the layout through the bench's
# workload run, and laypnr reports the layout's power by group on that
# activity (scripts/power_by_group.tcl)
#
#   make power-netlist    netlist of POWER_LAYOUT (.odb), for a stage that wrote none
#   make power-activity   the workload's activity of POWER_NETLIST in POWER_DIR/activity.saif
#   make power-report     power by group of POWER_LAYOUT in POWER_DIR/power_by_group.txt
#
# The settings (POWER_*) and the targets that use these stand in the top
# Makefile. Each step removes its old result first, so that a failed step
# leaves nothing that a later one could take for its own.

POWER_THREADS ?= 4
POWER_MACRO_MODELS = rtl/model/fakeram7_128x64.v rtl/model/fakeram_256x128.v

# laypnr in the flow's setting, which gives it the kit's LEF and Liberty
# files, with its logs under the power folder
POWER_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(POWER_DIR))/flow OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(POWER_THREADS) run

.PHONY: power-netlist power-activity power-report

power-netlist:
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/netlist.v
	@ODB_FILE=$(abspath $(POWER_LAYOUT)) VERILOG_FILE=$(abspath $(POWER_DIR))/netlist.v \
	  $(POWER_FLOW) RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  > $(POWER_DIR)/netlist.log 2>&1 || { tail -5 $(POWER_DIR)/netlist.log; exit 1; }
	@echo "netlist of $(POWER_LAYOUT): $(POWER_DIR)/netlist.v"

# Poppy's Verilator mode writes the SAIF file. It needs --trace-underscore,
# or the netlist's nets named _0123_ go untraced. Every x gets a random
# value of its own, fixed by the seed, as in the sign-off's activity run:
# the macro models drive x on every cycle without a read.
power-activity:
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/activity.saif
	@$(TCLSH) scripts/power_activity.tcl $(POWER_NETLIST) $(POWER_BENCH) $(POWER_DIR) $(POWER_MACRO_MODELS) > /dev/null
	@poppy verilate --binary --timing --trace-saif --trace-underscore --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style \
	  --top-module power_trace_tb --Mdir $(POWER_DIR)/obj -j $(POWER_THREADS) -o trace -f $(POWER_DIR)/files.f \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -20 $(POWER_DIR)/build.log; exit 1; }
	@$(POWER_DIR)/obj/trace +verilator+seed+1 $(POWER_PLUSARGS) +trace=$(POWER_DIR)/activity.saif > $(POWER_DIR)/bench.log 2>&1; \
	  status=$$?; grep -E '^(BENCH|FIGURE cycles)' $(POWER_DIR)/bench.log; \
	  test $$status -eq 0 && test "$$(grep -c '^BENCH FAIL' $(POWER_DIR)/bench.log)" -eq 0 \
	    && grep -q '^BENCH PASS' $(POWER_DIR)/bench.log && test -s $(POWER_DIR)/activity.saif

power-report:
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/power_by_group.txt
	@POWER_LAYOUT=$(abspath $(POWER_LAYOUT)) POWER_SPEF=$(if $(POWER_SPEF),$(abspath $(POWER_SPEF))) \
	  POWER_SDC=$(abspath $(POWER_SDC)) POWER_SAIF=$(abspath $(POWER_DIR))/activity.saif \
	  POWER_TABLE=$(abspath $(POWER_DIR))/power_by_group.txt POWER_LABEL="$(POWER_LABEL)" \
	  $(POWER_FLOW) RUN_SCRIPT=$(CURDIR)/scripts/power_by_group.tcl RUN_LOG_NAME_STEM=power_by_group \
	  > $(POWER_DIR)/power.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|activity:) ' $(POWER_DIR)/power.log; \
	  test $$status -eq 0 && test -s $(POWER_DIR)/power_by_group.txt && cat $(POWER_DIR)/power_by_group.txt
