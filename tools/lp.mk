# Low-power derivative: its RTL against respin B0's RTL (gatesyn ref, Yosys, eqcheck), included by the Makefile

YOSYS ?= yosys

# Rule targets are read before the Makefile sets its folders, so they are named here
LP_EQ_DIR ?= build/lp/equiv_b0
LP_EQ_THREADS ?= $(SYNTH_THREADS)
LP_EQ_BOXED_BUDGET_S ?= 900
LP_EQ_WRAPPERS_BUDGET_S ?= 900
LP_EQ_GATES_BUDGET_S ?= 900

# The proof is made in three parts, each of which the tool can close alone.
#   boxed     both RTLs with the bank wrappers and the pyramid engine as boxes
#   wrappers  each bank wrapper of the derivative against B0's, macro model as logic
#   gates     the pyramid engine alone, with its banks as boxes
# The pyramid engine is a box in the first part because its registers sit behind
# two clock gates in series there (u_pyramid_gate, then a level or window gate),
# and the tool takes only one gate as an enable. Alone, its clock is a port and
# each of its gates is the only one.
.PHONY: equiv-lp-b0 equiv-lp-b0-boxed equiv-lp-b0-wrappers equiv-lp-b0-gates
equiv-lp-b0:
	@status=0; \
	for part in boxed wrappers gates; do \
	    $(MAKE) --no-print-directory equiv-lp-b0-$$part || status=1; \
	done; \
	exit $$status

equiv-lp-b0-boxed: $(LP_EQ_DIR)/boxed/passed
	@cat $<

equiv-lp-b0-wrappers: $(LP_EQ_DIR)/wrappers/sram_128x64/passed $(LP_EQ_DIR)/wrappers/sram_256x128/passed
	@cat $^

equiv-lp-b0-gates: $(LP_EQ_DIR)/gates/passed
	@cat $<

