# Checks of every landing (make ci)

CI_DIR ?= $(CURDIR)/build/ci
CI_THREADS ?= 4

# The grade's make settings derive its folders from G1_DIR and SYNTH_DIR
# relative to the project, so CI gives them relative paths. A0's netlist
# must not be named on the command line either, because the grade's own
# make calls would inherit it.
CI_RELATIVE := $(shell realpath -m -s --relative-to=$(CURDIR) $(CI_DIR))
CI_FLOW = FLOW_WORK=$(CI_DIR)/flow SYNTH_DIR=$(CI_RELATIVE)/synth
CI_THREAD_SETTINGS = FLOW_THREADS=$(CI_THREADS) SYNTH_THREADS=$(CI_THREADS)
CI_LAYOUT = $(CI_DIR)/flow/results/asap7/renderer/base
CI_SIGNOFF = signoff run signoff/renderer.toml -j $(CI_THREADS)
CI_SIGNOFF_B0 = signoff run signoff/renderer_b0.toml -j $(CI_THREADS)

# Speed grade
CI_G1 = G1_DIR=$(CI_RELATIVE)/1g1
CI_G1_LAYOUT = $(CURDIR)/$(CI_RELATIVE)/1g1/flow/results/asap7/renderer/base
CI_SIGNOFF_G1 = signoff run signoff/renderer_1g1.toml -j $(CI_THREADS)

# Compact derivative
CI_COMPACT = COMPACT_DIR=$(CI_RELATIVE)/compact
CI_COMPACT_LAYOUT = $(CURDIR)/$(CI_RELATIVE)/compact/flow/results/asap7/renderer/base
CI_SIGNOFF_COMPACT = signoff run signoff/renderer_compact.toml -j $(CI_THREADS)

# Low-power derivative
CI_LP = LP_DIR=$(CI_RELATIVE)/lp
CI_LP_LAYOUT = $(CURDIR)/$(CI_RELATIVE)/lp/flow/results/asap7/renderer/base
CI_SIGNOFF_LP = signoff run signoff/renderer_lp.toml -j $(CI_THREADS)

# Wide-memory derivative
CI_WIDE = WIDE_DIR=$(CI_RELATIVE)/wide
CI_WIDE_LAYOUT = $(CURDIR)/$(CI_RELATIVE)/wide/flow/results/asap7/renderer/base
CI_SIGNOFF_WIDE = signoff run signoff/renderer_wide.toml -j $(CI_THREADS)

# Respin B1
CI_SIGNOFF_B1 = signoff run signoff/renderer_b1.toml -j $(CI_THREADS)

# Speed grade at 1.2 GHz
# Its sources stay in G2_DIR, where its design file names them, and only its
# synthesis, work area and copy of respin A0's pin shapes go under CI's folder.
CI_G2 = G2_SYNTH=$(CI_RELATIVE)/1g2/synth G2_FLOW_WORK=$(CURDIR)/$(CI_RELATIVE)/1g2/flow \
  G2_A0_PINS=$(CI_RELATIVE)/1g2/a0_pin_shapes.tsv
CI_G2_LAYOUT = $(CURDIR)/$(CI_RELATIVE)/1g2/flow/results/asap7/renderer/base
CI_SIGNOFF_G2 = signoff run signoff/renderer_1g2.toml -j $(CI_THREADS)

# The layout steps of the drop-in parts take respin A0's pin shapes, which
# the first group writes from CI's A0 floorplan. Their makes get the part's
# own flow settings file, which hides the rule of the pin shapes, so the
# shapes are a plain input there and no such make checks A0's floorplan
# again while A0's own steps use that work area.
CI_G1_DROP_IN = $(CI_G1) FLOW_CONFIG=flow/config_1g1.mk
CI_LP_DROP_IN = $(CI_G1) $(CI_LP) FLOW_CONFIG=flow/config_lp.mk
CI_WIDE_DROP_IN = $(CI_G1) $(CI_WIDE) FLOW_CONFIG=flow/config_wide.mk
CI_G2_DROP_IN = $(CI_G1) $(CI_G2) FLOW_CONFIG=flow/config_1g2.mk

