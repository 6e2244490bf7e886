# Renderer block: synthesis, layout, hand-off views, sign-off and their checks

.DEFAULT_GOAL := gds

# Layout work area and its databases
FLOW_WORK ?= $(CURDIR)/build/flow
LAYOUT = $(FLOW_WORK)/results/asap7/renderer/base
LAYOUT_REPORTS = $(FLOW_WORK)/reports/asap7/renderer/base

include $(wildcard tools/*.mk)

# Layout pictures: placed, and routed for the README
.PHONY: picture picture-routed
picture: $(FLOW_WORK)/placed.png
picture-routed: $(FLOW_WORK)/routed.png

$(FLOW_WORK)/placed.png: $(LAYOUT)/3_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

$(FLOW_WORK)/routed.png: $(LAYOUT)/6_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_ROUTES=1 QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# Congestion map after the clock tree
.PHONY: congestion-map
congestion-map: $(FLOW_WORK)/congestion.png

$(FLOW_WORK)/congestion.png: $(LAYOUT)/4_cts.def flow/congestion_map.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/congestion_map.tcl > $(FLOW_WORK)/congestion.log 2>&1

# B0: the nets that the ECO rerouted and the spares that it used
.PHONY: picture-eco
picture-eco: $(FLOW_WORK)/eco.png

$(FLOW_WORK)/eco.png: $(B0_LAYOUT)/6_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  PICTURE_NETS="credit_low b0_* g_lane*u_lane.clip u_stream_output.saturation_flag" \
	  PICTURE_CELLS="$$(tail -n +2 $(B0_LAYOUT)/eco_b0_spares.csv | cut -d, -f1 | tr '\n' ' ')" \
	  openroad -exit flow/picture.tcl

# Floorplan and scan targets
CHECK_FLOORPLAN = CHECK_CONFIG=flow/config.mk CHECK_CHAINS=$(LAYOUT)/scan_chains.txt \
  openroad -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-global check-floorplan-fails
check-floorplan: $(LAYOUT)/2_floorplan.def $(LAYOUT)/3_place.def
	CHECK_STAGE=floorplan CHECK_DEF=$(LAYOUT)/2_floorplan.def $(CHECK_FLOORPLAN)
	CHECK_STAGE=placed CHECK_DEF=$(LAYOUT)/3_place.def $(CHECK_FLOORPLAN)

check-floorplan-global: $(LAYOUT)/2_floorplan.def $(LAYOUT)/3_3_place_gp.def
	CHECK_STAGE=floorplan CHECK_DEF=$(LAYOUT)/2_floorplan.def $(CHECK_FLOORPLAN)
	CHECK_STAGE=global CHECK_DEF=$(LAYOUT)/3_3_place_gp.def $(CHECK_FLOORPLAN)

# The check must fail on a floorplan with a turned delay-store macro and an
# input pin on the south edge.
BAD_FLOORPLAN = tests/cases/floorplan_turned_macro.def
check-floorplan-fails:
	mkdir -p $(FLOW_WORK)
	CHECK_STAGE=floorplan CHECK_DEF=$(BAD_FLOORPLAN) $(CHECK_FLOORPLAN) > $(FLOW_WORK)/bad_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(FLOW_WORK)/bad_floorplan.log; \
	  test $$status -ne 0 && grep -q 'FAIL macros delay_store.*is turned (R90)' $(FLOW_WORK)/bad_floorplan.log \
	    && grep -q 'FAIL pins:.*in_valid is not on the left edge' $(FLOW_WORK)/bad_floorplan.log

# Early sign-off on the placed layout
EARLY_DEF ?= $(LAYOUT)/3_place.def
.PHONY: early
early: $(EARLY_DEF)
	signoff run signoff/renderer.toml --early $(EARLY_DEF)

# IR drop sources: each rail's bumps over the final layout's M9 straps,
# written into the sign-off configuration
.PHONY: power-sources
power-sources: $(LAYOUT)/6_final.def
	POWER_DEF=$< POWER_CONFIG=signoff/renderer.toml openroad -exit scripts/power_sources.tcl

# Sign-off: the whole build from a clean checkout, A0, respin B0 by its ECO
# on A0's routed layout, respin B1 by its ECO on B0's, both speed grades, the
# compact, the low-power and the wide-memory derivative, the sign-off
# command on each of the eight levels, then our own checks of all eight, the
# stops of the flow (a stage in a foreign work area, detailed routing after
# overflow), and the GDS of the seven released parts against their release's
# per-layer digests. Every step runs to the end, and the target fails if any
# failed.
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_A0 = signoff run signoff/renderer.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
  -D synth=$(SYNTH_DIR) -D views=$(VIEWS_DIR)
SIGNOFF_B0 = signoff run signoff/renderer_b0.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
  -D b0_synth=$(B0_DIR)/synth -D b0_layout=$(B0_LAYOUT) -D a0_layout=$(LAYOUT)
SIGNOFF_B1 = signoff run signoff/renderer_b1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
  -D b1_synth=$(B1_DIR)/synth -D b1_layout=$(B1_LAYOUT) -D b0_layout=$(B0_LAYOUT)
SIGNOFF_1G1 = signoff run signoff/renderer_1g1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
  -D g1_synth=$(G1_SYNTH) -D g1_layout=$(G1_LAYOUT)
SIGNOFF_1G2 = signoff run signoff/renderer_1g2.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
  -D g2_synth=$(G2_SYNTH) -D g2_layout=$(G2_LAYOUT)
SIGNOFF_COMPACT = signoff run signoff/renderer_compact.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
  -D compact_synth=$(COMPACT_SYNTH) -D compact_layout=$(COMPACT_LAYOUT)
SIGNOFF_LP = signoff run signoff/renderer_lp.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
  -D lp_synth=$(LP_SYNTH) -D lp_layout=$(LP_LAYOUT)
SIGNOFF_WIDE = signoff run signoff/renderer_wide.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
  -D wide_synth=$(WIDE_SYNTH) -D wide_layout=$(WIDE_LAYOUT)
.PHONY: signoff checks-b0 checks-1g1
signoff: views eco-b0 b0-synth eco-b1 b1-synth gds-1g1 1g2-sources synth-1g2 gds-1g2 gds-compact gds-lp gds-wide
	@status=0; \
	$(SIGNOFF_A0) || status=1; \
	$(SIGNOFF_B0) || status=1; \
	$(SIGNOFF_B1) || status=1; \
	$(SIGNOFF_1G1) || status=1; \
	$(SIGNOFF_1G2) || status=1; \
	$(SIGNOFF_COMPACT) || status=1; \
	$(SIGNOFF_LP) || status=1; \
	$(SIGNOFF_WIDE) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory -k checks-b0 || status=1; \
	$(MAKE) --no-print-directory -k checks-b1 || status=1; \
	$(MAKE) --no-print-directory -k checks-1g1 || status=1; \
	$(MAKE) --no-print-directory -k checks-1g2 || status=1; \
	$(MAKE) --no-print-directory -k checks-compact || status=1; \
	$(MAKE) --no-print-directory -k checks-lp || status=1; \
	$(MAKE) --no-print-directory -k checks-wide || status=1; \
	$(MAKE) --no-print-directory check-work-area-fails || status=1; \
	$(MAKE) --no-print-directory check-route-stop-fails || status=1; \
	$(MAKE) --no-print-directory check-release-gds || status=1; \
	$(MAKE) --no-print-directory check-release-gds-fails || status=1; \
	exit $$status

# Own checks of B0: the A0 set on B0's layout, netlist and RTL (the floorplan
# and the scan chains are A0's, which the ECO keeps), then the XOR against
# A0, which must also fail on a B0 with one cell moved and on GDS with a
# layer outside the kit's map, the equivalence of B0's netlist with its RTL,
# and the B0 bench from random registers.
checks-b0: b0-sources
	@status=0; \
	$(MAKE) --no-print-directory -k checks CHECKS_RESULTS=$(B0_LAYOUT) CHECKS_DIR=build/checks_b0 \
	  CHECKS_FLOORPLAN=$(LAYOUT)/2_floorplan.odb CHECKS_CHAINS=$(LAYOUT)/scan_chains.txt \
	  RTL_FILES="$(B0_RTL)" || status=1; \
	$(MAKE) --no-print-directory xor || status=1; \
	$(MAKE) --no-print-directory xor-fails || status=1; \
	$(MAKE) --no-print-directory xor-unnamed-fails || status=1; \
	$(MAKE) --no-print-directory equiv-b0 || status=1; \
	$(MAKE) --no-print-directory check-random-start-b0 || status=1; \
	exit $$status

# Bench runs from random register states: the specification defines nothing
# before the first reset, so every check must hold from any start once reset
# has been applied. The second target must fail: the occupancy assertion has
# to fire on a buffer whose write pointer misses the push that finds three
# beats in it.
RANDOM_START_DIR ?= build/random_start
RANDOM_START_SEEDS ?= 1 2 3 4
.PHONY: check-random-start check-random-start-b0 check-occupancy-fails
check-random-start:
	sh scripts/random_start_bench.sh design.json $(RANDOM_START_DIR)/a0 $(RANDOM_START_SEEDS)

check-random-start-b0: b0-sources
	sh scripts/random_start_bench.sh eco/design.json $(RANDOM_START_DIR)/b0 $(RANDOM_START_SEEDS)

check-occupancy-fails:
	mkdir -p $(RANDOM_START_DIR)/broken
	sed 's/end else if (push) begin/end else if (push \&\& occupancy != 4'\''d3) begin/' \
	  rtl/stream_output.v > $(RANDOM_START_DIR)/broken/stream_output.v
	cmp -s rtl/stream_output.v $(RANDOM_START_DIR)/broken/stream_output.v && exit 1; \
	sh scripts/random_start_bench.sh design.json $(RANDOM_START_DIR)/broken 1 -- \
	  rtl/stream_output.v=$(RANDOM_START_DIR)/broken/stream_output.v > $(RANDOM_START_DIR)/broken/result.log 2>&1; \
	  status=$$?; tail -1 $(RANDOM_START_DIR)/broken/result.log; \
	  test $$status -ne 0 && grep -q 'Assertion failed in renderer_tb.dut.u_stream_output' $(RANDOM_START_DIR)/broken/run_*.log

# Respin B0 sources: copies of the RTL and the testbench with the patches in
# eco/ applied, remade when the content of either changes
B0_DIR ?= build/b0
B0_PATCHES = $(sort $(wildcard eco/*.patch))
B0_RTL = $(patsubst rtl/%,$(B0_DIR)/rtl/%,$(sort $(wildcard rtl/*.v)))

.PHONY: b0-sources b0-synth
b0-sources: $(B0_DIR)/sources.done

# The key is written under a name of its own shell, because make calls that
# run side by side in CI all check it.
$(B0_DIR)/sources.key: $(B0_PATCHES) $(wildcard rtl/*.v tb/*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(B0_PATCHES) $(wildcard rtl/*.v tb/*) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(B0_DIR)/sources.done: $(B0_DIR)/sources.key
	rm -rf $(B0_DIR)/rtl $(B0_DIR)/tb
	mkdir -p $(B0_DIR)
	cp -r rtl tb $(B0_DIR)/
	for patch in $(B0_PATCHES); do patch -s -p1 -d $(B0_DIR) < $$patch || exit 1; done
	touch $@

# B0 synthesis, for the sign-off's equivalence of the B0 layout with its RTL
b0-synth: b0-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(B0_DIR)/synth RTL_FILES="$(B0_RTL)"

# CI: synthesis through global placement, with the flow's own checks
.PHONY: ci-flow
ci-flow:
	$(MAKE) synth
	$(MAKE) flow-checks check-floorplan-global

# Documents: the README and every document of doc/, runs/ and tools/ parse
# without a warning, and every image they name exists. The second target
# must fail on a record whose image option runs into the next sentence, and
# name the option's line.
DOCS = README.rst $(wildcard doc/*.rst runs/*.rst tools/*.rst)
DOCS_BAD = tests/cases/record_option_run_on.rst
DOCS_CHECK_DIR ?= build/docs
.PHONY: check-docs check-docs-fails
check-docs:
	@python3 scripts/check_docs.py $(DOCS)

check-docs-fails:
	@mkdir -p $(DOCS_CHECK_DIR)
	@python3 scripts/check_docs.py $(DOCS_BAD) > $(DOCS_CHECK_DIR)/bad_record.log 2>&1; \
	  status=$$?; cat $(DOCS_CHECK_DIR)/bad_record.log; \
	  test $$status -eq 1 && grep -q '^$(DOCS_BAD):64: error: Error in "image" directive: invalid option value: (option: "width"' \
	    $(DOCS_CHECK_DIR)/bad_record.log

# Speed grade at 1.1 GHz: the B0 RTL synthesized at 909 ps and laid out by
# A0's flow and hooks in A0's outline, with its own work area. Every setting
# that names a netlist or folder is given, so that none is inherited from a
# caller's A0 settings. G1_DIR is relative to the project.
#
#   make synth-1g1 | floorplan-1g1 | global-place-1g1 | place-1g1 | cts-1g1 | route-1g1 | final-1g1 | gds-1g1
G1_DIR ?= build/1g1
G1_SYNTH = $(G1_DIR)/synth
G1_FLOW_WORK = $(CURDIR)/$(G1_DIR)/flow
G1_LAYOUT = $(G1_FLOW_WORK)/results/asap7/renderer/base
G1_SETTINGS = FLOW_LEVEL=renderer_1g1 SYNTH_DIR=$(G1_SYNTH) FLOW_NETLIST=$(CURDIR)/$(G1_SYNTH)/renderer.v SYNTH_SDC=constraints/renderer_1g1_func.sdc RTL_FILES="$(B0_RTL)" \
  FLOW_WORK=$(G1_FLOW_WORK) FLOW_CONFIG=flow/config_1g1.mk FLOW_GRADE_FILES="$(G1_FLOW_FILES)" \
  FLOW_SDC=$(CURDIR)/constraints/renderer_1g1_flow.sdc TIMING_SDC=$(CURDIR)/constraints/renderer_1g1_func.sdc \
  A0_PIN_SHAPES=$(abspath $(G1_A0_PINS))
G1_A0_PINS = $(G1_DIR)/a0_pin_shapes.tsv
G1_FLOW_FILES = flow/config_1g1.mk flow/pre_floorplan_1g1.tcl flow/pins_1g1.tcl $(G1_A0_PINS)
G1_STAGES = synth floorplan global-place place cts route final gds

.PHONY: $(addsuffix -1g1,$(G1_STAGES))
synth-1g1: b0-sources
	$(MAKE) --no-print-directory synth $(G1_SETTINGS)

$(addsuffix -1g1,$(filter-out synth,$(G1_STAGES))): b0-sources $(G1_A0_PINS)
	$(MAKE) --no-print-directory $(@:-1g1=) $(G1_SETTINGS)

# Respin A0's pin shapes, from its floorplan. The grade's own stages run in
# a make of their own, which must not see this rule.
ifeq ($(FLOW_CONFIG),flow/config.mk)
$(G1_A0_PINS): $(FLOW_STAMPS)/floorplan.done flow/pins_write.tcl
	@mkdir -p $(@D)
	PINS_ODB=$(LAYOUT)/2_floorplan.odb PINS_FILE=$(abspath $@) $(call flow_run,flow/pins_write.tcl,a0_pin_shapes) > $(@D)/a0_pin_shapes.log
endif

# Own checks of the speed grade: A0's set on the grade's layout, netlist and
# the B0 RTL, the clock tree against A0's measured in the same run, the
# grade's abstract against A0's, and the equivalence of its final netlist
# with the B0 RTL. The grade has no clip nets of A0's respin provisions, so
# the spare reach is checked for the one kept net it has, credit_low.
G1_CHECKS_DIR ?= build/checks_1g1
G1_CHECKS = CHECKS_RESULTS=$(G1_LAYOUT) CHECKS_DIR=$(G1_CHECKS_DIR) FLOW_CONFIG=flow/config_1g1.mk \
  CHECKS_SDC_func=constraints/renderer_1g1_func.sdc CHECKS_LABEL=grade RTL_FILES="$(B0_RTL)"
checks-1g1: b0-sources
	@status=0; \
	$(MAKE) --no-print-directory -k check-utilization check-spares check-slvt check-scan check-reset \
	  $(G1_CHECKS) SPARE_KEPT_NETS='*credit_low' || status=1; \
	$(MAKE) --no-print-directory check-clock-tree-1g1 || status=1; \
	$(MAKE) --no-print-directory check-lef-1g1 || status=1; \
	$(MAKE) --no-print-directory check-lef-fails || status=1; \
	$(MAKE) --no-print-directory equiv-1g1 || status=1; \
	exit $$status

# The grade's clock tree at every corner and mode, with its mean arrival
# against A0's, which is measured again in the same run. Then the comparison
# must fail against a reference 6 ps off.
check-clock-tree-1g1:
	@status=0; \
	$(MAKE) --no-print-directory check-clock-tree CHECKS_DIR=$(G1_CHECKS_DIR)/a0 || status=1; \
	$(MAKE) --no-print-directory check-clock-tree $(G1_CHECKS) CHECKS_ARRIVAL_REFERENCE=$(G1_CHECKS_DIR)/a0 || status=1; \
	$(MAKE) --no-print-directory check-clock-arrival-fails CHECKS_DIR=$(G1_CHECKS_DIR)/a0 || status=1; \
	exit $$status

# The grade's abstract must be A0's: outline, pins and obstructions, shape
# for shape. The comparison must fail on A0's LEF with one pin moved by one
# M6 track (64 nm) and on it with one pin renamed, and name the pin each time.
LEF_REFERENCE ?= $(HANDOFF_ROOT)/a0/renderer.lef
LEF_BAD_DIR = $(HANDOFF_ROOT)/bad
COMPARE_LEF = python3 scripts/compare_lef.py --reference-name A0
.PHONY: check-lef-1g1 check-lef-fails equiv-1g1
check-lef-1g1: handoff-lef
	@$(COMPARE_LEF) --name grade $(LEF_REFERENCE) $(HANDOFF_ROOT)/1g1/renderer.lef

check-lef-fails: handoff-lef
	@mkdir -p $(LEF_BAD_DIR)
	@python3 tests/cases/lef_pin_changed.py $(LEF_REFERENCE) $(LEF_BAD_DIR)/pin_moved.lef --pin 'in_data[3]' --move 0 0.064
	@python3 tests/cases/lef_pin_changed.py $(LEF_REFERENCE) $(LEF_BAD_DIR)/pin_renamed.lef --pin 'out_tag[1]' --rename 'out_tag[2]'
	@$(COMPARE_LEF) --name moved $(LEF_REFERENCE) $(LEF_BAD_DIR)/pin_moved.lef > $(LEF_BAD_DIR)/pin_moved.log; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(LEF_BAD_DIR)/pin_moved.log; \
	  test $$status -eq 1 && grep -q '^FAIL lef: .*in_data\[3\]' $(LEF_BAD_DIR)/pin_moved.log
	@$(COMPARE_LEF) --name renamed $(LEF_REFERENCE) $(LEF_BAD_DIR)/pin_renamed.lef > $(LEF_BAD_DIR)/pin_renamed.log; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(LEF_BAD_DIR)/pin_renamed.log; \
	  test $$status -eq 1 && grep -q '^FAIL lef: .*out_tag\[1\], out_tag\[2\]' $(LEF_BAD_DIR)/pin_renamed.log

# The abstracts of A0 and the grade, as the hand-off writes them
.PHONY: handoff-lef
handoff-lef: gds-1g1
	$(MAKE) --no-print-directory $(HANDOFF_ROOT)/a0/renderer.lef $(HANDOFF_A0)
	$(MAKE) --no-print-directory $(HANDOFF_ROOT)/1g1/renderer.lef $(HANDOFF_1G1)

# Equivalence of the grade's final netlist with the B0 RTL, with the grade's
# own synthesis stages as hints
equiv-1g1: final-1g1
	$(MAKE) --no-print-directory equiv $(G1_SETTINGS) EQ_NETLIST=$(G1_LAYOUT)/6_final.v EQ_DIR=$(G1_DIR)/equiv_final

# IR drop sources of the grade, from its final layout
.PHONY: power-sources-1g1
power-sources-1g1: gds-1g1
	POWER_DEF=$(G1_LAYOUT)/6_final.def POWER_CONFIG=signoff/renderer_1g1.toml openroad -exit scripts/power_sources.tcl

# Compact derivative: the B0 RTL synthesized at 1,000 ps with A0's
# constraints, laid out in its own outline and floorplan by A0's flow with
# the derivative's own settings and hooks, in its own work area.
#
#   make synth-compact | floorplan-compact | global-place-compact | place-compact
#        | cts-compact | route-compact | final-compact | eco-hold-compact (gds-compact)
COMPACT_DIR ?= build/compact
COMPACT_SYNTH = $(COMPACT_DIR)/synth
COMPACT_FLOW_WORK = $(CURDIR)/$(COMPACT_DIR)/flow
COMPACT_BASE = $(COMPACT_FLOW_WORK)/results/asap7/renderer/base
# The final layout is the hold variant's, after the ECO on the routed layout.
COMPACT_LAYOUT = $(COMPACT_FLOW_WORK)/results/asap7/renderer/hold
COMPACT_CONFIG = flow/config_compact.mk
COMPACT_FLOW_FILES = $(COMPACT_CONFIG) flow/pre_floorplan_compact.tcl flow/outline_compact.tcl flow/floorplan_compact.tcl
COMPACT_SETTINGS = FLOW_LEVEL=renderer_compact SYNTH_DIR=$(COMPACT_SYNTH) FLOW_NETLIST=$(CURDIR)/$(COMPACT_SYNTH)/renderer.v \
  SYNTH_SDC=constraints/renderer_func.sdc RTL_FILES="$(B0_RTL)" \
  FLOW_WORK=$(COMPACT_FLOW_WORK) FLOW_CONFIG=$(COMPACT_CONFIG) FLOW_GRADE_FILES="$(COMPACT_FLOW_FILES)" \
  FLOW_SDC=$(CURDIR)/constraints/renderer_flow.sdc TIMING_SDC=$(CURDIR)/constraints/renderer_func.sdc
COMPACT_STAGES = synth floorplan global-place place cts route final eco-hold

# gds-compact is the hold variant's GDS, after the last stage.
.PHONY: $(addsuffix -compact,$(COMPACT_STAGES)) gds-compact
$(addsuffix -compact,$(COMPACT_STAGES)): b0-sources
	$(MAKE) --no-print-directory $(@:-compact=) $(COMPACT_SETTINGS)

gds-compact: eco-hold-compact

# Floorplan targets of the derivative: 64% at the floorplan and two
# line-bank columns. The check must fail on the derivative's floorplan with
# one east-column line bank turned and moved against the west column, and
# with the core clock pin moved off the corner.
CHECK_FLOORPLAN_COMPACT = CHECK_CONFIG="flow/config.mk $(COMPACT_CONFIG)" CHECK_UTILIZATION=64 CHECK_LINE_COLUMNS=2 \
  CHECK_CHAINS=$(COMPACT_BASE)/scan_chains.txt openroad -exit scripts/check_floorplan.tcl
COMPACT_BAD_FLOORPLAN = $(COMPACT_DIR)/bad/floorplan.def
.PHONY: check-floorplan-compact check-floorplan-global-compact check-floorplan-compact-fails
check-floorplan-compact: place-compact
	CHECK_STAGE=floorplan CHECK_DEF=$(COMPACT_BASE)/2_floorplan.def $(CHECK_FLOORPLAN_COMPACT)
	CHECK_STAGE=placed CHECK_DEF=$(COMPACT_BASE)/3_place.def $(CHECK_FLOORPLAN_COMPACT)

check-floorplan-global-compact: global-place-compact
	CHECK_STAGE=floorplan CHECK_DEF=$(COMPACT_BASE)/2_floorplan.def $(CHECK_FLOORPLAN_COMPACT)
	CHECK_STAGE=global CHECK_DEF=$(COMPACT_BASE)/3_3_place_gp.def $(CHECK_FLOORPLAN_COMPACT)

check-floorplan-compact-fails: floorplan-compact
	@mkdir -p $(dir $(COMPACT_BAD_FLOORPLAN))
	CASE_SOURCE=$(COMPACT_BASE)/2_floorplan.def CASE_OUT=$(COMPACT_BAD_FLOORPLAN) \
	  openroad -exit tests/cases/floorplan_compact_bad.tcl > $(COMPACT_DIR)/bad/case.log 2>&1
	@CHECK_STAGE=floorplan CHECK_DEF=$(COMPACT_BAD_FLOORPLAN) $(CHECK_FLOORPLAN_COMPACT) > $(COMPACT_DIR)/bad/floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(COMPACT_DIR)/bad/floorplan.log; \
	  test $$status -ne 0 && grep -q 'FAIL macros line_banks: .*g_bank.*6.*is turned (R90).*less than 14 um of rows to the west column' $(COMPACT_DIR)/bad/floorplan.log \
	    && grep -q 'FAIL pins:.*core_clk is not at the southwest corner' $(COMPACT_DIR)/bad/floorplan.log

# Pictures of the derivative: floorplan, placement, congestion map after the
# clock tree, and the final layout with its wires
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > /dev/null
.PHONY: pictures-compact
pictures-compact: gds-compact
	$(MAKE) --no-print-directory congestion-map $(COMPACT_SETTINGS)
	cp $(COMPACT_FLOW_WORK)/congestion.png $(COMPACT_DIR)/congestion.png
	PICTURE_DEF=$(COMPACT_BASE)/2_floorplan.def PICTURE_PNG=$(COMPACT_DIR)/floorplan.png $(PICTURE)
	PICTURE_DEF=$(COMPACT_BASE)/3_place.def PICTURE_PNG=$(COMPACT_DIR)/placed.png $(PICTURE)
	PICTURE_DEF=$(COMPACT_LAYOUT)/6_final.def PICTURE_PNG=$(COMPACT_DIR)/routed.png PICTURE_ROUTES=1 $(PICTURE)

# Equivalence of the derivative's final netlist with the B0 RTL, with its
# own synthesis stages as hints
.PHONY: equiv-compact early-compact power-sources-compact
equiv-compact: gds-compact
	$(MAKE) --no-print-directory equiv $(COMPACT_SETTINGS) EQ_NETLIST=$(COMPACT_LAYOUT)/6_final.v EQ_DIR=$(COMPACT_DIR)/equiv_final

early-compact: global-place-compact
	signoff run signoff/renderer_compact.toml --early $(COMPACT_BASE)/3_3_place_gp.def --out build/signoff/renderer_compact.early

# IR drop sources of the derivative, from its final layout
power-sources-compact: gds-compact
	POWER_DEF=$(COMPACT_LAYOUT)/6_final.def POWER_CONFIG=signoff/renderer_compact.toml openroad -exit scripts/power_sources.tcl

# Own checks of the derivative: A0's set on its layout, netlist and the B0
# RTL, at its own utilization target, with the spares' reach held to
# credit_low, the one kept net it has; the floorplan targets, which must
# also fail on a bad floorplan; and the equivalence of its final netlist
# with the B0 RTL. It is not a drop-in part, so its clock arrival is
# measured but compared with no reference.
COMPACT_CHECKS_DIR ?= build/checks_compact
COMPACT_CHECKS = CHECKS_RESULTS=$(COMPACT_LAYOUT) CHECKS_DIR=$(COMPACT_CHECKS_DIR) FLOW_CONFIG=$(COMPACT_CONFIG) \
  CHECKS_FLOORPLAN=$(COMPACT_BASE)/2_floorplan.odb CHECKS_CHAINS=$(COMPACT_BASE)/scan_chains.txt \
  CHECKS_LABEL=compact RTL_FILES="$(B0_RTL)" UTILIZATION_TARGET=64 SPARE_KEPT_NETS='*credit_low'
.PHONY: checks-compact
checks-compact: b0-sources gds-compact
	@status=0; \
	$(MAKE) --no-print-directory -k checks $(COMPACT_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-compact || status=1; \
	$(MAKE) --no-print-directory check-floorplan-compact-fails || status=1; \
	$(MAKE) --no-print-directory equiv-compact || status=1; \
	exit $$status

# Release equality: the GDS of every released part against the per-layer
# digests of the release that last changed it, layer by layer. Releases
# 1.2 to 1.5 kept the GDS of A0, B0 and the speed grade from release 1.1,
# and each added a part, so the first three are held to release/1.1, the
# compact derivative to release/1.2, the low-power derivative to
# release/1.3, the wide-memory derivative to release/1.4 and respin B1 to
# release/1.5. The layouts are built first. To compare GDS built elsewhere,
# give RELEASE_GDS_BUILD= with LAYOUT, B0_LAYOUT, B1_LAYOUT, G1_LAYOUT,
# COMPACT_LAYOUT, LP_LAYOUT and WIDE_LAYOUT.
#
#   make check-release-gds        the seven GDS against their digests
#   make check-release-gds-fails  the check must fail on A0's GDS with one M3 shape moved by 1 nm,
#                                 and name M3 alone
#   make release-digests          the digests of the parts that RELEASE added, from their GDS
#                                 (1.1: RELEASE_A0_GDS, RELEASE_B0_GDS, RELEASE_1G1_GDS; 1.2: RELEASE_COMPACT_GDS;
#                                 1.3: RELEASE_LP_GDS; 1.4: RELEASE_WIDE_GDS; 1.5: RELEASE_B1_GDS)
A0_RELEASE = 1.1
B0_RELEASE = 1.1
B1_RELEASE = 1.5
G1_RELEASE = 1.1
COMPACT_RELEASE = 1.2
LP_RELEASE = 1.3
WIDE_RELEASE = 1.4
RELEASE_CHECK_DIR ?= build/release_gds
RELEASE_GDS_BUILD ?= gds eco-b0 eco-b1 gds-1g1 gds-compact gds-lp gds-wide
RELEASE_THREADS ?= 2
GDS_DIGESTS = $(KLAYOUT_PYTHON) scripts/gds_digests.py

# $(call release_compare,part,release,digest file stem,GDS): the whole table
# into a report, and on screen every line that is not equal, with the verdict
release_compare = { $(GDS_DIGESTS) compare --threads $(RELEASE_THREADS) --name $(1) \
  release/$(2)/$(3).gds.digests $(4) > $(RELEASE_CHECK_DIR)/$(3).rpt; \
  result=$$?; grep -v ': equal$$' $(RELEASE_CHECK_DIR)/$(3).rpt; test $$result -eq 0; }

.PHONY: check-release-gds check-release-gds-fails release-digests
check-release-gds: $(RELEASE_GDS_BUILD)
	@mkdir -p $(RELEASE_CHECK_DIR)
	@status=0; \
	$(call release_compare,A0,$(A0_RELEASE),renderer,$(LAYOUT)/6_final.gds) || status=1; \
	$(call release_compare,B0,$(B0_RELEASE),renderer_b0,$(B0_LAYOUT)/6_final.gds) || status=1; \
	$(call release_compare,B1,$(B1_RELEASE),renderer_b1,$(B1_LAYOUT)/6_final.gds) || status=1; \
	$(call release_compare,grade,$(G1_RELEASE),renderer_1g1,$(G1_LAYOUT)/6_final.gds) || status=1; \
	$(call release_compare,compact,$(COMPACT_RELEASE),renderer_compact,$(COMPACT_LAYOUT)/6_final.gds) || status=1; \
	$(call release_compare,low-power,$(LP_RELEASE),renderer_lp,$(LP_LAYOUT)/6_final.gds) || status=1; \
	$(call release_compare,wide-memory,$(WIDE_RELEASE),renderer_wide,$(WIDE_LAYOUT)/6_final.gds) || status=1; \
	exit $$status

# The bad GDS is written in the recipe, not by a rule of its own, so that a
# check of GDS built elsewhere never asks for A0's GDS to be rebuilt.
RELEASE_BAD_GDS = $(RELEASE_CHECK_DIR)/renderer_m3_moved.gds
check-release-gds-fails: $(filter gds,$(RELEASE_GDS_BUILD))
	@mkdir -p $(RELEASE_CHECK_DIR)
	@$(KLAYOUT_PYTHON) tests/cases/gds_shape_moved.py $(LAYOUT)/6_final.gds $(RELEASE_BAD_GDS) --layer 30/0 --move 0.001 0
	@$(GDS_DIGESTS) compare --threads $(RELEASE_THREADS) --name A0 release/$(A0_RELEASE)/renderer.gds.digests \
	  $(RELEASE_BAD_GDS) > $(RELEASE_CHECK_DIR)/renderer_m3_moved.rpt; \
	  status=$$?; grep -v ': equal$$' $(RELEASE_CHECK_DIR)/renderer_m3_moved.rpt; \
	  test $$status -eq 1 \
	    && grep -qE '^FAIL release_gds: A0 differs from release $(A0_RELEASE) on 1 of [0-9]+ layers: 30/0 M3 drawing \(digest\) \(' \
	      $(RELEASE_CHECK_DIR)/renderer_m3_moved.rpt \
	    && test $$(grep -cE ': (changed|added|removed)' $(RELEASE_CHECK_DIR)/renderer_m3_moved.rpt) -eq 1

# Digests of the parts that a release added, each the final GDS of its part
# from that release's clean build. Each release writes only its own files,
# so the digests of 1.2's derivative leave 1.1's files as they are.
RELEASE ?= 1.5
RELEASE_DIGESTS = release/$(RELEASE)
RELEASE_A0_GDS ?=
RELEASE_B0_GDS ?=
RELEASE_1G1_GDS ?=
RELEASE_COMPACT_GDS ?=
RELEASE_LP_GDS ?=
RELEASE_WIDE_GDS ?=
RELEASE_B1_GDS ?=
RELEASE_AGAIN_1.1 = make release-digests RELEASE=1.1 with RELEASE_A0_GDS, RELEASE_B0_GDS and \
  RELEASE_1G1_GDS set to the final GDS of the three parts from the release's clean build
RELEASE_AGAIN_1.2 = make release-digests RELEASE=1.2 with RELEASE_COMPACT_GDS set to the final GDS of \
  the compact derivative's hold variant from the release's clean build
RELEASE_AGAIN_1.3 = make release-digests RELEASE=1.3 with RELEASE_LP_GDS set to the final GDS of \
  the low-power derivative's hold variant from the release's clean build
RELEASE_AGAIN_1.4 = make release-digests RELEASE=1.4 with RELEASE_WIDE_GDS set to the final GDS of \
  the wide-memory derivative's hold variant from the release's clean build
RELEASE_AGAIN_1.5 = make release-digests RELEASE=1.5 with RELEASE_B1_GDS set to the final GDS of \
  respin B1 from the release's clean build
release_digests = $(GDS_DIGESTS) write --threads $(RELEASE_THREADS) --source "$(2) of release $(RELEASE)" \
  --command "$(RELEASE_AGAIN_$(RELEASE))" $(1) $(RELEASE_DIGESTS)/$(3).gds.digests

release-digests:
ifeq ($(RELEASE),1.1)
	@test -n "$(RELEASE_A0_GDS)" -a -n "$(RELEASE_B0_GDS)" -a -n "$(RELEASE_1G1_GDS)" || \
	  { echo "release-digests: give RELEASE_A0_GDS, RELEASE_B0_GDS and RELEASE_1G1_GDS"; exit 2; }
	@mkdir -p $(RELEASE_DIGESTS)
	$(call release_digests,$(RELEASE_A0_GDS),the final GDS of respin A0 (level renderer),renderer)
	$(call release_digests,$(RELEASE_B0_GDS),the final GDS of respin B0 (level renderer_b0),renderer_b0)
	$(call release_digests,$(RELEASE_1G1_GDS),the final GDS of the speed grade (level renderer_1g1),renderer_1g1)
else ifeq ($(RELEASE),1.2)
	@test -n "$(RELEASE_COMPACT_GDS)" || { echo "release-digests: give RELEASE_COMPACT_GDS"; exit 2; }
	@mkdir -p $(RELEASE_DIGESTS)
	$(call release_digests,$(RELEASE_COMPACT_GDS),the final GDS of the compact derivative (level renderer_compact),renderer_compact)
else ifeq ($(RELEASE),1.3)
	@test -n "$(RELEASE_LP_GDS)" || { echo "release-digests: give RELEASE_LP_GDS"; exit 2; }
	@mkdir -p $(RELEASE_DIGESTS)
	$(call release_digests,$(RELEASE_LP_GDS),the final GDS of the low-power derivative (level renderer_lp),renderer_lp)
else ifeq ($(RELEASE),1.4)
	@test -n "$(RELEASE_WIDE_GDS)" || { echo "release-digests: give RELEASE_WIDE_GDS"; exit 2; }
	@mkdir -p $(RELEASE_DIGESTS)
	$(call release_digests,$(RELEASE_WIDE_GDS),the final GDS of the wide-memory derivative (level renderer_wide),renderer_wide)
else ifeq ($(RELEASE),1.5)
	@test -n "$(RELEASE_B1_GDS)" || { echo "release-digests: give RELEASE_B1_GDS"; exit 2; }
	@mkdir -p $(RELEASE_DIGESTS)
	$(call release_digests,$(RELEASE_B1_GDS),the final GDS of respin B1 (level renderer_b1),renderer_b1)
else
	@echo "release-digests: release $(RELEASE) added no part with digests here (1.1 to 1.5)"; exit 2
endif

# Work-area guard. Every case must stop before the flow runs and leave every
# key, stamp and level record of the work area as it was: a stage of an A0
# work area whose netlist is the grade's, the grade's settings on that A0
# work area, and A0's settings on a work area that the grade owns. The work
# areas are scratch copies.
GUARD_WORK ?= $(CURDIR)/build/guard
GUARD_LAYOUT = results/asap7/renderer/base
guard_keys = (cd $(1) && find . \( -name '*.key' -o -name '*.done' -o -path ./level \) -type f -exec sha256sum {} + | sort -k 2)

# $(call guard_keys_kept,work area)
guard_keys_kept = $(call guard_keys,$(GUARD_WORK)/$(1)) > $(GUARD_WORK)/$(1).after; \
  diff $(GUARD_WORK)/$(1).before $(GUARD_WORK)/$(1).after \
    || { echo "FAIL work-area guard: the refused run changed the keys of $(GUARD_WORK)/$(1)"; exit 1; }

.PHONY: check-work-area-fails
check-work-area-fails: $(FLOW_STAMPS)/import.done synth-1g1
	@rm -rf $(GUARD_WORK)
	@mkdir -p $(GUARD_WORK)/a0/stamps $(GUARD_WORK)/a0/$(GUARD_LAYOUT) $(GUARD_WORK)/grade
	@cp -p $(FLOW_STAMPS)/import.key $(FLOW_STAMPS)/import.done $(GUARD_WORK)/a0/stamps/
	@echo "renderer $(FLOW_NETLIST)" > $(GUARD_WORK)/a0/level
	@cp $(G1_SYNTH)/renderer.v $(GUARD_WORK)/a0/$(GUARD_LAYOUT)/1_2_yosys.v
	@echo "renderer_1g1 $(CURDIR)/$(G1_SYNTH)/renderer.v" > $(GUARD_WORK)/grade/level
	@$(call guard_keys,$(GUARD_WORK)/a0) > $(GUARD_WORK)/a0.before
	@$(call guard_keys,$(GUARD_WORK)/grade) > $(GUARD_WORK)/grade.before
	@$(MAKE) --no-print-directory floorplan FLOW_WORK=$(GUARD_WORK)/a0 > $(GUARD_WORK)/a0.log 2>&1; status=$$?; \
	  grep '^Error: ' $(GUARD_WORK)/a0.log; \
	  test $$status -ne 0 && grep -q '^Error: the netlist in work area .* is not the one of renderer' $(GUARD_WORK)/a0.log \
	    && ! grep -q 'do-floorplan' $(GUARD_WORK)/a0.log
	@$(call guard_keys_kept,a0)
	@$(MAKE) --no-print-directory floorplan FLOW_WORK=$(GUARD_WORK)/a0 FLOW_LEVEL=renderer_1g1 \
	  FLOW_NETLIST=$(CURDIR)/$(G1_SYNTH)/renderer.v > $(GUARD_WORK)/a0_grade.log 2>&1; status=$$?; \
	  grep '^Error: ' $(GUARD_WORK)/a0_grade.log; \
	  test $$status -ne 0 && grep -q '^Error: work area .* belongs to renderer .*, not to renderer_1g1' $(GUARD_WORK)/a0_grade.log \
	    && ! grep -q 'do-1_synth' $(GUARD_WORK)/a0_grade.log
	@$(call guard_keys_kept,a0)
	@$(MAKE) --no-print-directory floorplan FLOW_WORK=$(GUARD_WORK)/grade > $(GUARD_WORK)/grade.log 2>&1; status=$$?; \
	  grep '^Error: ' $(GUARD_WORK)/grade.log; \
	  test $$status -ne 0 && grep -q '^Error: work area .* belongs to renderer_1g1' $(GUARD_WORK)/grade.log \
	    && ! grep -q 'do-1_synth' $(GUARD_WORK)/grade.log
	@$(call guard_keys_kept,grade)
	@echo "PASS work-area guard: three runs refused, keys, stamps and level records unchanged"

# Low-power derivative: the B0 RTL with the power patch of lp/ (clock gates
# on the delay-store and pyramid banks and on register groups), synthesized
# at 1,000 ps with A0's constraints and laid out in A0's outline, floorplan
# and pins by A0's flow, with the derivative's own settings and clock-tree
# hooks, in its own work area.
#
#   make lp-sources | synth-lp | floorplan-lp | global-place-lp | place-lp
#        | power-placed-lp | cts-lp | route-lp | final-lp | eco-hold-lp (gds-lp)
# The sources stay in build/lp, where lp/design.json names them; LP_DIR
# takes synthesis and the flow's work area.
LP_SOURCES = build/lp
LP_DIR ?= build/lp
LP_PATCHES = $(sort $(wildcard lp/*.patch))
LP_NEW_RTL = $(sort $(wildcard lp/rtl/*.v))
LP_RTL = $(patsubst rtl/%,$(LP_SOURCES)/rtl/%,$(sort $(wildcard rtl/*.v))) $(patsubst lp/rtl/%,$(LP_SOURCES)/rtl/%,$(LP_NEW_RTL))

.PHONY: lp-sources
lp-sources: $(LP_SOURCES)/sources.done

# The derivative's sources: B0's copies, the new files of lp/rtl, then the
# patches of lp/, remade when the content of any of them changes
$(LP_SOURCES)/sources.key: $(LP_PATCHES) $(LP_NEW_RTL) $(B0_DIR)/sources.key FORCE
	@mkdir -p $(@D)
	@sha256sum $(LP_PATCHES) $(LP_NEW_RTL) $(B0_DIR)/sources.key > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(LP_SOURCES)/sources.done: $(LP_SOURCES)/sources.key $(B0_DIR)/sources.done
	rm -rf $(LP_SOURCES)/rtl $(LP_SOURCES)/tb
	mkdir -p $(LP_SOURCES)
	cp -r $(B0_DIR)/rtl $(B0_DIR)/tb $(LP_SOURCES)/
	$(if $(LP_NEW_RTL),cp $(LP_NEW_RTL) $(LP_SOURCES)/rtl/)
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SOURCES) < $$patch || exit 1; done
	touch $@

LP_SYNTH = $(LP_DIR)/synth
LP_FLOW_WORK = $(CURDIR)/$(LP_DIR)/flow
LP_BASE = $(LP_FLOW_WORK)/results/asap7/renderer/base
# The final layout is the hold variant's, after the ECO on the routed layout.
LP_LAYOUT = $(LP_FLOW_WORK)/results/asap7/renderer/hold
LP_CONFIG = flow/config_lp.mk
LP_FLOW_FILES = $(LP_CONFIG) flow/pre_floorplan_1g1.tcl flow/pins_1g1.tcl $(G1_A0_PINS)
LP_CTS_FILES = flow/clock_tree_pre_lp.tcl flow/clock_tree_post_lp.tcl
LP_SETTINGS = FLOW_LEVEL=renderer_lp SYNTH_DIR=$(LP_SYNTH) FLOW_NETLIST=$(CURDIR)/$(LP_SYNTH)/renderer.v \
  SYNTH_SDC=constraints/renderer_func.sdc RTL_FILES="$(LP_RTL)" \
  FLOW_WORK=$(LP_FLOW_WORK) FLOW_CONFIG=$(LP_CONFIG) FLOW_GRADE_FILES="$(LP_FLOW_FILES)" FLOW_CTS_FILES="$(LP_CTS_FILES)" \
  FLOW_SDC=$(CURDIR)/constraints/renderer_flow.sdc TIMING_SDC=$(CURDIR)/constraints/renderer_func.sdc \
  A0_PIN_SHAPES=$(abspath $(G1_A0_PINS))
LP_STAGES = synth floorplan global-place place cts route final eco-hold

# gds-lp is the hold variant's GDS, after the last stage.
.PHONY: $(addsuffix -lp,$(LP_STAGES)) gds-lp
synth-lp: lp-sources
	$(MAKE) --no-print-directory synth $(LP_SETTINGS)

$(addsuffix -lp,$(filter-out synth,$(LP_STAGES))): lp-sources $(G1_A0_PINS)
	$(MAKE) --no-print-directory $(@:-lp=) $(LP_SETTINGS)

gds-lp: eco-hold-lp

# Enable duty on the workload: the share of core clock cycles in which each
# macro chip enable, read-hold load, pyramid level load and stall replica is
# high, from the derivative's RTL (table in build/lp/duty/duty.tsv)
.PHONY: enable-duty-lp
enable-duty-lp: lp-sources
	python3 scripts/enable_duty.py --jobs 2 lp/design.json $(LP_DIR)/duty

# Power by group at the typical corner on the workload's activity. The
# bench's workload run on a netlist of the layout gives every pin its
# activity, and the layout with its parasitics (extracted for a final
# layout, estimated from the placement otherwise) gives the power of each
# group, with the specification's macro powers added. The table goes to
# POWER_DIR/power_by_group.txt, and each cell's power by group to
# POWER_DIR/power_by_instance.tsv.
#
#   make power-by-group POWER_LAYOUT=.. POWER_NETLIST=.. [POWER_SPEF=..] [POWER_SDC=..]
#                       [POWER_BENCH=.. POWER_PLUSARGS=..] POWER_DIR=.. [POWER_LABEL=..]
#   make power-placed-lp   the derivative's placed layout, on B0's workload run
#   make power-placed-a0   respin A0's placed layout
POWER_ROOT ?= build/power
POWER_DIR ?= $(POWER_ROOT)/final_a0
POWER_LAYOUT ?= $(LAYOUT)/6_final.odb
POWER_NETLIST ?= $(LAYOUT)/6_final.v
POWER_SPEF ?= $(LAYOUT)/6_final.spef
POWER_SDC ?= constraints/renderer_func.sdc
POWER_BENCH ?= tb/renderer_tb.sv
POWER_PLUSARGS ?= +test=workload
POWER_LABEL ?= $(POWER_LAYOUT)

.PHONY: power-by-group power-placed-a0 power-placed-lp
power-by-group:
	@$(MAKE) --no-print-directory power-activity
	@$(MAKE) --no-print-directory power-report

# A placed layout is taken as the flow left it. Its database is copied
# first, so that a placement run meanwhile can't put the netlist and the
# layout of the report out of step, and the flow writes no netlist at
# placement, so one is written from the copy.
POWER_PLACED = POWER_SPEF= POWER_LAYOUT=$(1)/3_place.odb POWER_NETLIST=$(1)/netlist.v POWER_DIR=$(1)
POWER_PLACED_A0 = $(call POWER_PLACED,$(POWER_ROOT)/placed_a0) POWER_LABEL="respin A0, placed"
power-placed-a0: $(LAYOUT)/3_place.odb
	@mkdir -p $(POWER_ROOT)/placed_a0
	@cp $< $(POWER_ROOT)/placed_a0/3_place.odb
	@$(MAKE) --no-print-directory power-netlist $(POWER_PLACED_A0)
	@$(MAKE) --no-print-directory power-by-group $(POWER_PLACED_A0)

POWER_PLACED_LP = $(call POWER_PLACED,$(POWER_ROOT)/placed_lp) POWER_LABEL="low-power derivative, placed" \
  POWER_BENCH=$(LP_SOURCES)/tb/renderer_tb.sv POWER_PLUSARGS="+test=workload +respin=B0"
power-placed-lp: lp-sources $(LP_BASE)/3_place.odb
	@mkdir -p $(POWER_ROOT)/placed_lp
	@cp $(LP_BASE)/3_place.odb $(POWER_ROOT)/placed_lp/3_place.odb
	@$(MAKE) --no-print-directory power-netlist $(POWER_PLACED_LP)
	@$(MAKE) --no-print-directory power-by-group $(POWER_PLACED_LP)

# Test enable of the clock gates: every clock gate's SE pin must follow
# scan_en. A macro gate held closed in shift mode stops no scan chain, so
# the scan shift simulation can't show it. The check must fail on the
# derivative's synthesized netlist with the SE of delay-store bank 3's gate
# tied low, and name that gate alone.
GATE_TIED_SOURCE ?= $(LP_SYNTH)/renderer.v
GATE_TIED = u_delay_store.g_bank[3].u_bank.u_macro_gate.u_icg
GATE_TIED_NETLIST = $(CHECKS_DIR)/gate_test_enable/tied.v
.PHONY: check-gate-test-enable check-gate-test-enable-fails
check-gate-test-enable:
	@$(TCLSH) scripts/check_gate_test_enable.tcl $(CHECKS_NETLIST)

check-gate-test-enable-fails: $(GATE_TIED_SOURCE)
	@mkdir -p $(dir $(GATE_TIED_NETLIST))
	@python3 tests/cases/gate_test_enable_tied.py $(GATE_TIED_SOURCE) $(GATE_TIED_NETLIST) --gate '$(GATE_TIED)'
	@$(TCLSH) scripts/check_gate_test_enable.tcl $(GATE_TIED_NETLIST) > $(GATE_TIED_NETLIST:.v=.log); \
	  status=$$?; cat $(GATE_TIED_NETLIST:.v=.log); \
	  test $$status -eq 1 && grep -qF 'FAIL gate test enable: $(GATE_TIED) SE is tied low' $(GATE_TIED_NETLIST:.v=.log) \
	    && test $$(grep -c '^FAIL gate test enable: u_' $(GATE_TIED_NETLIST:.v=.log)) -eq 1

# The derivative's clock tree at every corner and mode, with its mean
# arrival against A0's, which is measured again in the same run, and the
# comparison's bad case as for the speed grade. The sessions' logs stay in
# the derivative's work area.
LP_CHECKS_DIR ?= build/checks_lp
LP_CHECKS = CHECKS_RESULTS=$(LP_LAYOUT) CHECKS_DIR=$(LP_CHECKS_DIR) FLOW_CONFIG=$(LP_CONFIG) FLOW_WORK=$(LP_FLOW_WORK) \
  CHECKS_FLOORPLAN=$(LP_BASE)/2_floorplan.odb CHECKS_CHAINS=$(LP_BASE)/scan_chains.txt CHECKS_LABEL=lp RTL_FILES="$(LP_RTL)"
LP_CHECKS_A0 = CHECKS_RESULTS=$(LAYOUT) CHECKS_DIR=$(LP_CHECKS_DIR)/a0 FLOW_WORK=$(LP_FLOW_WORK)
.PHONY: check-clock-tree-lp check-floorplan-lp pictures-lp
check-clock-tree-lp:
	@status=0; \
	$(MAKE) --no-print-directory check-clock-tree $(LP_CHECKS_A0) || status=1; \
	$(MAKE) --no-print-directory check-clock-tree $(LP_CHECKS) CHECKS_ARRIVAL_REFERENCE=$(LP_CHECKS_DIR)/a0 || status=1; \
	$(MAKE) --no-print-directory check-clock-arrival-fails $(LP_CHECKS_A0) || status=1; \
	exit $$status

# A0's floorplan and scan targets on the derivative's floorplan and placement
check-floorplan-lp: place-lp
	$(MAKE) --no-print-directory check-floorplan $(LP_SETTINGS)

# Pictures of the derivative: floorplan, placement, congestion map after the
# clock tree, the final layout with its wires, and the macro clock gates with
# their pin buffers, the buffers that feed the gates and their nets
LP_CLOCK_CELLS = macro_clock_buffer_* macro_gate_clock_buffer_* *u_macro_gate.u_icg
LP_CLOCK_NETS = macro_clock_* macro_gate_clock_*
pictures-lp: gds-lp
	$(MAKE) --no-print-directory congestion-map $(LP_SETTINGS)
	cp $(LP_FLOW_WORK)/congestion.png $(LP_DIR)/congestion.png
	PICTURE_DEF=$(LP_BASE)/2_floorplan.def PICTURE_PNG=$(LP_DIR)/floorplan.png $(PICTURE)
	PICTURE_DEF=$(LP_BASE)/3_place.def PICTURE_PNG=$(LP_DIR)/placed.png $(PICTURE)
	PICTURE_DEF=$(LP_LAYOUT)/6_final.def PICTURE_PNG=$(LP_DIR)/routed.png PICTURE_ROUTES=1 $(PICTURE)
	PICTURE_DEF=$(LP_LAYOUT)/6_final.def PICTURE_PNG=$(LP_DIR)/clock_gates.png \
	  PICTURE_NETS="$(LP_CLOCK_NETS)" PICTURE_CELLS="$(LP_CLOCK_CELLS)" $(PICTURE)

# The derivative's abstract must be A0's, as the grade's is
.PHONY: check-lef-lp equiv-lp early-lp power-sources-lp checks-lp
check-lef-lp: gds-lp handoff-lef
	$(MAKE) --no-print-directory $(HANDOFF_ROOT)/lp/renderer.lef $(HANDOFF_LP)
	@$(COMPARE_LEF) --name low-power $(LEF_REFERENCE) $(HANDOFF_ROOT)/lp/renderer.lef

# Equivalence of the derivative's final netlist with its own RTL, with its
# synthesis stages as hints
equiv-lp: gds-lp
	$(MAKE) --no-print-directory equiv $(LP_SETTINGS) EQ_NETLIST=$(LP_LAYOUT)/6_final.v EQ_DIR=$(LP_DIR)/equiv_final

early-lp: global-place-lp
	signoff run signoff/renderer_lp.toml --early $(LP_BASE)/3_3_place_gp.def --out build/signoff/renderer_lp.early

# IR drop sources of the derivative, from its final layout
power-sources-lp: gds-lp
	POWER_DEF=$(LP_LAYOUT)/6_final.def POWER_CONFIG=signoff/renderer_lp.toml openroad -exit scripts/power_sources.tcl

# $(call own_pending,check) is true where signoff/pending holds a row of our
# own for that check, and prints the row: the check still runs and stays
# open, but does not fail make signoff.
own_pending = { row=$$(grep -E '^$(1)[[:space:]]' signoff/pending 2>/dev/null); \
  test -n "$$row" && echo "OPEN $$row"; }

# Own checks of the derivative: A0's set on its layout, netlist and RTL,
# with the spares' reach held to credit_low, the one kept net it has; the
# test enable of every clock gate, which must also fail on a netlist with
# one macro gate's test enable tied low; the clock tree against A0's
# measured in the same run; the abstract against A0's; A0's floorplan and
# scan targets; the equivalence of its final netlist with its RTL, and of
# its RTL with the B0 RTL in three parts.
checks-lp: lp-sources gds-lp
	@status=0; \
	$(MAKE) --no-print-directory -k check-utilization check-spares check-slvt check-scan check-reset check-gate-test-enable \
	  $(LP_CHECKS) SPARE_KEPT_NETS='*credit_low' || status=1; \
	$(MAKE) --no-print-directory check-gate-test-enable-fails CHECKS_DIR=$(LP_CHECKS_DIR) || status=1; \
	$(MAKE) --no-print-directory check-clock-tree-lp || status=1; \
	$(MAKE) --no-print-directory check-lef-lp || status=1; \
	$(MAKE) --no-print-directory check-floorplan-lp || status=1; \
	$(MAKE) --no-print-directory equiv-lp || status=1; \
	$(MAKE) --no-print-directory equiv-lp-b0 || $(call own_pending,equiv-lp-b0) || status=1; \
	exit $$status

# Wide-memory derivative: the B0 RTL with the delay store of wide/ (four
# 256x256 macros in place of eight 256x128), synthesized at 1,000 ps with
# A0's constraints and laid out in A0's outline and pins by A0's flow, with
# the derivative's own settings and floorplan, in its own work area.
#
#   make wide-sources | synth-wide | floorplan-wide | global-place-wide | place-wide
#        | cts-wide | route-wide | final-wide | eco-hold-wide (gds-wide)
# The sources stay in build/wide, where wide/design.json names them;
# WIDE_DIR takes synthesis and the flow's work area.
WIDE_SOURCES = build/wide
WIDE_DIR ?= build/wide
WIDE_PATCHES = $(sort $(wildcard wide/*.patch))
WIDE_NEW_RTL = $(sort $(wildcard wide/rtl/*.v))
WIDE_MODELS = rtl/model/fakeram7_128x64.v wide/model/fakeram7_256x256.v
# The 256x128 wrapper has no instance in the derivative, so its copy is
# left out of the sources.
WIDE_RTL = $(patsubst rtl/%,$(WIDE_SOURCES)/rtl/%,$(filter-out rtl/sram_256x128.v,$(sort $(wildcard rtl/*.v)))) \
  $(patsubst wide/rtl/%,$(WIDE_SOURCES)/rtl/%,$(WIDE_NEW_RTL))

.PHONY: wide-sources
wide-sources: $(WIDE_SOURCES)/sources.done

# The derivative's sources: B0's copies, the new files of wide/rtl, then the
# patches of wide/, remade when the content of any of them changes
$(WIDE_SOURCES)/sources.key: $(WIDE_PATCHES) $(WIDE_NEW_RTL) $(B0_DIR)/sources.key FORCE
	@mkdir -p $(@D)
	@sha256sum $(WIDE_PATCHES) $(WIDE_NEW_RTL) $(B0_DIR)/sources.key > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(WIDE_SOURCES)/sources.done: $(WIDE_SOURCES)/sources.key $(B0_DIR)/sources.done
	rm -rf $(WIDE_SOURCES)/rtl $(WIDE_SOURCES)/tb
	mkdir -p $(WIDE_SOURCES)
	cp -r $(B0_DIR)/rtl $(B0_DIR)/tb $(WIDE_SOURCES)/
	rm -f $(WIDE_SOURCES)/rtl/sram_256x128.v
	$(if $(WIDE_NEW_RTL),cp $(WIDE_NEW_RTL) $(WIDE_SOURCES)/rtl/)
	for patch in $(WIDE_PATCHES); do patch -s -p1 -d $(WIDE_SOURCES) < $$patch || exit 1; done
	touch $@

# Synthesis with the 256x256 macro's view, and the layout in A0's outline
# and pins by A0's flow with the derivative's own settings and floorplan.
# The final layout is the hold variant's, after the ECO on the routed layout.
WIDE_SYNTH = $(WIDE_DIR)/synth
WIDE_FLOW_WORK = $(CURDIR)/$(WIDE_DIR)/flow
WIDE_BASE = $(WIDE_FLOW_WORK)/results/asap7/renderer/base
WIDE_LAYOUT = $(WIDE_FLOW_WORK)/results/asap7/renderer/hold
WIDE_CONFIG = flow/config_wide.mk
WIDE_FLOW_FILES = $(WIDE_CONFIG) flow/pre_floorplan_1g1.tcl flow/pins_1g1.tcl flow/floorplan_wide.tcl $(G1_A0_PINS)
WIDE_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram7_128x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x256.lib
WIDE_SETTINGS = FLOW_LEVEL=renderer_wide SYNTH_DIR=$(WIDE_SYNTH) FLOW_NETLIST=$(CURDIR)/$(WIDE_SYNTH)/renderer.v \
  SYNTH_SDC=constraints/renderer_wide_func.sdc RTL_FILES="$(WIDE_RTL)" SYNTH_MACRO_LIBS="$(WIDE_MACRO_LIBS)" \
  FLOW_WORK=$(WIDE_FLOW_WORK) FLOW_CONFIG=$(WIDE_CONFIG) FLOW_GRADE_FILES="$(WIDE_FLOW_FILES)" \
  FLOW_SDC=$(CURDIR)/constraints/renderer_wide_flow.sdc TIMING_SDC=$(CURDIR)/constraints/renderer_wide_func.sdc \
  FLOW_CTS_FILES="flow/clock_tree_post_wide.tcl flow/clock_tree_west_root.tcl flow/clock_tree_west_root_procs.tcl" A0_PIN_SHAPES=$(abspath $(G1_A0_PINS))
WIDE_STAGES = synth floorplan global-place place cts route final eco-hold

# gds-wide is the hold variant's GDS, after the last stage.
.PHONY: $(addsuffix -wide,$(WIDE_STAGES)) gds-wide
synth-wide: wide-sources
	$(MAKE) --no-print-directory synth $(WIDE_SETTINGS)

$(addsuffix -wide,$(filter-out synth,$(WIDE_STAGES))): wide-sources $(G1_A0_PINS)
	$(MAKE) --no-print-directory $(@:-wide=) $(WIDE_SETTINGS)

gds-wide: eco-hold-wide

# Floorplan targets of the derivative: A0's outline, pin sides and layers,
# utilization, keep-outs and macro orientation, with the delay store in
# four 256x256 macros whose clock pins all lie east of the core's centre
# line. The check must fail on the derivative's floorplan with the west
# store macro moved 4.05 um west, which takes its clock pin over the line.
CHECK_FLOORPLAN_WIDE = CHECK_CONFIG="flow/config.mk $(WIDE_CONFIG)" CHECK_CORE="271.296 169.56" CHECK_PIN_LAYERS="M6 M5" \
  CHECK_STORE="fakeram7_256x256 4" CHECK_STORE_CLOCKS_EAST=1 CHECK_CHAINS=$(WIDE_BASE)/scan_chains.txt \
  openroad -exit scripts/check_floorplan.tcl
WIDE_BAD_FLOORPLAN = $(WIDE_DIR)/bad/floorplan.def
.PHONY: check-floorplan-wide check-floorplan-global-wide check-floorplan-wide-fails
check-floorplan-wide: place-wide
	CHECK_STAGE=floorplan CHECK_DEF=$(WIDE_BASE)/2_floorplan.def $(CHECK_FLOORPLAN_WIDE)
	CHECK_STAGE=placed CHECK_DEF=$(WIDE_BASE)/3_place.def $(CHECK_FLOORPLAN_WIDE)

check-floorplan-global-wide: global-place-wide
	CHECK_STAGE=floorplan CHECK_DEF=$(WIDE_BASE)/2_floorplan.def $(CHECK_FLOORPLAN_WIDE)
	CHECK_STAGE=global CHECK_DEF=$(WIDE_BASE)/3_3_place_gp.def $(CHECK_FLOORPLAN_WIDE)

check-floorplan-wide-fails: floorplan-wide
	@mkdir -p $(dir $(WIDE_BAD_FLOORPLAN))
	CASE_SOURCE=$(WIDE_BASE)/2_floorplan.def CASE_OUT=$(WIDE_BAD_FLOORPLAN) \
	  openroad -exit tests/cases/floorplan_wide_bad.tcl > $(WIDE_DIR)/bad/case.log 2>&1
	@CHECK_STAGE=floorplan CHECK_DEF=$(WIDE_BAD_FLOORPLAN) $(CHECK_FLOORPLAN_WIDE) > $(WIDE_DIR)/bad/floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(WIDE_DIR)/bad/floorplan.log; \
	  test $$status -ne 0 && grep -q 'FAIL store clock pins: .*g_bank.*0.* at x = .* is west of the centre line' $(WIDE_DIR)/bad/floorplan.log

# Pictures of the derivative: floorplan, placement, congestion map after the
# clock tree, and the final layout with its wires
.PHONY: pictures-wide
pictures-wide: gds-wide
	$(MAKE) --no-print-directory congestion-map $(WIDE_SETTINGS)
	cp $(WIDE_FLOW_WORK)/congestion.png $(WIDE_DIR)/congestion.png
	PICTURE_DEF=$(WIDE_BASE)/2_floorplan.def PICTURE_PNG=$(WIDE_DIR)/floorplan.png $(PICTURE)
	PICTURE_DEF=$(WIDE_BASE)/3_place.def PICTURE_PNG=$(WIDE_DIR)/placed.png $(PICTURE)
	PICTURE_DEF=$(WIDE_LAYOUT)/6_final.def PICTURE_PNG=$(WIDE_DIR)/routed.png PICTURE_ROUTES=1 $(PICTURE)

# Own checks of the wide-memory derivative. The clock tree at every corner
# and mode with its mean arrival against A0's, measured again in the same
# run, and the comparison's bad case; the abstract against A0's; A0's set on
# its layout, netlist and RTL with the 256x256 model for the simulations,
# and the spares' reach held to credit_low; its floorplan targets and their
# bad case; the store's module testbench, its bad case and the store's
# mutants; the equivalence of its final netlist with its RTL.
WIDE_CHECKS_DIR ?= build/checks_wide
WIDE_CHECKS = CHECKS_RESULTS=$(WIDE_LAYOUT) CHECKS_DIR=$(WIDE_CHECKS_DIR) FLOW_CONFIG=$(WIDE_CONFIG) FLOW_WORK=$(WIDE_FLOW_WORK) \
  CHECKS_FLOORPLAN=$(WIDE_BASE)/2_floorplan.odb CHECKS_CHAINS=$(WIDE_BASE)/scan_chains.txt CHECKS_LABEL=wide \
  RTL_FILES="$(WIDE_RTL)" CHECKS_MACRO_MODELS="$(WIDE_MODELS)" \
  CHECKS_SDC_func=constraints/renderer_wide_func.sdc CHECKS_SDC_shift=constraints/renderer_wide_shift.sdc
WIDE_CHECKS_A0 = CHECKS_RESULTS=$(LAYOUT) CHECKS_DIR=$(WIDE_CHECKS_DIR)/a0 FLOW_WORK=$(WIDE_FLOW_WORK)
HANDOFF_WIDE_LEF = $(HANDOFF_ROOT)/wide/renderer.lef

.PHONY: check-clock-tree-wide check-lef-wide equiv-wide early-wide power-sources-wide checks-wide
check-clock-tree-wide:
	@status=0; \
	$(MAKE) --no-print-directory check-clock-tree $(WIDE_CHECKS_A0) || status=1; \
	$(MAKE) --no-print-directory check-clock-tree $(WIDE_CHECKS) CHECKS_ARRIVAL_REFERENCE=$(WIDE_CHECKS_DIR)/a0 || status=1; \
	$(MAKE) --no-print-directory check-clock-arrival-fails $(WIDE_CHECKS_A0) || status=1; \
	exit $$status

check-lef-wide: gds-wide handoff-lef
	$(MAKE) --no-print-directory $(HANDOFF_WIDE_LEF) $(HANDOFF_WIDE)
	@$(COMPARE_LEF) --name wide-memory $(LEF_REFERENCE) $(HANDOFF_WIDE_LEF)

equiv-wide: gds-wide
	$(MAKE) --no-print-directory equiv $(WIDE_SETTINGS) EQ_NETLIST=$(WIDE_LAYOUT)/6_final.v EQ_DIR=$(WIDE_DIR)/equiv_final

early-wide: global-place-wide
	signoff run signoff/renderer_wide.toml --early $(WIDE_BASE)/3_3_place_gp.def --out build/signoff/renderer_wide.early

power-sources-wide: gds-wide
	POWER_DEF=$(WIDE_LAYOUT)/6_final.def POWER_CONFIG=signoff/renderer_wide.toml openroad -exit scripts/power_sources.tcl

checks-wide: wide-sources gds-wide
	@status=0; \
	$(MAKE) --no-print-directory -k check-utilization check-spares check-slvt check-scan check-reset \
	  $(WIDE_CHECKS) SPARE_KEPT_NETS='*credit_low' || status=1; \
	$(MAKE) --no-print-directory check-clock-tree-wide || status=1; \
	$(MAKE) --no-print-directory check-lef-wide || status=1; \
	$(MAKE) --no-print-directory check-floorplan-wide || status=1; \
	$(MAKE) --no-print-directory check-floorplan-wide-fails || status=1; \
	$(MAKE) --no-print-directory check-store-wide || status=1; \
	$(MAKE) --no-print-directory check-store-wide-fails || status=1; \
	$(MAKE) --no-print-directory check-store-mutants-wide || status=1; \
	$(MAKE) --no-print-directory check-store-survivors-wide || status=1; \
	$(MAKE) --no-print-directory equiv-wide || status=1; \
	exit $$status

# Respin B1: a second metal-only respin, by a script on B0's routed layout
# that rewires spare cells into a count of clipped margin beats in status
# bits [29:22]. The B1 RTL and bench are B0's copies with the patches of
# b1/ applied in name order, remade when the content of any of them changes.
#
#   make b1-sources | b1-synth | eco-b1 | checks-b1
B1_DIR ?= build/b1
B1_PATCHES = $(sort $(wildcard b1/*.patch))
B1_RTL = $(patsubst rtl/%,$(B1_DIR)/rtl/%,$(sort $(wildcard rtl/*.v)))

.PHONY: b1-sources b1-synth
b1-sources: $(B1_DIR)/sources.done

$(B1_DIR)/sources.key: $(B1_PATCHES) $(B0_DIR)/sources.key FORCE
	@mkdir -p $(@D)
	@sha256sum $(B1_PATCHES) $(B0_DIR)/sources.key > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(B1_DIR)/sources.done: $(B1_DIR)/sources.key $(B0_DIR)/sources.done
	rm -rf $(B1_DIR)/rtl $(B1_DIR)/tb
	mkdir -p $(B1_DIR)
	cp -r $(B0_DIR)/rtl $(B0_DIR)/tb $(B1_DIR)/
	for patch in $(B1_PATCHES); do patch -s -p1 -d $(B1_DIR) < $$patch || exit 1; done
	touch $@

# B1 synthesis, for the sign-off's equivalence of the B1 layout with its RTL
b1-synth: b1-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(B1_DIR)/synth RTL_FILES="$(B1_RTL)"

# B1: the nets that the ECO rewired and the spares that it used
.PHONY: picture-eco-b1
picture-eco-b1: $(FLOW_WORK)/eco_b1.png

$(FLOW_WORK)/eco_b1.png: $(B1_LAYOUT)/6_final.def $(B1_LAYOUT)/eco_b1_spares.csv flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  PICTURE_NETS="$$(tail -n +2 $(B1_MAPPING) | grep -o '=[^ "]*' | cut -c2- | sort -u | tr '\n' ' ')" \
	  PICTURE_CELLS="$$(tail -n +2 $(B1_LAYOUT)/eco_b1_spares.csv | cut -d, -f1 | tr '\n' ' ')" \
	  openroad -exit flow/picture.tcl

# Own checks of B1: the A0 set on B1's layout, netlist and RTL (A0's
# floorplan and scan chains, which both ECOs keep), with the spares of B0
# and B1 counted as used and the nine flops of the count found on the
# chains; the XOR against B0 and A0 and its bad case; the equivalence of
# B1's netlist with the B1 RTL; the count run passing on B1's netlist and
# failing on B0's at a status beat; and the B1 bench from random registers.
#
#   make checks-b1 | xor-b1 | xor-b1-fails | check-chains-b1 | check-random-start-b1
XOR_B1_REVISION ?= $(B1_LAYOUT)/6_final.gds
XOR_B1_REFERENCES ?= b0=$(B0_LAYOUT)/6_final.gds a0=$(LAYOUT)/6_final.gds
XOR_B1_MOVED_CELL = $(B1_CHECKS_DIR)/bad/b1_cell_moved.gds

.PHONY: checks-b1 xor-b1 xor-b1-fails check-chains-b1 check-random-start-b1
checks-b1: b1-sources
	@status=0; \
	$(MAKE) --no-print-directory -k checks CHECKS_RESULTS=$(B1_LAYOUT) CHECKS_DIR=$(B1_CHECKS_DIR) \
	  CHECKS_FLOORPLAN=$(LAYOUT)/2_floorplan.odb CHECKS_CHAINS=$(LAYOUT)/scan_chains.txt \
	  CHECKS_LABEL=B1 SPARE_USED_MAPS="$(abspath $(B1_USED_MAPS))" RTL_FILES="$(B1_RTL)" || status=1; \
	$(MAKE) --no-print-directory check-chains-b1 || status=1; \
	$(MAKE) --no-print-directory xor-b1 || status=1; \
	$(MAKE) --no-print-directory xor-b1-fails || status=1; \
	$(MAKE) --no-print-directory equiv-b1 || status=1; \
	$(MAKE) --no-print-directory check-b1-b0-differs || status=1; \
	$(MAKE) --no-print-directory check-random-start-b1 || status=1; \
	exit $$status

# Each reference in turn, with its name in the report's file name
xor-b1: $(XOR_B1_REVISION) $(foreach reference,$(XOR_B1_REFERENCES),$(lastword $(subst =, ,$(reference))))
	@mkdir -p $(B1_CHECKS_DIR)
	@status=0; \
	$(foreach reference,$(XOR_B1_REFERENCES),$(XOR) --report $(B1_CHECKS_DIR)/xor_$(firstword $(subst =, ,$(reference))).rpt \
	  $(lastword $(subst =, ,$(reference))) $(XOR_B1_REVISION) > /dev/null || status=1; \
	  echo "against $(firstword $(subst =, ,$(reference))): $$(grep -E '^(PASS|FAIL) ' $(B1_CHECKS_DIR)/xor_$(firstword $(subst =, ,$(reference))).rpt)";) \
	exit $$status

# B1's GDS with one NAND2x1 moved by 1 um must fail against B0's, on
# layers under M1.
$(XOR_B1_MOVED_CELL): $(XOR_B1_REVISION) tests/cases/gds_cell_moved.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) tests/cases/gds_cell_moved.py $< $@

xor-b1-fails: $(XOR_B1_MOVED_CELL)
	@$(XOR) --report $(B1_CHECKS_DIR)/xor_moved_cell.rpt $(lastword $(subst =, ,$(firstword $(XOR_B1_REFERENCES)))) $< \
	  > /dev/null; status=$$?; grep -E '^(PASS|FAIL) ' $(B1_CHECKS_DIR)/xor_moved_cell.rpt; \
	  test $$status -eq 1 && grep -qE '^FAIL xor: .*under M1 or unnamed: .*(fin|Gate) drawing' $(B1_CHECKS_DIR)/xor_moved_cell.rpt

# The nine flops of the count (by their functions in B1's map) must hold
# places on A0's chains, which the scan shift then runs through at their
# lengths.
check-chains-b1: $(B1_ECO_MAP) $(LAYOUT)/scan_chains.txt
	@flops=$$(awk -F, 'NR > 1 && $$2 ~ /^SDF/ && /,"?(count_step|clip_count\[[0-7]\])"?(,|$$)/ { print $$1 }' $(B1_ECO_MAP)); \
	  missing=$$(for flop in $$flops; do awk -v flop="$$flop" '$$3 == flop { found = 1 } END { exit !found }' \
	    $(LAYOUT)/scan_chains.txt || printf ' %s' "$$flop"; done); \
	  count=$$(echo $$flops | wc -w); \
	  if [ $$count -ne 9 ] || [ -n "$$missing" ]; then \
	    echo "FAIL scan chains: $$count flops in $(notdir $(B1_ECO_MAP)), off the chains:$${missing:- none}"; exit 1; fi; \
	  echo "PASS scan chains: the $$count flops of $(notdir $(B1_ECO_MAP)) are on A0's chains ($$(echo $$flops | tr ' ' ','))"

check-random-start-b1: b1-sources
	sh scripts/random_start_bench.sh b1/design.json $(RANDOM_START_DIR)/b1 $(RANDOM_START_SEEDS)

# Speed grade at 1.2 GHz: the B1 RTL with the grade's own patch, applied by
# make to a copy, synthesized at 833 ps and laid out by A0's flow and hooks
# in A0's outline, with its own settings and work area.
#
#   make 1g2-sources | synth-1g2 | floorplan-1g2 | global-place-1g2 | place-1g2
#        | cts-1g2 | route-1g2 | final-1g2 | eco-hold-1g2 (gds-1g2)
G2_DIR ?= build/1g2
G2_PATCHES = $(sort $(wildcard grade_1g2/*.patch))
G2_RTL = $(patsubst rtl/%,$(G2_DIR)/rtl/%,$(sort $(wildcard rtl/*.v)))
G2_SYNTH = $(G2_DIR)/synth
G2_FLOW_WORK = $(CURDIR)/$(G2_DIR)/flow
G2_BASE = $(G2_FLOW_WORK)/results/asap7/renderer/base
# The final layout is the hold variant's, after the ECO on the routed layout.
G2_LAYOUT = $(G2_FLOW_WORK)/results/asap7/renderer/hold
G2_A0_PINS = $(G2_DIR)/a0_pin_shapes.tsv
G2_FLOW_FILES = flow/config_1g2.mk flow/pre_floorplan_1g1.tcl flow/pins_1g1.tcl flow/global_place_post_1g2.tcl \
  $(G2_A0_PINS)
G2_SETTINGS = FLOW_LEVEL=renderer_1g2 SYNTH_DIR=$(G2_SYNTH) FLOW_NETLIST=$(CURDIR)/$(G2_SYNTH)/renderer.v \
  SYNTH_SDC=constraints/renderer_1g2_func.sdc RTL_FILES="$(G2_RTL)" \
  FLOW_WORK=$(G2_FLOW_WORK) FLOW_CONFIG=flow/config_1g2.mk FLOW_GRADE_FILES="$(G2_FLOW_FILES)" \
  FLOW_SDC=$(CURDIR)/constraints/renderer_1g2_flow.sdc TIMING_SDC=$(CURDIR)/constraints/renderer_1g2_func.sdc \
  FLOW_CTS_FILES="flow/clock_tree_post_1g2.tcl flow/clock_tree_west_root_procs.tcl" A0_PIN_SHAPES=$(abspath $(G2_A0_PINS))
G2_STAGES = synth floorplan global-place place cts route final eco-hold

.PHONY: 1g2-sources $(addsuffix -1g2,$(G2_STAGES)) gds-1g2
1g2-sources: $(G2_DIR)/sources.done

$(G2_DIR)/sources.key: $(G2_PATCHES) $(B1_DIR)/sources.key FORCE
	@mkdir -p $(@D)
	@sha256sum $(G2_PATCHES) $(B1_DIR)/sources.key > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(G2_DIR)/sources.done: $(G2_DIR)/sources.key $(B1_DIR)/sources.done
	rm -rf $(G2_DIR)/rtl $(G2_DIR)/tb
	mkdir -p $(G2_DIR)
	cp -r $(B1_DIR)/rtl $(B1_DIR)/tb $(G2_DIR)/
	for patch in $(G2_PATCHES); do patch -s -p1 -d $(G2_DIR) < $$patch || exit 1; done
	touch $@

synth-1g2: 1g2-sources
	$(MAKE) --no-print-directory synth $(G2_SETTINGS)

$(addsuffix -1g2,$(filter-out synth,$(G2_STAGES))): 1g2-sources $(G2_A0_PINS)
	$(MAKE) --no-print-directory $(@:-1g2=) $(G2_SETTINGS)

gds-1g2: eco-hold-1g2

# Respin A0's pin shapes, as the first grade takes them, in the top make alone
ifeq ($(FLOW_CONFIG),flow/config.mk)
$(G2_A0_PINS): $(G1_A0_PINS)
	@mkdir -p $(@D)
	cp $< $@
endif

# Pictures of the grade's layout: placed, the congestion map after the
# clock tree, and routed
.PHONY: pictures-1g2
pictures-1g2: 1g2-sources
	$(MAKE) --no-print-directory $(G2_FLOW_WORK)/placed.png $(G2_FLOW_WORK)/congestion.png $(G2_FLOW_WORK)/routed.png $(G2_SETTINGS)

include tools/grade_1g2.mk

# Own checks of the 1.2 GHz grade: A0's set on the grade's final layout (the
# hold variant) with the floorplan and scan chains of its base variant, its
# netlist and its RTL, with the spares' reach held to credit_low, the one
# kept net that its layout has; the clock tree against A0's measured in the
# same run; the abstract against A0's and its bad cases; the equivalence of
# its final netlist with its RTL and of its RTL with the B1 RTL, with that
# proof's bad case; and the grade's bench from random registers. The checks
# read the layout as it stands and never start the flow, which make signoff
# runs first, so a missing file fails the check that needs it.
G2_CHECKS_DIR ?= build/checks_1g2
G2_CHECKS = CHECKS_RESULTS=$(G2_LAYOUT) CHECKS_DIR=$(G2_CHECKS_DIR) FLOW_CONFIG=flow/config_1g2.mk FLOW_WORK=$(G2_FLOW_WORK) \
  CHECKS_FLOORPLAN=$(G2_BASE)/2_floorplan.odb CHECKS_CHAINS=$(G2_BASE)/scan_chains.txt CHECKS_LABEL=1g2 \
  CHECKS_SDC_func=constraints/renderer_1g2_func.sdc RTL_FILES="$(G2_RTL)"
G2_CHECKS_A0 = CHECKS_RESULTS=$(LAYOUT) CHECKS_DIR=$(G2_CHECKS_DIR)/a0 FLOW_WORK=$(G2_FLOW_WORK)
HANDOFF_1G2_LEF = $(HANDOFF_ROOT)/1g2/renderer.lef

.PHONY: checks-1g2 check-clock-tree-1g2 check-lef-1g2 equiv-1g2 check-random-start-1g2 power-sources-1g2
checks-1g2: 1g2-sources
	@status=0; \
	$(MAKE) --no-print-directory -k check-utilization check-spares check-slvt check-scan check-reset \
	  $(G2_CHECKS) SPARE_KEPT_NETS='*credit_low' || status=1; \
	$(MAKE) --no-print-directory check-clock-tree-1g2 || status=1; \
	$(MAKE) --no-print-directory check-lef-1g2 || status=1; \
	$(MAKE) --no-print-directory check-lef-fails || status=1; \
	$(MAKE) --no-print-directory equiv-1g2 || status=1; \
	$(MAKE) --no-print-directory equiv-1g2-b1 || status=1; \
	$(MAKE) --no-print-directory equiv-1g2-b1-fails || status=1; \
	$(MAKE) --no-print-directory check-random-start-1g2 || status=1; \
	exit $$status

check-clock-tree-1g2:
	@status=0; \
	$(MAKE) --no-print-directory check-clock-tree $(G2_CHECKS_A0) || status=1; \
	$(MAKE) --no-print-directory check-clock-tree $(G2_CHECKS) CHECKS_ARRIVAL_REFERENCE=$(G2_CHECKS_DIR)/a0 || status=1; \
	$(MAKE) --no-print-directory check-clock-arrival-fails $(G2_CHECKS_A0) || status=1; \
	exit $$status

# The hand-off's abstracts of A0 and the grade, shape for shape
check-lef-1g2:
	$(MAKE) --no-print-directory $(HANDOFF_ROOT)/a0/renderer.lef $(HANDOFF_A0)
	$(MAKE) --no-print-directory $(HANDOFF_1G2_LEF) $(HANDOFF_1G2)
	@$(COMPARE_LEF) --name "1.2 GHz grade" $(LEF_REFERENCE) $(HANDOFF_1G2_LEF)

# Equivalence of the grade's final netlist with its RTL, with the grade's
# own synthesis stages as hints
equiv-1g2: 1g2-sources
	$(MAKE) --no-print-directory equiv $(G2_SETTINGS) EQ_NETLIST=$(G2_LAYOUT)/6_final.v EQ_DIR=$(G2_DIR)/equiv_final

check-random-start-1g2: 1g2-sources
	sh scripts/random_start_bench.sh grade_1g2/design.json $(RANDOM_START_DIR)/1g2 $(RANDOM_START_SEEDS)

# IR drop sources of the grade, from its final layout
power-sources-1g2: $(G2_LAYOUT)/6_final.def
	POWER_DEF=$< POWER_CONFIG=signoff/renderer_1g2.toml openroad -exit scripts/power_sources.tcl