$(LP_EQ_DIR)/sources.sha256: FORCE b0-sources lp-sources
	$(call stamp,$(GATESYN) --version; $(YOSYS) -V,$(B0_RTL) $(LP_RTL) $(wildcard $(B0_DIR)/rtl/model/*.v $(LP_SOURCES)/rtl/model/*.v) tools/lp.mk)

# Box pins of the derivative alone
# The derivative's bank wrappers and pyramid engine have a test enable (scan_en)
# and the gated 128x64 wrapper a second clock (ungated_clk), which B0's lack.
# Each such pin is dropped from the boxes only after it is seen on the net that
# it must have: scan_en on the top's scan_en, which the job holds at 0, and
# ungated_clk on the core clock (net clk, behind the clock mux). A port of a
# wrapper or module proved alone is tied the same way. The gated 128x64 wrapper
# then takes B0's box name.
#   awk -v clock=NET -v tie='PORT=NET ..'
LP_EQ_PINS = 'BEGIN { count = split(tie, pairs, " "); for (i = 1; i <= count; i++) { split(pairs[i], pair, "="); driver[pair[1]] = pair[2] } } \
  /^module / && !header { header = 1; for (port in driver) { sub("[(]" port ", ", "(", $$0); sub(", " port ", ", ", ", $$0) } } \
  /^  input / { name = $$2; sub(/;$$/, "", name); if (name in driver) { tied++; next } } \
  /^endmodule/ { for (port in driver) print "  assign " port " = " driver[port] ";" } \
  /^  (sram_128x64_gated|sram_128x64|sram_256x128|pyramid_engine) / { inbox = 1; sub(/^  sram_128x64_gated /, "  sram_128x64 "); print; next } \
  inbox && /^    \.scan_en\(/ { if ($$0 !~ /\(scan_en\),?$$/) bad++; test_enables++; next } \
  inbox && /^    \.ungated_clk\(/ { if ($$0 !~ ("\\(" clock "\\),?$$")) bad++; clocks++; next } \
  inbox && /^  \);/ { sub(/,$$/, "", held); print held; held = ""; inbox = 0; print; next } \
  inbox { if (held != "") print held; held = $$0; next } \
  { print } \
  END { printf "ports tied: %d; box pins dropped: %d scan_en, %d ungated_clk; on another net: %d\n", tied, test_enables, clocks, bad > "/dev/stderr"; \
        exit (bad > 0 || tied != count) }'

# Idle read port of B0's macro model
# The model drives x on rd_out on an edge without access, where the gated macro
# holds its word, and the read flag masks both at read_data. The tool does not
# pick the held word for that x by itself, so the golden's reference is given it:
# the x of the mux in front of rd_out becomes rd_out, one of the values the x
# allows. The edit must find exactly one such mux.
LP_EQ_IDLE = 'FNR == 1 { pass++ } \
  pass == 1 && /^    \.D\(/ { data = $$0 } \
  pass == 1 && /^    \.Q\(\\u_sram\.rd_out \)/ { net = data; sub(/^    \.D\(/, "", net); sub(/\),?$$/, "", net) } \
  pass == 2 && /^    \.A\(/ { input = FNR } \
  pass == 2 && net != "" && $$0 ~ /^    \.Y\(/ && index($$0, ".Y(" net ")") { line = input } \
  pass == 3 && FNR == line && /^    \.A\([0-9]+.bx+\),$$/ { print "    .A(\\u_sram.rd_out ),"; done++; next } \
  pass == 3 { print } \
  END { exit done != 1 }'

LP_EQ_CELL_LIBS = $(filter-out %/fakeram7_128x64.lib %/fakeram_256x128.lib,$(SYNTH_LIBS))
LP_EQ_CELL_EQ_LIBS = [$(subst $(space),$(comma)$(space),$(foreach lib,$(realpath $(LP_EQ_CELL_LIBS)),'$(lib)'))]

# One proof: its references, job file and run
# Both designs are written as references and mapped to Yosys's one-bit cells with
# no optimisation, the golden too, so that the text the two have in common gives
# the same gates. The candidate's x constants (shifts past their end) are set to
# 0, since eqcheck takes no x on a cell pin of the candidate; the golden's stay.
# $(call lp_eq_proof,FOLDER,GOLDEN_TOP,CANDIDATE_TOP,GOLDEN_BOXES,CANDIDATE_BOXES,
#   GOLDEN_FILES,CANDIDATE_FILES,UNGATED_NET,TIES,CLOCKS,GOLDEN_X,CONSTANTS,BUDGET,LABEL,MODEL)
# MODEL: the macro's model is read as logic, without the macros' libraries, and the
# idle read port is given the held word
define lp_eq_proof
$(1)/in/golden.v: $(LP_EQ_DIR)/sources.sha256
	@mkdir -p $$(@D)
	@$$(GATESYN) ref --top $(2) $$(addprefix --lib ,$(if $(strip $(15)),$$(LP_EQ_CELL_LIBS),$$(SYNTH_LIBS))) $(addprefix --blackbox ,$(4)) \
	    -o $(1)/golden_ref.v --findings $(1)/golden_findings.txt $(6) > $(1)/golden_ref.log 2>&1 \
	    || { tail -20 $(1)/golden_ref.log; exit 1; }
	@$(if $(strip $(15)),awk $$(LP_EQ_IDLE) $(1)/golden_ref.v $(1)/golden_ref.v $(1)/golden_ref.v > $(1)/golden_idle.v \
	    || { echo "no x on the idle read port of the macro model in $(1)/golden_ref.v"; exit 1; },cp $(1)/golden_ref.v $(1)/golden_idle.v)
	@$$(YOSYS) -q -l $(1)/golden_cells.log \
	    -p "$$(foreach lib,$$(SYNTH_LIBS),read_liberty -lib $$(lib);) read_verilog -lib $(1)/golden_ref.v.boxes; read_verilog -icells $(1)/golden_idle.v; hierarchy -top $(2); techmap; write_verilog -noattr -noexpr $$@" \
	    > /dev/null || { tail -20 $(1)/golden_cells.log; rm -f $$@; exit 1; }
	@cp $(1)/golden_ref.v.boxes $$@.boxes

$(1)/in/candidate.v: $(LP_EQ_DIR)/sources.sha256 $(1)/in/golden.v
	@mkdir -p $$(@D)
	@$$(GATESYN) ref --top $(3) $$(addprefix --lib ,$(if $(strip $(15)),$$(LP_EQ_CELL_LIBS),$$(SYNTH_LIBS))) $(addprefix --blackbox ,$(5)) \
	    -o $(1)/candidate_ref.v --findings $(1)/candidate_findings.txt $(7) > $(1)/candidate_ref.log 2>&1 \
	    || { tail -20 $(1)/candidate_ref.log; exit 1; }
	@$$(YOSYS) -q -l $(1)/candidate_cells.log \
	    -p "$$(foreach lib,$$(SYNTH_LIBS),read_liberty -lib $$(lib);) read_verilog -lib $(1)/candidate_ref.v.boxes; read_verilog -icells $(1)/candidate_ref.v; hierarchy -top $(3); techmap; setundef -zero; write_verilog -noattr -noexpr $(1)/candidate_cells.v" \
	    > /dev/null || { tail -20 $(1)/candidate_cells.log; exit 1; }
	@awk -v clock="$(strip $(8))" -v tie="$(strip $(9))" $$(LP_EQ_PINS) $(1)/candidate_cells.v > $$@ || { rm -f $$@; exit 1; }
	@cp $(1)/golden_ref.v.boxes $$@.boxes

$(1)/check.sha256: FORCE $(1)/in/golden.v $(1)/in/candidate.v
	$$(call stamp,$$(EQCHECK) --version,$(1)/in/golden.v $(1)/in/candidate.v tools/lp.mk)

$(1)/passed: $(1)/check.sha256
	@rm -f $$@
	@{ echo "input_paths:"; \
	   echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
	   echo "  - ['in/candidate.v', 'in/candidate.v.boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(3)'"; \
	   echo "liberty_files: $(if $(strip $(15)),$$(LP_EQ_CELL_EQ_LIBS),$$(EQ_LIBS))"; \
	   echo "mode: replace"; \
	   echo "golden_x: $(strip $(11))"; \
	   echo "coarse_cells: true"; \
	   echo "fine_cells: both"; \
	   echo "clock_gates: as_enables"; \
	   echo "clock: [$$(subst $$(space),$$(comma)$$(space),$(strip $(10)))]"; \
	   echo "control_rule: off"; \
	   $(if $(12),echo "constants: {$(12)}";) \
	   echo "threads: $$(LP_EQ_THREADS)"; \
	   echo "budget_wall_s: $(strip $(13))"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	@echo "equivalence: $(strip $(14)), log in $(1)/eqcheck.log"
	@cd "$$$$(realpath $(1))" && start=$$$$(date +%s) && \
	    $$(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	    grep -E 'Verdict|Found difference|points that differ|not decided' eqcheck.out; \
	    echo "eqcheck exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	    if [ $$$$status -eq 0 ]; then grep -E 'Verdict' eqcheck.out > passed; fi; \
	    exit $$$$status
endef

# Whole design
# The box pins of the top are compared: the clock, read, write, address and write
# word of every bank, and every port of the pyramid engine.
$(eval $(call lp_eq_proof,$(LP_EQ_DIR)/boxed,renderer,renderer,\
  sram_128x64 sram_256x128 pyramid_engine,sram_128x64 sram_256x128 pyramid_engine,\
  $$(B0_RTL),$$(LP_RTL),clk,,'core_clk' 'scan_clk',free,scan_en: 0,$(LP_EQ_BOXED_BUDGET_S),\
  the derivative's RTL against the B0 RTL with banks and pyramid engine as boxes))

# Bank wrappers
# Both clocks of the gated wrapper are tied to one: at the top, its macro gate
# opens only on read or write, which hold the pyramid engine's advance, and
# u_pyramid_gate is open whenever advance is high, so no edge of the core clock
# reaches the macro while the pyramid clock stands. No part of the proof checks
# this, it is read from the RTL of the top and the pyramid engine.
# The x of B0's model on an idle edge is masked at read_data, so it may be any value.
$(eval $(call lp_eq_proof,$(LP_EQ_DIR)/wrappers/sram_128x64,sram_128x64,sram_128x64_gated,,,\
  $$(B0_DIR)/rtl/sram_128x64.v $$(B0_DIR)/rtl/model/fakeram7_128x64.v,\
  $$(LP_SOURCES)/rtl/sram_128x64_gated.v $$(LP_SOURCES)/rtl/clock_gate.v $$(LP_SOURCES)/rtl/model/fakeram7_128x64.v,\
  clk,ungated_clk=clk scan_en=1'b0,'clk',dont_care,,$(LP_EQ_WRAPPERS_BUDGET_S),\
  the gated 128x64 wrapper against B0's,idle))

$(eval $(call lp_eq_proof,$(LP_EQ_DIR)/wrappers/sram_256x128,sram_256x128,sram_256x128,,,\
  $$(B0_DIR)/rtl/sram_256x128.v $$(B0_DIR)/rtl/model/fakeram_256x128.v,\
  $$(LP_SOURCES)/rtl/sram_256x128.v $$(LP_SOURCES)/rtl/clock_gate.v $$(LP_SOURCES)/rtl/model/fakeram_256x128.v,\
  clk,scan_en=1'b0,'clk',dont_care,,$(LP_EQ_WRAPPERS_BUDGET_S),\
  the derivative's 256x128 wrapper against B0's,idle))

# Pyramid engine
# Its second clock reaches only the banks' box pins, which are dropped.
$(eval $(call lp_eq_proof,$(LP_EQ_DIR)/gates,pyramid_engine,pyramid_engine,sram_128x64,sram_128x64_gated,\
  $$(B0_RTL),$$(LP_RTL),ungated_clk,ungated_clk=clk scan_en=1'b0,'clk',free,,$(LP_EQ_GATES_BUDGET_S),\
  the derivative's pyramid engine against B0's with its banks as boxes))
