# Speed grade at 1.2 GHz: its RTL against the B1 RTL (gatesyn ref, Yosys, eqcheck)
#
#   make equiv-1g2-b1         the grade's RTL equals the B1 RTL register by register,
#                             with B1's eight replaced status registers in B1 alone
#   make equiv-1g2-b1-fails   a copy of the grade's RTL whose clip count saturates
#                             at 254 must come out not equivalent

# The tools wildcard at the top of the Makefile reads this file before the
# grade's section sets its folders, so the rules are read only at the include
# that follows that section.
ifdef G2_STAGES

YOSYS ?= yosys
G2_EQ_DIR ?= build/g2equiv
G2_EQ_THREADS ?= 4
G2_EQ_BUDGET_S ?= 900
G2_EQ_B1_ONLY = $(foreach bit,22 23 24 25 26 27 28 29,u_stream_input.status_word_reg[$(bit)])
G2_EQ_FAILS_EDIT = s/clip_count != 8'd255/clip_count != 8'd254/
G2_EQ_FAILS_RTL = $(patsubst $(G2_DIR)/rtl/%,$(G2_EQ_DIR)/fails/rtl/%,$(G2_RTL))

# One side: reference, kept nets and one-bit cells
# A reference keeps every register, read or not, and drops the keep attribute.
# Synthesis drops unread registers but for those behind a kept net, and the
# grade's patch takes out the net that keeps B1's replaced status registers.
# Each side therefore gets back the kept nets of its own text before unread
# cells are cleaned, so that only those eight registers remain on one side.
# The candidate's x constants are set to 0, since eqcheck takes no x on a
# cell pin of the candidate. The golden's stay, and the candidate has to agree
# with every value that they may take.
# $(call g2_eq_side,FOLDER,FILES,CANDIDATE,SOURCES)
define g2_eq_side
$(1)/sources.sha256: FORCE $(4)
	$$(call stamp,$$(GATESYN) --version; $$(YOSYS) -V,$(2) tools/grade_1g2.mk)

$(1)/cells.v: $(1)/sources.sha256
	@mkdir -p $$(@D)
	@$$(GATESYN) ref --top renderer $$(addprefix --lib ,$$(SYNTH_LIBS)) --remove-port scan_out --threads $$(G2_EQ_THREADS) \
	    -o $(1)/ref.v --findings $(1)/findings.txt $(2) > $(1)/ref.log 2>&1 \
	    || { tail -20 $(1)/ref.log; exit 1; }
	@sed -n 's/.*(\* keep \*) *\(input \|output \)\?\(wire\|reg\) *\(\[[^]]*\] *\)\?\([A-Za-z_][A-Za-z0-9_]*\).*/\4/p' $(2) \
	    | sort -u > $(1)/kept.txt
	@$$(YOSYS) -q -l $(1)/cells.log \
	    -p "$$(foreach lib,$$(SYNTH_LIBS),read_liberty -lib $$(lib);) read_verilog -lib $(1)/ref.v.boxes; read_verilog -icells $(1)/ref.v; \
	        hierarchy -top renderer; setattr -set keep 1 $$$$(sed 's/.*/w:& w:*.&/' $(1)/kept.txt | tr '\n' ' '); \
	        techmap; opt_clean; $(if $(3),setundef -zero;) write_verilog -noattr -noexpr $$@" \
	    > /dev/null || { tail -20 $(1)/cells.log; rm -f $$@; exit 1; }
	@cp $(1)/ref.v.boxes $$@.boxes
endef

$(eval $(call g2_eq_side,$(G2_EQ_DIR)/b1,$(B1_RTL),,$(B1_DIR)/sources.done))
$(eval $(call g2_eq_side,$(G2_EQ_DIR)/grade,$(G2_RTL),candidate,$(G2_DIR)/sources.done))
$(eval $(call g2_eq_side,$(G2_EQ_DIR)/fails,$(G2_EQ_FAILS_RTL),candidate,$(G2_EQ_FAILS_RTL)))

# The changed copy
$(G2_EQ_DIR)/fails/rtl/%.v: $(G2_DIR)/sources.done
	@mkdir -p $(@D)
	@cp $(G2_DIR)/rtl/$*.v $@