# The first group makes the sources of B0, B1, the two patched derivatives
# and the 1.2 GHz grade, then A0's floorplan and A0's pin shapes from it.
# Three groups then run side by side, each with CI_THREADS threads: the
# function checks; the layouts of A0, both grades and the wide-memory
# derivative, with the 1.2 GHz grade's function checks; and the layouts of
# the compact and low-power derivatives, with the remaining function checks
# of B0, B1 and the wide-memory derivative. No later step remakes the
# sources or the pin shapes, so that no two calls write them at once.
.PHONY: ci ci-placed-netlist ci-floorplan ci-a0-pins ci-flow-1g1 ci-equiv-1g1 ci-flow-1g2 ci-equiv-1g2 \
  ci-flow-compact ci-equiv-compact ci-flow-lp ci-equiv-lp ci-flow-wide ci-equiv-wide
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@bash scripts/count_steps.sh $(CI_DIR)/steps \
	  "tools installed" "for tool in signoff gatesyn laypnr eqcheck poppy openroad verilator tclsh; do command -v \$$tool || exit 1; done" \
	  "reference model self-check" "python3 model/check_model.py" \
	  "respin B0 sources from the patches" "$(MAKE) --no-print-directory b0-sources B0_DIR=build/b0" \
	  "low-power derivative sources from the patches" "$(MAKE) --no-print-directory lp-sources B0_DIR=build/b0" \
	  "wide-memory derivative sources from the patches" "$(MAKE) --no-print-directory wide-sources B0_DIR=build/b0" \
	  "respin B1 sources from the patches" "$(MAKE) --no-print-directory b1-sources B0_DIR=build/b0" \
	  "1.2 GHz grade sources from the patches" "$(MAKE) --no-print-directory 1g2-sources B0_DIR=build/b0" \
	  "synthesis and floorplan of A0" "$(MAKE) --no-print-directory ci-floorplan $(CI_FLOW) $(CI_THREAD_SETTINGS)" \
	  "respin A0's pin shapes for the drop-in parts" "$(MAKE) --no-print-directory ci-a0-pins $(CI_FLOW) $(CI_G1) $(CI_G2) $(CI_THREAD_SETTINGS)" \
	  -- \
	  "sign-off: lock, design, bench, coverage, mutants" "$(CI_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff" \
	  "bench runs from random register states" "$(MAKE) --no-print-directory check-random-start RANDOM_START_DIR=$(CI_DIR)/random_start" \
	  "occupancy assertion fires on a broken buffer" "$(MAKE) --no-print-directory check-occupancy-fails RANDOM_START_DIR=$(CI_DIR)/random_start" \
	  "respin B0 sign-off: lock, design, bench, coverage, mutants" "$(CI_SIGNOFF_B0) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_b0" \
	  "grade sign-off: lock, design, bench at 909 ps, coverage, mutants" "$(CI_SIGNOFF_G1) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_1g1" \
	  "derivative sign-off: lock, design, bench, coverage, mutants" "$(CI_SIGNOFF_COMPACT) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_compact" \
	  -- \
	  "documents parse without a warning" "$(MAKE) --no-print-directory check-docs" \
	  "document check fails on a broken record" "$(MAKE) --no-print-directory check-docs-fails DOCS_CHECK_DIR=$(CI_DIR)/docs" \
	  "flow through global placement with its checks" "$(MAKE) --no-print-directory ci-flow $(CI_FLOW) $(CI_THREAD_SETTINGS)" \
	  "floorplan check fails on a bad floorplan" "$(MAKE) --no-print-directory check-floorplan-fails $(CI_FLOW)" \
	  "equivalence of the placed netlist with the RTL" "$(MAKE) --no-print-directory ci-placed-netlist equiv $(CI_FLOW) $(CI_THREAD_SETTINGS) EQ_NETLIST=$(CI_LAYOUT)/3_3_place_gp.v EQ_DIR=$(CI_DIR)/eqcheck" \
	  "early sign-off on the placed layout" "$(CI_SIGNOFF) --early $(CI_LAYOUT)/3_3_place_gp.def --out $(CI_DIR)/early" \
	  "grade synthesis at 909 ps" "$(MAKE) --no-print-directory synth-1g1 $(CI_G1) $(CI_THREAD_SETTINGS)" \
	  "grade flow through global placement with its checks" "$(MAKE) --no-print-directory ci-flow-1g1 $(CI_G1_DROP_IN) $(CI_THREAD_SETTINGS)" \
	  "grade equivalence of the placed netlist with the B0 RTL" "$(MAKE) --no-print-directory ci-equiv-1g1 $(CI_G1) $(CI_THREAD_SETTINGS) EQ_DIR=$(CI_DIR)/eqcheck_1g1" \
	  "grade early sign-off on the placed layout" "$(CI_SIGNOFF_G1) --early $(CI_G1_LAYOUT)/3_3_place_gp.def --out $(CI_DIR)/early_1g1" \
	  "1.2 GHz grade synthesis at 833 ps" "$(MAKE) --no-print-directory synth-1g2 $(CI_G2) $(CI_THREAD_SETTINGS)" \
	  "1.2 GHz grade flow through global placement with A0's floorplan check" "$(MAKE) --no-print-directory ci-flow-1g2 $(CI_G2_DROP_IN) $(CI_THREAD_SETTINGS)" \
	  "1.2 GHz grade equivalence of the placed netlist with its RTL" "$(MAKE) --no-print-directory ci-equiv-1g2 $(CI_G2) $(CI_THREAD_SETTINGS) EQ_DIR=$(CI_DIR)/eqcheck_1g2" \
	  "1.2 GHz grade early sign-off on the placed layout" "$(CI_SIGNOFF_G2) --early $(CI_G2_LAYOUT)/3_3_place_gp.def --out $(CI_DIR)/early_1g2" \
	  "1.2 GHz grade sign-off: lock, design, bench at 833 ps" "$(CI_SIGNOFF_G2) --only lock,design,bench --out $(CI_DIR)/signoff_1g2" \
	  "1.2 GHz grade RTL equal to the B1 RTL" "$(MAKE) --no-print-directory equiv-1g2-b1 G2_EQ_DIR=$(CI_RELATIVE)/g2equiv G2_EQ_THREADS=$(CI_THREADS)" \
	  "wide-memory derivative synthesis" "$(MAKE) --no-print-directory synth-wide $(CI_WIDE) $(CI_THREAD_SETTINGS)" \
	  "wide-memory derivative flow through global placement with its floorplan check" "$(MAKE) --no-print-directory ci-flow-wide $(CI_WIDE_DROP_IN) $(CI_THREAD_SETTINGS)" \
	  "wide-memory derivative floorplan check fails on a bad floorplan" "$(MAKE) --no-print-directory check-floorplan-wide-fails $(CI_WIDE_DROP_IN) $(CI_THREAD_SETTINGS)" \
	  "wide-memory derivative equivalence of the placed netlist with its RTL" "$(MAKE) --no-print-directory ci-equiv-wide $(CI_G1) $(CI_WIDE) $(CI_THREAD_SETTINGS) EQ_DIR=$(CI_DIR)/eqcheck_wide" \
	  "wide-memory derivative early sign-off on the placed layout" "$(CI_SIGNOFF_WIDE) --early $(CI_WIDE_LAYOUT)/3_3_place_gp.def --out $(CI_DIR)/early_wide" \
	  -- \
	  "detailed routing stops after a global route with overflow" "$(MAKE) --no-print-directory check-route-stop-fails" \
	  "respin B0 bench runs from random register states" "$(MAKE) --no-print-directory check-random-start-b0 RANDOM_START_DIR=$(CI_DIR)/random_start" \
	  "derivative synthesis" "$(MAKE) --no-print-directory synth-compact $(CI_COMPACT) $(CI_THREAD_SETTINGS)" \
	  "derivative flow through global placement with its floorplan check" "$(MAKE) --no-print-directory ci-flow-compact $(CI_COMPACT) $(CI_THREAD_SETTINGS)" \
	  "derivative floorplan check fails on a bad floorplan" "$(MAKE) --no-print-directory check-floorplan-compact-fails $(CI_COMPACT) $(CI_THREAD_SETTINGS)" \
	  "derivative equivalence of the placed netlist with the B0 RTL" "$(MAKE) --no-print-directory ci-equiv-compact $(CI_COMPACT) $(CI_THREAD_SETTINGS) EQ_DIR=$(CI_DIR)/eqcheck_compact" \
	  "derivative early sign-off on the placed layout" "$(CI_SIGNOFF_COMPACT) --early $(CI_COMPACT_LAYOUT)/3_3_place_gp.def --out $(CI_DIR)/early_compact" \
	  "low-power derivative synthesis" "$(MAKE) --no-print-directory synth-lp $(CI_LP) $(CI_THREAD_SETTINGS)" \
	  "low-power derivative flow through global placement with A0's floorplan check" "$(MAKE) --no-print-directory ci-flow-lp $(CI_LP_DROP_IN) $(CI_THREAD_SETTINGS)" \
	  "low-power derivative equivalence of the placed netlist with its RTL" "$(MAKE) --no-print-directory ci-equiv-lp $(CI_G1) $(CI_LP) $(CI_THREAD_SETTINGS) EQ_DIR=$(CI_DIR)/eqcheck_lp" \
	  "low-power derivative early sign-off on the placed layout" "$(CI_SIGNOFF_LP) --early $(CI_LP_LAYOUT)/3_3_place_gp.def --out $(CI_DIR)/early_lp" \
	  "low-power derivative sign-off: lock, design, bench" "$(CI_SIGNOFF_LP) --only lock,design,bench --out $(CI_DIR)/signoff_lp" \
	  "wide-memory derivative sign-off: lock, design, bench" "$(CI_SIGNOFF_WIDE) --only lock,design,bench --out $(CI_DIR)/signoff_wide" \
	  "wide-memory derivative store testbench against B0's store" "$(MAKE) --no-print-directory check-store-wide STORE_TB_DIR=$(CI_DIR)/store_tb" \
	  "wide-memory derivative store testbench fails on a wrong quarter select" "$(MAKE) --no-print-directory check-store-wide-fails STORE_TB_DIR=$(CI_DIR)/store_tb" \
	  "respin B1 sign-off: lock, design, bench" "$(CI_SIGNOFF_B1) --only lock,design,bench --out $(CI_DIR)/signoff_b1" \
	  "respin B1 bench runs from random register states" "$(MAKE) --no-print-directory check-random-start-b1 RANDOM_START_DIR=$(CI_DIR)/random_start"

