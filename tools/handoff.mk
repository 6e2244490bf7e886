# Hand-off of every level, the check of its constraints, and the XOR of the GDS
#
#   make handoff                 A0, B0, B1, the two speed grades and the compact, low-power and
#                                wide-memory derivatives (HANDOFF_REVISIONS), each into its own
#                                folder with its constraint and Liberty checks, then the XOR
#   make handoff-a0 | handoff-b0 | handoff-b1 | handoff-1g1 | handoff-compact | handoff-lp | handoff-wide
#        | handoff-1g2
#                                one of them; handoff-1g1, handoff-compact, handoff-lp, handoff-wide and
#                                handoff-1g2 first bring that part's layout up to date, handoff-b1 writes
#                                A0's LEF and spare map first and compares B1's LEF with A0's, and
#                                handoff-1g2 writes A0's LEF first and compares the grade's with it
#   make handoff-revision        one revision: HANDOFF_LAYOUT (its results folder) into HANDOFF_DIR,
#                                with its constraints HANDOFF_FUNC_SDC and HANDOFF_SHIFT_SDC;
#                                for B0 also HANDOFF_ECO_MAP (the ECO's map of the spares it used),
#                                for B1 also HANDOFF_EARLIER_ECO_MAP (B0's map)
#   make handoff-sdc-check       that revision's SDC of each mode and corner, timed with its
#                                netlist and SPEF, against HANDOFF_SIGNOFF (a sign-off run's folder)
#   make handoff-sdc-check-fails the check must fail on an SDC with one port delay 5 ps off
#   make handoff-liberty-check   that revision's Liberty view of each mode and corner, timed
#                                alone with the SDC of the same mode and corner, against
#                                HANDOFF_SIGNOFF
#   make handoff-liberty-check-fails
#                                the check must fail on a view with one output arc 5 ps slower
#   make xor                     B0's GDS against A0's, layer by layer
#   make xor-fails               the XOR must fail on B0's GDS with one cell moved
#   make xor-unnamed-fails       the XOR must fail on GDS that hold a layer outside the kit's map
#   make xor-release             A0's and B0's GDS against release 1.0's (RELEASE_GDS), which
#                                may hold the placement regions that the final GDS leaves out

HANDOFF_ROOT ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_REVISIONS ?= a0 b0 b1 1g1 compact lp wide 1g2

# Each revision's layout, constraints and sign-off run
HANDOFF_A0_LAYOUT ?= $(LAYOUT)
HANDOFF_B0_LAYOUT ?= $(B0_LAYOUT)
HANDOFF_B0_ECO_MAP ?= $(HANDOFF_B0_LAYOUT)/eco_b0_spares.csv
HANDOFF_B1_LAYOUT ?= $(B1_LAYOUT)
HANDOFF_B1_ECO_MAP ?= $(HANDOFF_B1_LAYOUT)/eco_b1_spares.csv
HANDOFF_1G1_LAYOUT ?= $(G1_LAYOUT)
HANDOFF_A0_SIGNOFF ?= build/signoff/renderer
HANDOFF_B0_SIGNOFF ?= build/signoff/renderer_b0
HANDOFF_B1_SIGNOFF ?= build/signoff/renderer_b1
HANDOFF_1G1_SIGNOFF ?= build/signoff/renderer_1g1
HANDOFF_COMPACT_LAYOUT ?= $(COMPACT_LAYOUT)
HANDOFF_COMPACT_SIGNOFF ?= build/signoff/renderer_compact
HANDOFF_LP_LAYOUT ?= $(LP_LAYOUT)
HANDOFF_LP_SIGNOFF ?= build/signoff/renderer_lp
HANDOFF_WIDE_LAYOUT ?= $(WIDE_LAYOUT)
HANDOFF_WIDE_SIGNOFF ?= build/signoff/renderer_wide
HANDOFF_1G2_LAYOUT ?= $(G2_LAYOUT)
HANDOFF_1G2_SIGNOFF ?= build/signoff/renderer_1g2

HANDOFF_A0 = HANDOFF_LAYOUT=$(HANDOFF_A0_LAYOUT) HANDOFF_DIR=$(HANDOFF_ROOT)/a0 HANDOFF_SIGNOFF=$(HANDOFF_A0_SIGNOFF)
HANDOFF_B0 = HANDOFF_LAYOUT=$(HANDOFF_B0_LAYOUT) HANDOFF_DIR=$(HANDOFF_ROOT)/b0 HANDOFF_SIGNOFF=$(HANDOFF_B0_SIGNOFF) \
  HANDOFF_ECO_MAP=$(HANDOFF_B0_ECO_MAP)
