# Synthesis (gatesyn) and equivalence (eqcheck), included by the Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TCLSH ?= tclsh

SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/renderer_func.sdc
SYNTH_THREADS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

export FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
# A level with other memories gives its own macro views, last because their
# units are ns and pF.
SYNTH_MACRO_LIBS ?= $(ASAP7_LIB_DIR)/fakeram7_128x64.lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib
SYNTH_LIBS = $(foreach vt,R L SL, \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
    $(SYNTH_MACRO_LIBS)

# Stages follow the content of their inputs, not their dates. Each stage has a stamp
# holding the tool's version, the library list and the sha256 of its input files,
# and the stamp is rewritten only when that text changes, so a file that is touched
# but unchanged rebuilds nothing.
# Usage: $(call stamp,VERSION_COMMAND,FILES)
define stamp
	@mkdir -p $(@D)
	@{ $(1); echo $(SYNTH_LIBS); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: synth equiv FORCE
FORCE:

# Synthesis

synth: $(SYNTH_DIR)/renderer.v $(SYNTH_DIR)/cell_counts.txt

$(SYNTH_DIR)/synth.sha256: FORCE
	$(call stamp,$(GATESYN) --version,tools/synth.tcl tools/synth.mk $(SYNTH_SDC) /opt/signoff/sdc.tcl $(RTL_FILES))

$(SYNTH_DIR)/renderer.v: $(SYNTH_DIR)/synth.sha256
	@echo "synthesis: $(SYNTH_DIR)/synth.log"
	@SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" $(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json \
	    tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { grep -E '^(ERROR|Warning: \[SDC)' $(SYNTH_DIR)/synth.log | head -20; rm -f $@; exit 1; }
	@grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/cell_counts.txt: $(SYNTH_DIR)/renderer.v scripts/cell_counts.tcl
	$(TCLSH) scripts/cell_counts.tcl $< > $@
	@tail -1 $@

# Equivalence
# eqcheck refuses paths through symbolic links and inputs in its own folder, so it
# runs in the real folder of EQ_DIR with copies of its inputs in EQ_DIR/in.

EQ_NETLIST ?= $(SYNTH_DIR)/renderer.v
EQ_DIR ?= $(SYNTH_DIR)/eqcheck
EQ_BUDGET_S ?= 3600
EQ_THREADS ?= $(SYNTH_THREADS)

comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBS = [$(subst $(space),$(comma)$(space),$(foreach lib,$(realpath $(SYNTH_LIBS)),'$(lib)'))]

equiv: $(EQ_DIR)/passed
	@cat $<

$(EQ_DIR)/reference.sha256: FORCE
	$(call stamp,$(GATESYN) --version,$(RTL_FILES))

# scan_out is tied low in the RTL and driven by the chains in a scanned netlist, so
# it is compared in neither.
$(EQ_DIR)/in/ref.v: $(EQ_DIR)/reference.sha256
	@mkdir -p $(@D)
	@echo "reference for equivalence: $@"
	@$(GATESYN) ref --top renderer $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    -o $@ --findings $(EQ_DIR)/findings.txt $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/ref.log; exit 1; }

$(EQ_DIR)/check.sha256: FORCE $(EQ_DIR)/in/ref.v
	$(call stamp,$(EQCHECK) --version,$(EQ_NETLIST) $(EQ_DIR)/in/ref.v tools/strip_ports.tcl tools/synth.mk)

$(EQ_DIR)/passed: $(EQ_DIR)/check.sha256
	@rm -f $@
	@$(TCLSH) tools/strip_ports.tcl renderer $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	@rm -rf $(EQ_DIR)/in/stages
	@if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages; fi
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/findings.txt; then \
	    golden_x=dont_care; \
	    echo "note: the RTL leaves values open, so its x may take any value:"; \
	    grep -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/findings.txt | sed 's/^/  /'; \
	fi; \
	{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'renderer'"; \
	   echo "verilog_design2_top: 'renderer'"; \
	   echo "liberty_files: $(EQ_LIBS)"; \
	   echo "mode: replace"; \
	   echo "golden_x: $$golden_x"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'scan_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   if [ -d $(EQ_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	   echo "threads: $(EQ_THREADS)"; \
	   echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	@echo "equivalence: $(EQ_NETLIST) against the RTL, log in $(EQ_DIR)/eqcheck.log"
	@cd "$$(realpath $(EQ_DIR))" && start=$$(date +%s) && \
	    $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -E 'Verdict' eqcheck.out; \
	    echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -eq 0 ]; then grep -E 'Verdict' eqcheck.out > passed; fi; \
	    exit $$status
