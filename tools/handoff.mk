# Hand-off of both revisions, and the XOR between their GDS
#
#   make handoff            A0 and B0, each into its own folder, then the XOR
#   make handoff-revision   one revision: HANDOFF_LAYOUT (its results folder) into HANDOFF_DIR;
#                           for B0 also HANDOFF_ECO_MAP (the ECO's map of the spares it used)
#   make xor                B0's GDS against A0's, layer by layer
#   make xor-fails          the XOR must fail on A0's GDS with one cell moved

HANDOFF_ROOT ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_A0_LAYOUT ?= $(LAYOUT)
HANDOFF_B0_LAYOUT ?= $(B0_LAYOUT)
HANDOFF_B0_ECO_MAP ?= $(HANDOFF_B0_LAYOUT)/eco_b0_spares.csv

HANDOFF_LAYOUT ?= $(HANDOFF_A0_LAYOUT)
HANDOFF_DIR ?= $(HANDOFF_ROOT)/a0
HANDOFF_ECO_MAP ?=
HANDOFF_REFERENCE_MAP ?= $(HANDOFF_ROOT)/a0/renderer_spares.csv
HANDOFF_NAME = $(notdir $(HANDOFF_DIR))
HANDOFF_CORNERS = slow fast
# mean: port delays count from the registers' mean clock arrival, as the
# specification says; bounds: from their mean late (max) and early (min)
# arrival, as the timer applies the sign-off constraints' reference pin
HANDOFF_ARRIVAL ?= bounds
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/renderer,.gds .lef .v _func.sdc _shift.sdc _spares.csv \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-revision
handoff:
	$(MAKE) --no-print-directory handoff-revision HANDOFF_LAYOUT=$(HANDOFF_A0_LAYOUT) HANDOFF_DIR=$(HANDOFF_ROOT)/a0
	$(MAKE) --no-print-directory handoff-revision HANDOFF_LAYOUT=$(HANDOFF_B0_LAYOUT) HANDOFF_DIR=$(HANDOFF_ROOT)/b0 \
	  HANDOFF_ECO_MAP=$(HANDOFF_B0_ECO_MAP)
	$(MAKE) --no-print-directory xor

handoff-revision: $(HANDOFF_FILES)

$(HANDOFF_DIR)/renderer.gds: $(HANDOFF_LAYOUT)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/renderer.v: $(HANDOFF_LAYOUT)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# LEF, Liberty and SPEF, one corner a session
# The timing model reads the functional constraints without set_driving_cell,
# which would add the port driver's delay to every arc.
$(HANDOFF_DIR)/views.sdc: $(TIMING_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

HANDOFF_VIEWS = VIEW_SDC=$(abspath $(HANDOFF_DIR)/views.sdc) VIEW_DIR=$(abspath $(HANDOFF_DIR))
HANDOFF_RUN = RESULTS_DIR=$(abspath $(HANDOFF_LAYOUT)) NUM_CORES=$(HANDOFF_THREADS)

$(HANDOFF_DIR)/renderer.lef $(HANDOFF_DIR)/renderer_slow.lib $(HANDOFF_DIR)/renderer_slow.spef &: \
  $(HANDOFF_LAYOUT)/6_final.odb $(HANDOFF_DIR)/views.sdc flow/views.tcl
	VIEW_CORNER=slow VIEW_LEF=1 $(HANDOFF_VIEWS) \
	  $(call flow_run,flow/views.tcl,handoff_$(HANDOFF_NAME)_views_slow) CORNERS=slow $(HANDOFF_RUN)

$(HANDOFF_DIR)/renderer_fast.lib $(HANDOFF_DIR)/renderer_fast.spef &: \
  $(HANDOFF_LAYOUT)/6_final.odb $(HANDOFF_DIR)/views.sdc flow/views.tcl
	VIEW_CORNER=fast $(HANDOFF_VIEWS) \
	  $(call flow_run,flow/views.tcl,handoff_$(HANDOFF_NAME)_views_fast) CORNERS=fast $(HANDOFF_RUN)

# Constraints by mode
# The mean clock arrival is measured on the delivered SPEF, one corner a
# session, and the port delays of each mode are rewritten against the clock
# port with it.
define handoff_latency
$(HANDOFF_DIR)/%_$(1).latency: $(HANDOFF_LAYOUT)/6_final.odb $(HANDOFF_DIR)/renderer_$(1).spef \
  constraints/renderer_%.sdc scripts/handoff_sdc.tcl
	HANDOFF_STAGE=measure HANDOFF_CORNER=$(1) HANDOFF_ODB=$$(abspath $$<) HANDOFF_SPEF=$$(abspath $$(word 2,$$^)) \
	  HANDOFF_SDC=$$(abspath $$(word 3,$$^)) HANDOFF_LATENCY=$$(abspath $$@) \
	  $$(call flow_run,scripts/handoff_sdc.tcl,handoff_$$(HANDOFF_NAME)_$$*_$(1)) CORNERS=$(1) $$(HANDOFF_RUN)
.PRECIOUS: $(HANDOFF_DIR)/%_$(1).latency
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_latency,$(corner))))

$(HANDOFF_DIR)/renderer_%.sdc: constraints/renderer_%.sdc $(HANDOFF_DIR)/%_slow.latency $(HANDOFF_DIR)/%_fast.latency \
  scripts/handoff_sdc.tcl
	HANDOFF_STAGE=write HANDOFF_ARRIVAL=$(HANDOFF_ARRIVAL) HANDOFF_SDC=$< HANDOFF_SLOW=$(word 2,$^) HANDOFF_FAST=$(word 3,$^) \
	  HANDOFF_DATABASE=$(patsubst $(CURDIR)/%,%,$(abspath $(HANDOFF_LAYOUT)/6_final.odb)) HANDOFF_OUT=$@ \
	  $(TCLSH) scripts/handoff_sdc.tcl

# Spare-cell map
# A0's lists every group and cell with its place. B0's adds the function
# that the ECO gave each spare it used, and must hold A0's spares unmoved.
$(HANDOFF_DIR)/spares_layout.csv: $(HANDOFF_LAYOUT)/6_final.odb scripts/check_spares.tcl
	@mkdir -p $(@D)
	@$(call check_layout,check_spares,handoff_$(HANDOFF_NAME)_spares,CHECK_LAYOUT=$(abspath $<) SPARE_MAP=$(abspath $@))

ifeq ($(HANDOFF_ECO_MAP),)
$(HANDOFF_DIR)/renderer_spares.csv: $(HANDOFF_DIR)/spares_layout.csv
	cp $< $@
else
$(HANDOFF_DIR)/renderer_spares.csv: $(HANDOFF_DIR)/spares_layout.csv $(HANDOFF_ECO_MAP) $(HANDOFF_REFERENCE_MAP) \
  scripts/spare_map_b0.py
	python3 scripts/spare_map_b0.py $< $(HANDOFF_ECO_MAP) $@ --reference $(HANDOFF_REFERENCE_MAP)
endif

# XOR of the two revisions' GDS
# Nothing under M1 may change; the report lists the changed area from M1 up.
XOR_REFERENCE ?= $(HANDOFF_A0_LAYOUT)/6_final.gds
XOR_REVISION ?= $(HANDOFF_B0_LAYOUT)/6_final.gds
XOR_MOVED_CELL ?= $(HANDOFF_ROOT)/bad/b0_cell_moved.gds
XOR = $(KLAYOUT_PYTHON) scripts/xor_layers.py --threads $(HANDOFF_THREADS)

.PHONY: xor xor-fails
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