# B1 runs on A0's constraints as B0 does, and its spare map shows the
# spares of both ECOs.
HANDOFF_B1 = HANDOFF_LAYOUT=$(HANDOFF_B1_LAYOUT) HANDOFF_DIR=$(HANDOFF_ROOT)/b1 HANDOFF_SIGNOFF=$(HANDOFF_B1_SIGNOFF) \
  HANDOFF_ECO_MAP=$(HANDOFF_B1_ECO_MAP) HANDOFF_EARLIER_ECO_MAP=$(HANDOFF_B0_ECO_MAP)
# The grade has none of A0's clip nets, so its spare map holds the spares'
# reach only to the one kept net it has.
HANDOFF_1G1 = HANDOFF_LAYOUT=$(HANDOFF_1G1_LAYOUT) HANDOFF_DIR=$(HANDOFF_ROOT)/1g1 HANDOFF_SIGNOFF=$(HANDOFF_1G1_SIGNOFF) \
  HANDOFF_FUNC_SDC=constraints/renderer_1g1_func.sdc SPARE_KEPT_NETS='*credit_low'
# The derivative runs on A0's constraints, and has credit_low alone as well.
HANDOFF_COMPACT = HANDOFF_LAYOUT=$(HANDOFF_COMPACT_LAYOUT) HANDOFF_DIR=$(HANDOFF_ROOT)/compact \
  HANDOFF_SIGNOFF=$(HANDOFF_COMPACT_SIGNOFF) SPARE_KEPT_NETS='*credit_low'
# The low-power derivative too.
HANDOFF_LP = HANDOFF_LAYOUT=$(HANDOFF_LP_LAYOUT) HANDOFF_DIR=$(HANDOFF_ROOT)/lp \
  HANDOFF_SIGNOFF=$(HANDOFF_LP_SIGNOFF) SPARE_KEPT_NETS='*credit_low'
# And the wide-memory derivative.
# Its constraints derate the 256x256 macro in place of the 256x128, and its
# flow settings name that macro's LEF and Liberty.
HANDOFF_WIDE = HANDOFF_LAYOUT=$(HANDOFF_WIDE_LAYOUT) HANDOFF_DIR=$(HANDOFF_ROOT)/wide \
  HANDOFF_SIGNOFF=$(HANDOFF_WIDE_SIGNOFF) SPARE_KEPT_NETS='*credit_low' \
  HANDOFF_FUNC_SDC=constraints/renderer_wide_func.sdc HANDOFF_SHIFT_SDC=constraints/renderer_wide_shift.sdc \
  FLOW_CONFIG=$(WIDE_CONFIG)
# The second grade is built from the B1 RTL without its kept status net, and
# synthesis keeps none of A0's clip nets, so credit_low is its one kept net.
HANDOFF_1G2 = HANDOFF_LAYOUT=$(HANDOFF_1G2_LAYOUT) HANDOFF_DIR=$(HANDOFF_ROOT)/1g2 HANDOFF_SIGNOFF=$(HANDOFF_1G2_SIGNOFF) \
  HANDOFF_FUNC_SDC=constraints/renderer_1g2_func.sdc SPARE_KEPT_NETS='*credit_low'

# One revision
HANDOFF_LAYOUT ?= $(HANDOFF_A0_LAYOUT)
HANDOFF_DIR ?= $(HANDOFF_ROOT)/a0
HANDOFF_SIGNOFF ?= $(HANDOFF_A0_SIGNOFF)
HANDOFF_FUNC_SDC ?= constraints/renderer_func.sdc
HANDOFF_SHIFT_SDC ?= constraints/renderer_shift.sdc
HANDOFF_ECO_MAP ?=
HANDOFF_EARLIER_ECO_MAP ?=
HANDOFF_REFERENCE_MAP ?= $(HANDOFF_ROOT)/a0/renderer_spares.csv
HANDOFF_NAME = $(notdir $(HANDOFF_DIR))
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
# The sign-off's names of the corners
HANDOFF_SIGNOFF_CORNER_slow = SS
HANDOFF_SIGNOFF_CORNER_fast = FF
HANDOFF_TOLERANCE ?= 1
HANDOFF_LIBERTY_TOLERANCE ?= 2
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/renderer,.gds .lef .v _spares.csv \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc _$(mode)_$(corner).lib _$(mode)_$(corner)_min.lib)))
HANDOFF_CHECKS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/check/$(mode)_$(corner).rpt))
HANDOFF_LIBERTY_CHECKS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/check/liberty_$(mode)_$(corner).rpt))
handoff_mode_sdc = $(if $(filter func,$(1)),$(HANDOFF_FUNC_SDC),$(HANDOFF_SHIFT_SDC))
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-a0 handoff-b0 handoff-b1 handoff-1g1 handoff-compact handoff-lp handoff-wide handoff-1g2
.PHONY: handoff-revision handoff-sdc-check handoff-liberty-check
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
	$(MAKE) --no-print-directory xor

