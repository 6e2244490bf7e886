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

# Sign-off: the whole build from a clean checkout, the sign-off command on
# its views, then our own checks. Both run to the end, and the target fails
# if either failed.
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: views
	@status=0; \
	signoff run signoff/renderer.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) -D synth=$(SYNTH_DIR) -D views=$(VIEWS_DIR) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# CI: synthesis through global placement, with the flow's own checks
.PHONY: ci-flow
ci-flow:
	$(MAKE) synth
	$(MAKE) flow-checks check-floorplan-global
