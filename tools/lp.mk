# Low-power derivative: its RTL against respin B0's RTL (gatesyn ref, Yosys, eqcheck), included by the Makefile

YOSYS ?= yosys

# Rule targets are read before the Makefile sets its folders, so they are named here
LP_EQ_DIR ?= build/lp/equiv_b0
LP_EQ_BUDGET_S ?= 3600
LP_EQ_THREADS ?= $(SYNTH_THREADS)

.PHONY: equiv-lp-b0
equiv-lp-b0: $(LP_EQ_DIR)/passed
	@cat $<

$(LP_EQ_DIR)/reference.sha256: FORCE b0-sources lp-sources
	$(call stamp,$(GATESYN) --version; $(YOSYS) -V,$(B0_RTL) $(LP_RTL) tools/lp.mk)

# Both designs are written as references, B0's the golden and the derivative's
# the candidate. eqcheck reads word-level cells in the golden alone, so the
# candidate's reference is mapped to Yosys's one-bit cells with no optimisation.
# The mapping of a shift past its end leaves x constants, and eqcheck takes no x
# on a cell pin of the candidate, so they are set to 0. The golden's x stay free
# (golden_x), so a 0 that reached a compared point would fail the check.
$(LP_EQ_DIR)/in/golden.v: $(LP_EQ_DIR)/reference.sha256
	@mkdir -p $(@D)
	@echo "reference of the B0 RTL: $@"
	@$(GATESYN) ref --top renderer $(addprefix --lib ,$(SYNTH_LIBS)) \
	    -o $@ --findings $(LP_EQ_DIR)/golden_findings.txt $(B0_RTL) > $(LP_EQ_DIR)/golden_ref.log 2>&1 \
	    || { tail -20 $(LP_EQ_DIR)/golden_ref.log; exit 1; }

$(LP_EQ_DIR)/in/candidate.v: $(LP_EQ_DIR)/reference.sha256
	@mkdir -p $(@D) $(LP_EQ_DIR)/ref
	@echo "reference of the derivative's RTL: $@"
	@$(GATESYN) ref --top renderer $(addprefix --lib ,$(SYNTH_LIBS)) \
	    -o $(LP_EQ_DIR)/ref/candidate.v --findings $(LP_EQ_DIR)/candidate_findings.txt $(LP_RTL) \
	    > $(LP_EQ_DIR)/candidate_ref.log 2>&1 || { tail -20 $(LP_EQ_DIR)/candidate_ref.log; exit 1; }
	@cp $(LP_EQ_DIR)/ref/candidate.v.boxes $@.boxes
	@$(YOSYS) -q -l $(LP_EQ_DIR)/candidate_cells.log \
	    -p "$(foreach lib,$(SYNTH_LIBS),read_liberty -lib $(lib);) read_verilog -icells $(LP_EQ_DIR)/ref/candidate.v; hierarchy -top renderer; techmap; setundef -zero; write_verilog -noattr -noexpr $@" \
	    > /dev/null || { tail -20 $(LP_EQ_DIR)/candidate_cells.log; rm -f $@; exit 1; }

$(LP_EQ_DIR)/check.sha256: FORCE $(LP_EQ_DIR)/in/golden.v $(LP_EQ_DIR)/in/candidate.v
	$(call stamp,$(EQCHECK) --version,$(LP_EQ_DIR)/in/golden.v $(LP_EQ_DIR)/in/candidate.v tools/lp.mk)

# A library clock gate may stand for the enable of the registers behind it
# (clock_gates: as_enables). The macros are compared at their pins.
$(LP_EQ_DIR)/passed: $(LP_EQ_DIR)/check.sha256
	@rm -f $@
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(LP_EQ_DIR)/golden_findings.txt; then \
	    golden_x=dont_care; \
	    echo "note: the B0 RTL leaves values open, so its x may take any value:"; \
	    grep -E '^(x|undriven|full_case|parallel_case) ' $(LP_EQ_DIR)/golden_findings.txt | sed 's/^/  /'; \
	fi; \
	{ echo "input_paths:"; \
	   echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
	   echo "  - ['in/candidate.v', 'in/candidate.v.boxes']"; \
	   echo "verilog_design1_top: 'renderer'"; \
	   echo "verilog_design2_top: 'renderer'"; \
	   echo "liberty_files: $(EQ_LIBS)"; \
	   echo "mode: replace"; \
	   echo "golden_x: $$golden_x"; \
	   echo "coarse_cells: true"; \
	   echo "fine_cells: both"; \
	   echo "clock_gates: as_enables"; \
	   echo "clock: ['core_clk', 'scan_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "threads: $(LP_EQ_THREADS)"; \
	   echo "budget_wall_s: $(LP_EQ_BUDGET_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(LP_EQ_DIR)/job.yaml
	@echo "equivalence: the derivative's RTL against the B0 RTL, log in $(LP_EQ_DIR)/eqcheck.log"
	@cd "$$(realpath $(LP_EQ_DIR))" && start=$$(date +%s) && \
	    $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -E 'Verdict|Found difference|points that differ' eqcheck.out; \
	    echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -eq 0 ]; then grep -E 'Verdict' eqcheck.out > passed; fi; \
	    exit $$status
