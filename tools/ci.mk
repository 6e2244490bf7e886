# Checks of every landing: the function checks of the sign-off command, the
# flow through global placement, equivalence of its netlist, the early
# sign-off and the floorplan check. Each step is counted, and the last line
# reads "N passed, N failed".

CI_DIR ?= $(CURDIR)/build/ci
CI_FLOW = FLOW_WORK=$(CI_DIR)/flow SYNTH_DIR=$(CI_DIR)/synth FLOW_NETLIST=$(CI_DIR)/synth/renderer.v
CI_LAYOUT = $(CI_DIR)/flow/results/asap7/renderer/base
CI_SIGNOFF = signoff run signoff/renderer.toml -j 4
CI_SIGNOFF_B0 = signoff run signoff/renderer_b0.toml -j 4

.PHONY: ci ci-placed-netlist
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@sh scripts/count_steps.sh $(CI_DIR)/steps.log \
	  "tools installed" "for tool in signoff gatesyn laypnr eqcheck openroad verilator; do command -v \$$tool || exit 1; done" \
	  "reference model self-check" "python3 model/check_model.py" \
	  "sign-off: lock, design, bench, coverage, mutants" "$(CI_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff" \
	  "bench runs from random register states" "$(MAKE) --no-print-directory check-random-start RANDOM_START_DIR=$(CI_DIR)/random_start" \
	  "occupancy assertion fires on a broken buffer" "$(MAKE) --no-print-directory check-occupancy-fails RANDOM_START_DIR=$(CI_DIR)/random_start" \
	  "respin B0 sources from the patches" "$(MAKE) --no-print-directory b0-sources B0_DIR=build/b0" \
	  "respin B0 sign-off: lock, design, bench, coverage, mutants" "$(CI_SIGNOFF_B0) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_b0" \
	  "respin B0 bench runs from random register states" "$(MAKE) --no-print-directory check-random-start-b0 RANDOM_START_DIR=$(CI_DIR)/random_start" \
	  "flow through global placement with its checks" "$(MAKE) --no-print-directory ci-flow $(CI_FLOW)" \
	  "floorplan check fails on a bad floorplan" "$(MAKE) --no-print-directory check-floorplan-fails $(CI_FLOW)" \
	  "equivalence of the placed netlist with the RTL" "$(MAKE) --no-print-directory ci-placed-netlist equiv $(CI_FLOW) EQ_NETLIST=$(CI_LAYOUT)/3_3_place_gp.v EQ_DIR=$(CI_DIR)/eqcheck" \
	  "early sign-off on the placed layout" "$(CI_SIGNOFF) --early $(CI_LAYOUT)/3_3_place_gp.def --out $(CI_DIR)/early"

ci-placed-netlist: $(FLOW_WORK)/stamps/global_place.done
	ODB_FILE=$(LAYOUT)/3_3_place_gp.odb VERILOG_FILE=$(LAYOUT)/3_3_place_gp.v \
	  $(call flow_run,flow/write_netlist.tcl,3_3_place_gp_netlist)