handoff-a0:
	$(MAKE) --no-print-directory handoff-revision handoff-sdc-check handoff-liberty-check $(HANDOFF_A0)

handoff-b0:
	$(MAKE) --no-print-directory handoff-revision handoff-sdc-check handoff-liberty-check $(HANDOFF_B0)

# B1's spare map is held to A0's and its LEF must equal A0's, so A0's two
# files are written first.
handoff-b1:
	@test -n "$(HANDOFF_B1_LAYOUT)" || { echo "handoff-b1: no layout of B1 (give HANDOFF_B1_LAYOUT)"; exit 2; }
	$(MAKE) --no-print-directory $(HANDOFF_ROOT)/a0/renderer.lef $(HANDOFF_REFERENCE_MAP) $(HANDOFF_A0)
	$(MAKE) --no-print-directory handoff-revision handoff-sdc-check handoff-liberty-check $(HANDOFF_B1)
	@$(COMPARE_LEF) --name B1 $(LEF_REFERENCE) $(HANDOFF_ROOT)/b1/renderer.lef

# The grade's and the derivative's stages run in a make with their own
# settings, so their layouts are brought up to date there first.
handoff-1g1:
	$(MAKE) --no-print-directory gds-1g1
	$(MAKE) --no-print-directory handoff-revision handoff-sdc-check handoff-liberty-check $(HANDOFF_1G1)

handoff-compact:
	$(MAKE) --no-print-directory gds-compact
	$(MAKE) --no-print-directory handoff-revision handoff-sdc-check handoff-liberty-check $(HANDOFF_COMPACT)

handoff-lp:
	$(MAKE) --no-print-directory gds-lp
	$(MAKE) --no-print-directory handoff-revision handoff-sdc-check handoff-liberty-check $(HANDOFF_LP)

handoff-wide:
	$(MAKE) --no-print-directory gds-wide
	$(MAKE) --no-print-directory handoff-revision handoff-sdc-check handoff-liberty-check $(HANDOFF_WIDE)

# The second grade's LEF must equal A0's, so A0's is written first.
handoff-1g2:
	$(MAKE) --no-print-directory gds-1g2
	$(MAKE) --no-print-directory $(HANDOFF_ROOT)/a0/renderer.lef $(HANDOFF_A0)
	$(MAKE) --no-print-directory handoff-revision handoff-sdc-check handoff-liberty-check $(HANDOFF_1G2)
	@$(COMPARE_LEF) --name '1.2 GHz grade' $(LEF_REFERENCE) $(HANDOFF_ROOT)/1g2/renderer.lef

handoff-revision: $(HANDOFF_FILES)

handoff-sdc-check: $(HANDOFF_CHECKS)

handoff-liberty-check: $(HANDOFF_LIBERTY_CHECKS)

