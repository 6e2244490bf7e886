# Own checks of respin B1 that run eqcheck and laypnr
#
#   make equiv-b1            B1's final netlist against the B1 RTL
#   make check-spares-b1     spare share, whole groups and reach on B1's layout, with the
#                            spares that B0 and B1 used taken out
#
# The layouts and maps can be given (B1_LAYOUT, B1_B0_NETLIST, B1_USED_MAPS),
# for example a release build's, so that the checks run without a rebuild.

B1_LAYOUT ?= $(FLOW_WORK)/results/asap7/renderer/b1
B1_ECO_MAP ?= $(B1_LAYOUT)/eco_b1_spares.csv
B1_B0_ECO_MAP ?= $(FLOW_WORK)/results/asap7/renderer/b0/eco_b0_spares.csv
B1_B0_NETLIST ?= $(FLOW_WORK)/results/asap7/renderer/b0/6_final.v
B1_USED_MAPS ?= $(B1_B0_ECO_MAP) $(B1_ECO_MAP)
B1_CHECKS_WORK ?= build/b1checks
B1_CHECKS_DIR ?= build/checks_b1
B1_EQ_THREADS ?= 2

# Equivalence of B1's final netlist with the B1 RTL. eqcheck takes B0's
# hints (A0's stages with B0's changes and flag) with the count written in
# and the nine registers mapped to their spare flops. It proves every step,
# so the hints can only make it fail. No answer within the budget fails.
B1_B0_HINTS = $(B1_CHECKS_WORK)/b0_hints
B1_HINTS = $(B1_CHECKS_WORK)/eco_hints
B1_EQ_DIR = $(B1_CHECKS_WORK)/eqcheck

.PHONY: equiv-b1 check-spares-b1
equiv-b1: $(B1_LAYOUT)/6_final.v $(B1_ECO_MAP) $(B1_B0_ECO_MAP)
	@$(MAKE) --no-print-directory b1-sources
	@rm -rf $(B1_B0_HINTS) $(B1_HINTS)
	python3 tools/eco_hints.py $(SYNTH_DIR)/stages $(B1_B0_HINTS)/stages $(B1_B0_ECO_MAP)
	python3 tools/eco_hints_b1.py $(B1_B0_HINTS)/stages $(B1_HINTS)/stages $(B1_ECO_MAP)
	@$(MAKE) --no-print-directory equiv SYNTH_DIR=$(B1_HINTS) EQ_NETLIST=$(B1_LAYOUT)/6_final.v \
	  EQ_DIR=$(B1_EQ_DIR) EQ_THREADS=$(B1_EQ_THREADS) RTL_FILES="$(B1_RTL)"

# Spares of B1's layout, with every cell in B0's and B1's maps counted as
# used. The map written beside the log names the ECO and function of each
# used cell.
check-spares-b1:
	@$(MAKE) --no-print-directory check-spares CHECKS_RESULTS=$(B1_LAYOUT) CHECKS_DIR=$(B1_CHECKS_DIR) \
	  SPARE_USED_MAPS="$(abspath $(B1_USED_MAPS))"