ci-placed-netlist: $(FLOW_WORK)/stamps/global_place.done
	ODB_FILE=$(LAYOUT)/3_3_place_gp.odb VERILOG_FILE=$(LAYOUT)/3_3_place_gp.v \
	  $(call flow_run,flow/write_netlist.tcl,3_3_place_gp_netlist)

# A0 through its floorplan
ci-floorplan:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory floorplan

# The pin shapes' rule reads the floorplan of the A0 work area that
# FLOW_WORK names, so this make needs CI's A0 settings as well as G1_DIR,
# and the 1.2 GHz grade's CI settings for its copy of the shapes.
ci-a0-pins:
	$(MAKE) --no-print-directory $(G1_A0_PINS) $(G2_A0_PINS)
	@test -s $(G1_A0_PINS) && test -s $(G2_A0_PINS)

ci-flow-1g1:
	$(MAKE) --no-print-directory global-place-1g1
	$(MAKE) --no-print-directory flow-checks check-floorplan-global $(G1_SETTINGS)

ci-equiv-1g1:
	$(MAKE) --no-print-directory ci-placed-netlist equiv $(G1_SETTINGS) EQ_NETLIST=$(G1_LAYOUT)/3_3_place_gp.v

ci-flow-1g2:
	$(MAKE) --no-print-directory global-place-1g2
	$(MAKE) --no-print-directory flow-checks check-floorplan-global $(G2_SETTINGS)