$(HANDOFF_DIR)/renderer.gds: $(HANDOFF_LAYOUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/renderer.v: $(HANDOFF_LAYOUT)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_RUN = RESULTS_DIR=$(abspath $(HANDOFF_LAYOUT)) LOG_DIR=$(abspath $(HANDOFF_DIR))/logs NUM_CORES=$(HANDOFF_THREADS)
# Steps that the sign-off's own tools must run, in the flow setting
HANDOFF_OPENROAD = OPENROAD_EXE=$(shell command -v openroad)

# Abstract of the final layout
$(HANDOFF_DIR)/renderer.lef: $(HANDOFF_LAYOUT)/6_final.odb scripts/handoff_lef.tcl
	@mkdir -p $(@D)
	HANDOFF_LEF=$(abspath $@) $(call flow_run,scripts/handoff_lef.tcl,lef) $(HANDOFF_RUN)

# The second grade's abstract, from a make of any other revision, in a make
# with the grade's settings
ifneq ($(HANDOFF_DIR),$(HANDOFF_ROOT)/1g2)
$(HANDOFF_ROOT)/1g2/renderer.lef: FORCE
	$(MAKE) --no-print-directory $@ $(HANDOFF_1G2)
endif

# SPEF, extracted from the final DEF as the sign-off extracts it, in
# OpenROAD. The kit has one set of extraction rules, so the fast corner's
# file is a copy of the slow one's.
$(HANDOFF_DIR)/renderer_slow.spef: $(HANDOFF_LAYOUT)/6_final.def scripts/handoff_parasitics.tcl
	@mkdir -p $(@D)
	HANDOFF_DEF=$(abspath $<) HANDOFF_SPEF=$(abspath $@) \
	  $(call flow_run,scripts/handoff_parasitics.tcl,parasitics) $(HANDOFF_RUN) $(HANDOFF_OPENROAD)

$(HANDOFF_DIR)/renderer_fast.spef: $(HANDOFF_DIR)/renderer_slow.spef
	cp $< $@

# Constraints by mode and corner
# The sign-off constraints count port delays from the clock arrival at one
# register, which the sign-off run names. Its arrival is measured on the
# delivered SPEF, one corner a session, with the sign-off run's libraries,
# and each mode's port delays are rewritten against the clock port with it.
# Each file then holds at its own corner only, since the two corners'
# arrivals differ by about 100 ps.
#
# The check times the delivered netlist and SPEF with each file, one corner
# a session, and compares every port's worst setup and hold slack with the
# sign-off run of the same layout, mode and corner. It runs in OpenROAD, the
# sign-off's timer: the router's own timed the paths from out_ready up to
# 11.5 ps slower on the same netlist, SPEF and constraints, which is more
# than the check allows.
handoff_signed = $(wildcard $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_SIGNOFF)/timing/$(1)/$(HANDOFF_SIGNOFF_CORNER_$(2))/sta.tsv)
HANDOFF_SIGNED_RUN = HANDOFF_SIGNOFF=$(abspath $(HANDOFF_SIGNOFF))

define handoff_sdc_rules
$(HANDOFF_DIR)/$(1)_$(2).latency: $(HANDOFF_LAYOUT)/6_final.odb $(HANDOFF_DIR)/renderer_$(2).spef \
  $(call handoff_mode_sdc,$(1)) scripts/handoff_sdc.tcl $(call handoff_signed,$(1),$(2))
	HANDOFF_STAGE=measure HANDOFF_CORNER=$(2) HANDOFF_ODB=$$(abspath $$<) HANDOFF_SPEF=$$(abspath $$(word 2,$$^)) \
	  HANDOFF_SDC=$$(abspath $$(word 3,$$^)) HANDOFF_LATENCY=$$(abspath $$@) $$(HANDOFF_SIGNED_RUN) \
	  HANDOFF_MODE=$(1) HANDOFF_SIGNOFF_CORNER=$(HANDOFF_SIGNOFF_CORNER_$(2)) \
	  $$(call flow_run,scripts/handoff_sdc.tcl,measure_$(1)_$(2)) CORNERS=$(2) $$(HANDOFF_RUN)

$(HANDOFF_DIR)/renderer_$(1)_$(2).sdc: $(call handoff_mode_sdc,$(1)) $(HANDOFF_DIR)/$(1)_$(2).latency scripts/handoff_sdc.tcl
	HANDOFF_STAGE=write HANDOFF_CORNER=$(2) HANDOFF_SDC=$$< HANDOFF_LATENCY=$$(word 2,$$^) \
	  HANDOFF_DATABASE=$$(patsubst $(CURDIR)/%,%,$$(abspath $(HANDOFF_LAYOUT)/6_final.odb)) HANDOFF_OUT=$$@ \
	  $(TCLSH) scripts/handoff_sdc.tcl

$(HANDOFF_DIR)/check/$(1)_$(2).rpt: $(HANDOFF_DIR)/renderer.v $(HANDOFF_DIR)/renderer_$(2).spef \
  $(HANDOFF_DIR)/renderer_$(1)_$(2).sdc $(HANDOFF_LAYOUT)/6_final.def scripts/handoff_sdc.tcl \
  $(call handoff_signed,$(1),$(2))
	@mkdir -p $$(@D)
	@HANDOFF_STAGE=check HANDOFF_NETLIST=$$(abspath $$<) HANDOFF_SPEF=$$(abspath $$(word 2,$$^)) \
	  HANDOFF_SDC=$$(abspath $$(word 3,$$^)) HANDOFF_DEF=$$(abspath $$(word 4,$$^)) $$(HANDOFF_SIGNED_RUN) \
	  HANDOFF_MODE=$(1) HANDOFF_SIGNOFF_CORNER=$(HANDOFF_SIGNOFF_CORNER_$(2)) \
	  HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) HANDOFF_REPORT=$$(abspath $$@).new \
	  $$(call flow_run,scripts/handoff_sdc.tcl,check_$(1)_$(2)) CORNERS=$(2) $$(HANDOFF_RUN) $$(HANDOFF_OPENROAD) \
	  > $$(@D)/$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL) handoff_sdc' $$(@D)/$(1)_$(2).log || tail -3 $$(@D)/$(1)_$(2).log; \
	  test $$$$status -eq 0 && mv $$@.new $$@