$(G2_EQ_DIR)/fails/rtl/stream_output.v: $(G2_DIR)/sources.done
	@mkdir -p $(@D)
	@sed "$(G2_EQ_FAILS_EDIT)" $(G2_DIR)/rtl/stream_output.v > $@
	@if [ "$$(diff $(G2_DIR)/rtl/stream_output.v $@ | grep -c '^>')" -ne 1 ]; then \
	    echo "$(G2_EQ_FAILS_EDIT) does not change exactly one line of $@"; rm -f $@; exit 1; fi

# One job: golden B1, candidate the grade or its changed copy
# Registers are paired one to one and compared from the first frame. The
# listing run names whatever a pass rests on, which here should be the eight
# registers of B1 that no port reads; it cannot pass by design, and only its
# report is read.
# $(call g2_eq_job,FOLDER,CANDIDATE,JOB,NO_GUESS)
define g2_eq_job
@mkdir -p $(1)/in
@cp $(G2_EQ_DIR)/b1/cells.v $(1)/in/golden.v
@cp $(G2_EQ_DIR)/b1/cells.v.boxes $(1)/in/golden.v.boxes
@cp $(2) $(1)/in/candidate.v
@cp $(2).boxes $(1)/in/candidate.v.boxes
@{ echo "input_paths:"; \
   echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
   echo "  - ['in/candidate.v', 'in/candidate.v.boxes']"; \
   echo "verilog_design1_top: 'renderer'"; \
   echo "verilog_design2_top: 'renderer'"; \
   echo "liberty_files: $(EQ_LIBS)"; \
   echo "registers: paired"; \
   echo "mode: strict"; \
   echo "golden_x: free"; \
   echo "coarse_cells: true"; \
   echo "fine_cells: both"; \
   echo "clock: ['core_clk', 'scan_clk']"; \
   echo "control_rule: off"; \
   echo "constants: {scan_en: 0}"; \
   $(if $(4),echo "no_guess: true";) \
   echo "threads: $(G2_EQ_THREADS)"; \
   echo "budget_wall_s: $(G2_EQ_BUDGET_S)"; \
   echo "report_json: '$(3).json'"; \
   echo "log_file: '$(3).log'"; } > $(1)/$(3).yaml
@cd "$$(realpath $(1))" || exit 1; rm -f $(3).json; start=$$(date +%s); \
    $(EQCHECK) --config $(3).yaml > $(3).out 2>&1; status=$$?; \
    echo $$status > $(3).status; \
    echo "eqcheck $(3): exit $$status after $$(( $$(date +%s) - start )) s, log in $(1)/$(3).out"
endef

# Each target prints one PASS or FAIL line, also when a side cannot be built.
.PHONY: equiv-1g2-b1 equiv-1g2-b1-fails
equiv-1g2-b1:
	@$(MAKE) --no-print-directory $(G2_EQ_DIR)/b1/cells.v $(G2_EQ_DIR)/grade/cells.v \
	    || { echo "FAIL equiv-1g2-b1: a side of the proof could not be written"; exit 1; }
	$(call g2_eq_job,$(G2_EQ_DIR)/proof,$(G2_EQ_DIR)/grade/cells.v,listing,no_guess)
	$(call g2_eq_job,$(G2_EQ_DIR)/proof,$(G2_EQ_DIR)/grade/cells.v,proof,)
	@python3 tools/equiv_one_sided.py --label "equiv-1g2-b1: the grade's RTL against the B1 RTL" --golden B1 \
	    --listing $(G2_EQ_DIR)/proof/listing.json --listing-status "$$(cat $(G2_EQ_DIR)/proof/listing.status)" \
	    --proof $(G2_EQ_DIR)/proof/proof.json --proof-status "$$(cat $(G2_EQ_DIR)/proof/proof.status)" \
	    --expect $(G2_EQ_B1_ONLY)

equiv-1g2-b1-fails:
	@$(MAKE) --no-print-directory $(G2_EQ_DIR)/b1/cells.v $(G2_EQ_DIR)/fails/cells.v \
	    || { echo "FAIL equiv-1g2-b1-fails: a side of the proof could not be written"; exit 1; }
	$(call g2_eq_job,$(G2_EQ_DIR)/fails/proof,$(G2_EQ_DIR)/fails/cells.v,proof,)
	@python3 tools/equiv_one_sided.py --label "equiv-1g2-b1-fails: a clip count saturating at 254 is not B1's" \
	    --proof $(G2_EQ_DIR)/fails/proof/proof.json --proof-status "$$(cat $(G2_EQ_DIR)/fails/proof/proof.status)" \
	    --must-differ

endif