ci-equiv-1g2:
	$(MAKE) --no-print-directory ci-placed-netlist equiv $(G2_SETTINGS) EQ_NETLIST=$(G2_BASE)/3_3_place_gp.v

ci-flow-compact:
	$(MAKE) --no-print-directory flow-checks $(COMPACT_SETTINGS)
	$(MAKE) --no-print-directory check-floorplan-global-compact

ci-equiv-compact:
	$(MAKE) --no-print-directory ci-placed-netlist equiv $(COMPACT_SETTINGS) EQ_NETLIST=$(COMPACT_BASE)/3_3_place_gp.v

ci-flow-lp:
	$(MAKE) --no-print-directory global-place-lp
	$(MAKE) --no-print-directory flow-checks check-floorplan-global $(LP_SETTINGS)

ci-equiv-lp:
	$(MAKE) --no-print-directory ci-placed-netlist equiv $(LP_SETTINGS) EQ_NETLIST=$(LP_BASE)/3_3_place_gp.v

# The derivative's own floorplan check, because A0's looks for eight
# 256x128 macros in the delay store
ci-flow-wide:
	$(MAKE) --no-print-directory global-place-wide
	$(MAKE) --no-print-directory check-floorplan-global-wide
	$(MAKE) --no-print-directory flow-checks $(WIDE_SETTINGS)

ci-equiv-wide:
	$(MAKE) --no-print-directory ci-placed-netlist equiv $(WIDE_SETTINGS) EQ_NETLIST=$(WIDE_BASE)/3_3_place_gp.v