.PRECIOUS: $(HANDOFF_DIR)/$(1)_$(2).latency
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rules,$(mode),$(corner)))))

# Liberty by mode and corner
# Each view is made by the sign-off's timer from the delivered netlist, SPEF
# and SDC of its mode and corner, with the sign-off run's libraries of that
# corner, one corner a session: with both loaded, the fast view gets the slow
# clock-to-output. A first session times the block flat with that SDC. The
# timer's model is then written from the SDC without its port drivers, which
# it would count into every arc, and with the slew that each driver gave its
# port. A third session times the model alone with the SDC and moves each arc
# by what it misses against the flat timing. Each view comes with a second
# file for early paths (read_liberty -min), since one table can't give both
# delays of an output.
#
# The check times each view alone, in a top that holds one instance of it,
# with the SDC of the same mode and corner, and compares every port's worst
# setup and hold slack with the sign-off run of the same layout.
HANDOFF_MODEL = $(HANDOFF_DIR)/model
handoff_liberty_signed = $(HANDOFF_SIGNED_RUN) HANDOFF_MODE=$(1) HANDOFF_SIGNOFF_CORNER=$(HANDOFF_SIGNOFF_CORNER_$(2))
handoff_liberty_run = $(call flow_run,scripts/handoff_liberty.tcl,liberty_$(1)) CORNERS=$(2) $(HANDOFF_RUN) $(HANDOFF_OPENROAD)

define handoff_liberty_rules
$(HANDOFF_MODEL)/$(1)_$(2).flat: $(HANDOFF_DIR)/renderer.v $(HANDOFF_DIR)/renderer_$(2).spef \
  $(HANDOFF_DIR)/renderer_$(1)_$(2).sdc scripts/handoff_liberty.tcl $(call handoff_signed,$(1),$(2))
	@mkdir -p $$(@D)
	HANDOFF_STAGE=flat HANDOFF_NETLIST=$$(abspath $$<) HANDOFF_SPEF=$$(abspath $$(word 2,$$^)) \
	  HANDOFF_SDC=$$(abspath $$(word 3,$$^)) HANDOFF_FLAT=$$(abspath $$@) $$(call handoff_liberty_signed,$(1),$(2)) \
	  $$(call handoff_liberty_run,flat_$(1)_$(2),$(2))

$(HANDOFF_MODEL)/renderer_$(1)_$(2).model: $(HANDOFF_DIR)/renderer.v $(HANDOFF_DIR)/renderer_$(2).spef \
  $(HANDOFF_DIR)/renderer_$(1)_$(2).sdc $(HANDOFF_MODEL)/$(1)_$(2).flat scripts/handoff_liberty.tcl \
  $(call handoff_signed,$(1),$(2))
	HANDOFF_STAGE=model HANDOFF_NETLIST=$$(abspath $$<) HANDOFF_SPEF=$$(abspath $$(word 2,$$^)) \
	  HANDOFF_SDC=$$(abspath $$(word 3,$$^)) HANDOFF_FLAT=$$(abspath $$(word 4,$$^)) \
	  HANDOFF_LIBRARY=renderer_$(1)_$(2) HANDOFF_MODEL=$$(abspath $$@) $$(call handoff_liberty_signed,$(1),$(2)) \
	  $$(call handoff_liberty_run,model_$(1)_$(2),$(2))

