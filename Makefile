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
# on A0's routed layout and the speed grade, the sign-off command on each
# level, then our own checks of all three. Every step runs to the end, and
# the target fails if any failed.
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_A0 = signoff run signoff/renderer.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
  -D synth=$(SYNTH_DIR) -D views=$(VIEWS_DIR)
SIGNOFF_B0 = signoff run signoff/renderer_b0.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
  -D b0_synth=$(B0_DIR)/synth -D b0_layout=$(B0_LAYOUT) -D a0_layout=$(LAYOUT)
SIGNOFF_1G1 = signoff run signoff/renderer_1g1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
  -D g1_synth=$(G1_SYNTH) -D g1_layout=$(G1_LAYOUT)
.PHONY: signoff checks-b0 checks-1g1
signoff: views eco-b0 b0-synth gds-1g1
	@status=0; \
	$(SIGNOFF_A0) || status=1; \
	$(SIGNOFF_B0) || status=1; \
	$(SIGNOFF_1G1) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory -k checks-b0 || status=1; \
	$(MAKE) --no-print-directory -k checks-1g1 || status=1; \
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

$(B0_DIR)/sources.key: $(B0_PATCHES) $(wildcard rtl/*.v tb/*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(B0_PATCHES) $(wildcard rtl/*.v tb/*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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
G1_SETTINGS = SYNTH_DIR=$(G1_SYNTH) FLOW_NETLIST=$(CURDIR)/$(G1_SYNTH)/renderer.v SYNTH_SDC=constraints/renderer_1g1_func.sdc RTL_FILES="$(B0_RTL)" \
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