$(HANDOFF_DIR)/renderer_$(1)_$(2).lib $(HANDOFF_DIR)/renderer_$(1)_$(2)_min.lib &: \
  $(HANDOFF_MODEL)/renderer_$(1)_$(2).model $(HANDOFF_DIR)/renderer.lef $(HANDOFF_DIR)/renderer_$(1)_$(2).sdc \
  $(HANDOFF_MODEL)/$(1)_$(2).flat scripts/handoff_liberty.tcl $(call handoff_signed,$(1),$(2))
	HANDOFF_STAGE=write HANDOFF_MODEL=$$(abspath $$<) HANDOFF_LEF=$$(abspath $$(word 2,$$^)) \
	  HANDOFF_SDC=$$(abspath $$(word 3,$$^)) HANDOFF_FLAT=$$(abspath $$(word 4,$$^)) \
	  HANDOFF_TOP=$$(abspath $(HANDOFF_MODEL))/$(1)_$(2)_top.v \
	  HANDOFF_LIBERTY=$$(abspath $(HANDOFF_DIR))/renderer_$(1)_$(2).lib \
	  HANDOFF_LIBERTY_MIN=$$(abspath $(HANDOFF_DIR))/renderer_$(1)_$(2)_min.lib $$(call handoff_liberty_signed,$(1),$(2)) \
	  $$(call handoff_liberty_run,write_$(1)_$(2),$(2))

$(HANDOFF_DIR)/check/liberty_$(1)_$(2).rpt: $(HANDOFF_DIR)/renderer_$(1)_$(2).lib $(HANDOFF_DIR)/renderer_$(1)_$(2)_min.lib \
  $(HANDOFF_DIR)/renderer.lef $(HANDOFF_DIR)/renderer_$(1)_$(2).sdc $(HANDOFF_MODEL)/$(1)_$(2).flat \
  scripts/handoff_liberty.tcl $(call handoff_signed,$(1),$(2))
	@mkdir -p $$(@D)
	@HANDOFF_STAGE=check HANDOFF_LIBERTY=$$(abspath $$<) HANDOFF_LIBERTY_MIN=$$(abspath $$(word 2,$$^)) \
	  HANDOFF_LEF=$$(abspath $$(word 3,$$^)) HANDOFF_SDC=$$(abspath $$(word 4,$$^)) HANDOFF_FLAT=$$(abspath $$(word 5,$$^)) \
	  HANDOFF_TOP=$$(abspath $$(@D))/liberty_$(1)_$(2)_top.v HANDOFF_TOLERANCE=$(HANDOFF_LIBERTY_TOLERANCE) \
	  HANDOFF_REPORT=$$(abspath $$@).new $$(call handoff_liberty_signed,$(1),$(2)) \
	  $$(call handoff_liberty_run,check_$(1)_$(2),$(2)) > $$(@D)/liberty_$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL) handoff_liberty' $$(@D)/liberty_$(1)_$(2).log || tail -3 $$(@D)/liberty_$(1)_$(2).log; \
	  test $$$$status -eq 0 && mv $$@.new $$@
.PRECIOUS: $(HANDOFF_MODEL)/$(1)_$(2).flat $(HANDOFF_MODEL)/renderer_$(1)_$(2).model
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_rules,$(mode),$(corner)))))

# The check must fail on A0's slow functional SDC with the max output delay
# of in_ready 5 ps larger, and name that port.
HANDOFF_BAD = $(HANDOFF_ROOT)/bad
.PHONY: handoff-sdc-check-fails
handoff-sdc-check-fails: $(HANDOFF_ROOT)/a0/renderer_func_slow.sdc $(HANDOFF_ROOT)/a0/renderer.v \
  $(HANDOFF_ROOT)/a0/renderer_slow.spef $(HANDOFF_A0_LAYOUT)/6_final.def tests/cases/handoff_sdc_port_off.py
	@mkdir -p $(HANDOFF_BAD)
	python3 tests/cases/handoff_sdc_port_off.py $< $(HANDOFF_BAD)/renderer_func_slow.sdc in_ready 5
	@HANDOFF_STAGE=check HANDOFF_NETLIST=$(abspath $(word 2,$^)) HANDOFF_SPEF=$(abspath $(word 3,$^)) \
	  HANDOFF_SDC=$(abspath $(HANDOFF_BAD)/renderer_func_slow.sdc) HANDOFF_DEF=$(abspath $(word 4,$^)) \
	  HANDOFF_SIGNOFF=$(abspath $(HANDOFF_SIGNOFF)) HANDOFF_MODE=func HANDOFF_SIGNOFF_CORNER=$(HANDOFF_SIGNOFF_CORNER_slow) \
	  HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) HANDOFF_REPORT=$(abspath $(HANDOFF_BAD))/func_slow.rpt \
	  $(call flow_run,scripts/handoff_sdc.tcl,check_bad) CORNERS=slow $(HANDOFF_OPENROAD) \
	  RESULTS_DIR=$(abspath $(HANDOFF_A0_LAYOUT)) LOG_DIR=$(abspath $(HANDOFF_BAD))/logs NUM_CORES=$(HANDOFF_THREADS) \
	  > $(HANDOFF_BAD)/func_slow.log 2>&1; status=$$?; grep -E '^(PASS|FAIL) handoff_sdc' $(HANDOFF_BAD)/func_slow.log; \
	  test $$status -ne 0 && grep -qE '^FAIL handoff_sdc: .*worst: in_ready setup -[456]\.[0-9]+ ps' $(HANDOFF_BAD)/func_slow.log

# The view check must fail on A0's slow functional view with the
# clock-to-output arc of out_valid 5 ps slower, and name that port.
.PHONY: handoff-liberty-check-fails
handoff-liberty-check-fails: $(HANDOFF_ROOT)/a0/renderer_func_slow.lib $(HANDOFF_ROOT)/a0/renderer_func_slow_min.lib \
  $(HANDOFF_ROOT)/a0/renderer.lef $(HANDOFF_ROOT)/a0/renderer_func_slow.sdc $(HANDOFF_ROOT)/a0/model/func_slow.flat \
  tests/cases/handoff_liberty_arc_slow.py
	@mkdir -p $(HANDOFF_BAD)
	python3 tests/cases/handoff_liberty_arc_slow.py $< $(HANDOFF_BAD)/renderer_func_slow.lib out_valid 5
	@HANDOFF_STAGE=check HANDOFF_LIBERTY=$(abspath $(HANDOFF_BAD))/renderer_func_slow.lib \
	  HANDOFF_LIBERTY_MIN=$(abspath $(word 2,$^)) HANDOFF_LEF=$(abspath $(word 3,$^)) HANDOFF_SDC=$(abspath $(word 4,$^)) \
	  HANDOFF_FLAT=$(abspath $(word 5,$^)) HANDOFF_TOP=$(abspath $(HANDOFF_BAD))/liberty_func_slow_top.v \
	  HANDOFF_TOLERANCE=$(HANDOFF_LIBERTY_TOLERANCE) HANDOFF_REPORT=$(abspath $(HANDOFF_BAD))/liberty_func_slow.rpt \
	  HANDOFF_SIGNOFF=$(abspath $(HANDOFF_A0_SIGNOFF)) HANDOFF_MODE=func HANDOFF_SIGNOFF_CORNER=$(HANDOFF_SIGNOFF_CORNER_slow) \
	  $(call flow_run,scripts/handoff_liberty.tcl,check_liberty_bad) CORNERS=slow $(HANDOFF_OPENROAD) \
	  RESULTS_DIR=$(abspath $(HANDOFF_A0_LAYOUT)) LOG_DIR=$(abspath $(HANDOFF_BAD))/logs NUM_CORES=$(HANDOFF_THREADS) \
	  > $(HANDOFF_BAD)/liberty_func_slow.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) handoff_liberty' $(HANDOFF_BAD)/liberty_func_slow.log || tail -3 $(HANDOFF_BAD)/liberty_func_slow.log; \
	  test $$status -ne 0 && grep -qE '^FAIL handoff_liberty: .*; 1 off: out_valid setup -[456]\.[0-9]+ ps$$' \
	    $(HANDOFF_BAD)/liberty_func_slow.log

# Spare-cell map
# A0's and the grade's list every group and cell with its place. B0's adds
# the function that the ECO gave each spare it used, and must hold A0's
# spares unmoved. B1's adds the spares of both ECOs, each with its respin.
$(HANDOFF_DIR)/spares_layout.csv: $(HANDOFF_LAYOUT)/6_final.odb scripts/check_spares.tcl
	@mkdir -p $(@D)
	@$(call check_layout,check_spares,handoff_$(HANDOFF_NAME)_spares,CHECK_LAYOUT=$(abspath $<) SPARE_MAP=$(abspath $@))

ifeq ($(HANDOFF_ECO_MAP),)
$(HANDOFF_DIR)/renderer_spares.csv: $(HANDOFF_DIR)/spares_layout.csv
	cp $< $@
else ifeq ($(HANDOFF_EARLIER_ECO_MAP),)
$(HANDOFF_DIR)/renderer_spares.csv: $(HANDOFF_DIR)/spares_layout.csv $(HANDOFF_ECO_MAP) $(HANDOFF_REFERENCE_MAP) \
  scripts/spare_map_b0.py
	python3 scripts/spare_map_b0.py $< $(HANDOFF_ECO_MAP) $@ --reference $(HANDOFF_REFERENCE_MAP)
else
$(HANDOFF_DIR)/renderer_spares.csv: $(HANDOFF_DIR)/spares_layout.csv $(HANDOFF_EARLIER_ECO_MAP) $(HANDOFF_ECO_MAP) \
  $(HANDOFF_REFERENCE_MAP) scripts/spare_map_b0.py scripts/spare_map_b1.py
	python3 scripts/spare_map_b1.py $< $(HANDOFF_EARLIER_ECO_MAP) $(HANDOFF_ECO_MAP) $@ --reference $(HANDOFF_REFERENCE_MAP)
endif

# XOR of the two revisions' GDS
# Nothing under M1 may change, and nothing may lie on a layer outside the
# kit's layer map; the report lists the changed area from M1 up.
XOR_REFERENCE ?= $(HANDOFF_A0_LAYOUT)/6_final.gds
XOR_REVISION ?= $(HANDOFF_B0_LAYOUT)/6_final.gds
XOR_MOVED_CELL ?= $(HANDOFF_ROOT)/bad/b0_cell_moved.gds
XOR = $(KLAYOUT_PYTHON) scripts/xor_layers.py --threads $(HANDOFF_THREADS)

.PHONY: xor xor-fails xor-unnamed-fails xor-release
xor: $(XOR_REFERENCE) $(XOR_REVISION)
	@mkdir -p $(HANDOFF_ROOT)
	$(XOR) --report $(HANDOFF_ROOT)/xor.rpt $^

# The XOR must fail on B0's GDS with one standard-cell instance moved by 1 um.
$(XOR_MOVED_CELL): $(XOR_REVISION) tests/cases/gds_cell_moved.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) tests/cases/gds_cell_moved.py $< $@

xor-fails: $(XOR_REFERENCE) $(XOR_MOVED_CELL)
	@mkdir -p $(HANDOFF_ROOT)
	@$(XOR) --report $(HANDOFF_ROOT)/xor_moved_cell.rpt $^ > /dev/null; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(HANDOFF_ROOT)/xor_moved_cell.rpt; \
	  test $$status -eq 1 && grep -qE '^FAIL xor: .*under M1 or unnamed: .*(fin|Gate) drawing' $(HANDOFF_ROOT)/xor_moved_cell.rpt

# The XOR must fail on A0's and B0's GDS with the same box on 31/0 in both,
# although the layer does not change between them.
XOR_UNNAMED = $(HANDOFF_ROOT)/bad/a0_unnamed_layer.gds $(HANDOFF_ROOT)/bad/b0_unnamed_layer.gds

$(HANDOFF_ROOT)/bad/a0_unnamed_layer.gds: $(XOR_REFERENCE) tests/cases/gds_unnamed_layer.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) tests/cases/gds_unnamed_layer.py $< $@

$(HANDOFF_ROOT)/bad/b0_unnamed_layer.gds: $(XOR_REVISION) tests/cases/gds_unnamed_layer.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) tests/cases/gds_unnamed_layer.py $< $@

xor-unnamed-fails: $(XOR_UNNAMED)
	@mkdir -p $(HANDOFF_ROOT)
	@$(XOR) --report $(HANDOFF_ROOT)/xor_unnamed_layer.rpt $^ > /dev/null; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(HANDOFF_ROOT)/xor_unnamed_layer.rpt; \
	  test $$status -eq 1 && grep -qE "^FAIL xor: .*under M1 or unnamed: 31/0 with .* not in the kit's layer map" \
	    $(HANDOFF_ROOT)/xor_unnamed_layer.rpt

# Release 1.0's GDS still carry the placement regions on 31/0. Against
# them, the reference may hold that layer and the new GDS must not; every
# layer of the kit must be equal.
RELEASE_GDS ?= build/release-1.0
xor-release: $(XOR_REFERENCE) $(XOR_REVISION)
	@mkdir -p $(HANDOFF_ROOT)
	@status=0; \
	$(XOR) --removed-layer 31/0 --report $(HANDOFF_ROOT)/xor_release_a0.rpt $(RELEASE_GDS)/a0.gds $(XOR_REFERENCE) \
	  > /dev/null || status=1; \
	$(XOR) --removed-layer 31/0 --report $(HANDOFF_ROOT)/xor_release_b0.rpt $(RELEASE_GDS)/b0.gds $(XOR_REVISION) \
	  > /dev/null || status=1; \
	for revision in a0 b0; do \
	  echo "$$revision: $$(grep -E '^(PASS|FAIL) ' $(HANDOFF_ROOT)/xor_release_$$revision.rpt)"; \
	  grep -qE '^PASS xor: .*changed from M1 up: nothing; removed: 31/0' $(HANDOFF_ROOT)/xor_release_$$revision.rpt || status=1; \
	done; exit $$status
