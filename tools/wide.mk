# Wide-memory derivative: module testbench of its delay store in Poppy and proofs of its survivors in eqcheck, included by the Makefile
#
#   make check-store-wide          B0's store and the derivative's side by side, one run a seed
#   make check-store-wide-fails    the bench must fail on a copy with a wrong quarter select
#   make check-store-mutants-wide  and on a copy with each mutant of tests/cases/store_mutants.txt
#   make check-store-survivors-wide  the changes that both benches pass, proved equivalent or shown different
#
# Each run prints its summary line or the bench's first difference, and make
# stops on a run without BENCH PASS.

STORE_TB_DIR ?= build/store_tb
STORE_TB_SEEDS ?= 1 2 3
STORE_TB_THREADS ?= 2
STORE_TB_BENCH = wide/tb/delay_store_tb.sv
STORE_TB_B0 = rtl/delay_store.v rtl/sram_256x128.v rtl/model/fakeram_256x128.v
STORE_TB_CELLS = rtl/clock_gate.v tb/kit_cells.v
STORE_TB_WIDE = $(WIDE_SOURCES)/rtl/delay_store.v $(WIDE_SOURCES)/rtl/sram_256x256.v
STORE_TB_MODEL = wide/model/fakeram7_256x256.v
STORE_TB_DEFINES ?=
POPPY ?= poppy

# $(call store_tb_files,folder,derivative's store and wrapper)
# Both stores are called delay_store, so B0's is renamed on a copy, with its
# wrapper and macro model.
store_tb_files = mkdir -p $(1) && \
  for file in $(STORE_TB_B0); do \
    test -f $$file || { echo "FAIL store bench: $$file missing"; exit 1; }; \
    sed -E 's/\b(delay_store|sram_256x128|fakeram_256x128)\b/\1_b0/g' $$file > $(1)/b0_$$(basename $$file) || exit 1; \
  done && \
  for file in $(2) $(STORE_TB_MODEL) $(STORE_TB_CELLS) $(STORE_TB_BENCH); do \
    test -f $$file || { echo "FAIL store bench: $$file missing"; exit 1; }; \
  done && \
  printf '%s\n' $(STORE_TB_BENCH) $(addprefix $(1)/b0_,$(notdir $(STORE_TB_B0))) $(2) $(STORE_TB_MODEL) $(STORE_TB_CELLS) > $(1)/files.f

# $(call store_tb_run,folder,seed[,plusargs,suffix]): the log is seed_N[suffix].log in the folder
store_tb_run = $(POPPY) sim -f $(1)/files.f --top delay_store_tb --threads $(STORE_TB_THREADS) \
  $(STORE_TB_DEFINES) +seed=$(2) $(3) > $(1)/seed_$(2)$(4).log 2>&1

.PHONY: check-store-wide check-store-wide-fails
check-store-wide: wide-sources
	@$(call store_tb_files,$(STORE_TB_DIR)/wide,$(STORE_TB_WIDE))
	@status=0; \
	for seed in $(STORE_TB_SEEDS); do \
	  $(call store_tb_run,$(STORE_TB_DIR)/wide,$$seed); result=$$?; \
	  log=$(STORE_TB_DIR)/wide/seed_$$seed.log; \
	  summary=$$(grep -m1 '^STORE SUMMARY ' $$log); \
	  if [ $$result -eq 0 ] && [ -n "$$summary" ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS store bench: $${summary#STORE SUMMARY }"; \
	  else \
	    echo "FAIL store bench seed $$seed (exit $$result): $$(grep -m1 'BENCH FAIL' $$log || tail -1 $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# The wrong quarter select gives beat b + 1 the quarter of beat b + 2, and
# the bench must stop on eval_resist, under both compares.
STORE_TB_WRONG_QUARTER = $(STORE_TB_DIR)/wrong_quarter

check-store-wide-fails: wide-sources
	@mkdir -p $(STORE_TB_WRONG_QUARTER)
	@sed -f tests/cases/store_wrong_quarter.sed $(WIDE_SOURCES)/rtl/delay_store.v > $(STORE_TB_WRONG_QUARTER)/delay_store.v
	@if cmp -s $(WIDE_SOURCES)/rtl/delay_store.v $(STORE_TB_WRONG_QUARTER)/delay_store.v; then \
	  echo "FAIL store bench: tests/cases/store_wrong_quarter.sed changes nothing in the derivative's store"; exit 1; fi
	@$(call store_tb_files,$(STORE_TB_WRONG_QUARTER),$(STORE_TB_WRONG_QUARTER)/delay_store.v $(WIDE_SOURCES)/rtl/sram_256x256.v)
	@status=0; \
	for compare in all qualified; do \
	  $(call store_tb_run,$(STORE_TB_WRONG_QUARTER),1,+compare=$$compare,_$$compare); result=$$?; \
	  log=$(STORE_TB_WRONG_QUARTER)/seed_1_$$compare.log; \
	  if [ $$result -ne 0 ] && grep -q '^BENCH FAIL: cycle [0-9]*: eval_resist differs' $$log; then \
	    echo "PASS store bench fails on the wrong quarter select ($$compare): $$(grep -m1 '^BENCH FAIL' $$log | sed 's/^BENCH FAIL: //')"; \
	  else \
	    echo "FAIL store bench passed a wrong quarter select, or stopped otherwise ($$compare, exit $$result): $$(grep -m1 'BENCH FAIL' $$log || tail -1 $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Each line of tests/cases/store_mutants.txt names a mutant, the file of the
# derivative's store that it changes, whether the qualified compare catches
# it (caught or missed) and a sed expression. On a copy with that change the
# bench must fail on the first seed with every output compared in every
# cycle, and with the qualified compare exactly as listed.
STORE_TB_MUTANTS = tests/cases/store_mutants.txt
STORE_TB_MUTANT_DIR = $(STORE_TB_DIR)/mutants
STORE_TB_SEED = $(firstword $(STORE_TB_SEEDS))

.PHONY: check-store-mutants-wide
check-store-mutants-wide: wide-sources
	@test -f $(STORE_TB_MUTANTS) || { echo "FAIL store mutants: $(STORE_TB_MUTANTS) missing"; exit 1; }
	@status=0; count=0; \
	while read -r name file qualified expression; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  count=$$((count + 1)); \
	  folder=$(STORE_TB_MUTANT_DIR)/$$name; \
	  case "$$qualified" in caught|missed) ;; *) echo "FAIL store mutant $$name: qualified is caught or missed, not $$qualified"; status=1; continue;; esac; \
	  mkdir -p $$folder && cp $(STORE_TB_WIDE) $$folder/ || exit 1; \
	  if [ ! -f $$folder/$$file ] || ! sed -e "$$expression" $(WIDE_SOURCES)/rtl/$$file > $$folder/$$file \
	     || cmp -s $(WIDE_SOURCES)/rtl/$$file $$folder/$$file; then \
	    echo "FAIL store mutant $$name: the change does not apply to $$file"; status=1; continue; \
	  fi; \
	  ( $(call store_tb_files,$$folder,$(addprefix $$folder/,$(notdir $(STORE_TB_WIDE)))) ) || { status=1; continue; }; \
	  $(call store_tb_run,$$folder,$(STORE_TB_SEED),+compare=all,_all) < /dev/null; result=$$?; \
	  log=$$folder/seed_$(STORE_TB_SEED)_all.log; \
	  if [ $$result -ne 0 ] && grep -q '^BENCH FAIL: ' $$log; then \
	    every="$$(grep -m1 '^BENCH FAIL' $$log | sed 's/^BENCH FAIL: //')"; \
	  else \
	    echo "FAIL store mutant $$name not caught (exit $$result): $$(tail -1 $$log)"; status=1; continue; \
	  fi; \
	  $(call store_tb_run,$$folder,$(STORE_TB_SEED),+compare=qualified,_qualified) < /dev/null; result=$$?; \
	  log=$$folder/seed_$(STORE_TB_SEED)_qualified.log; \
	  if [ $$result -ne 0 ] && grep -q '^BENCH FAIL: ' $$log; then \
	    found=caught; other="$$(grep -m1 '^BENCH FAIL' $$log | sed 's/^BENCH FAIL: //')"; \
	  elif [ $$result -eq 0 ] && grep -qx 'BENCH PASS' $$log; then \
	    found=missed; other="the run passes"; \
	  else \
	    echo "FAIL store mutant $$name: the qualified run stopped otherwise (exit $$result): $$(tail -1 $$log)"; status=1; continue; \
	  fi; \
	  if [ $$found = $$qualified ]; then \
	    echo "PASS store mutant $$name caught: $$every; qualified $$found as listed: $$other"; \
	  else \
	    echo "FAIL store mutant $$name: qualified compare $$found, listed $$qualified: $$other"; status=1; \
	  fi; \
	done < $(STORE_TB_MUTANTS); \
	test $$count -gt 0 || { echo "FAIL store mutants: none listed"; status=1; }; \
	exit $$status

# Survivors of the store's mutants
# Each line of tests/cases/store_survivors.txt names a change of the
# derivative's store, how the macros are read, how the beats arrive, the
# result that eqcheck must give and a sed expression. Golden and candidate
# are the store with its bank wrappers behind the control clock gate
# (wide/tb/delay_store_proof.v), the golden from the derivative's sources and
# the candidate from a changed copy. With boxed, the 256x256 macro is a box
# compared at its pins in every cycle, so a pass holds for any macro behind
# them; with model, the macro model is read as logic. With free beats every
# input is free; with ordered, the beat comes from a counter in pass order
# (wide/tb/delay_store_stream_proof.v). Both designs are written by gatesyn
# ref and mapped to Yosys's one-bit cells, the candidate's x set to 0, as in
# the low-power derivative's proof.
# The job (mode reset) starts both designs from one edge of clk with reset
# high, which the open control clock gate passes to every control register.
# After it, reset and every other input are free. A register that no reset
# sets starts as the tool's default for unset_registers allows, which the job
# does not change. Exit 0 is equivalent and 1 different; any other code is no
# answer and fails the target.
STORE_EQ_DIR ?= build/storeq/survivors
STORE_EQ_LIST ?= tests/cases/store_survivors.txt
STORE_EQ_THREADS ?= 2
STORE_EQ_BUDGET_S ?= 1200
STORE_EQ_TOPS = wide/tb/delay_store_proof.v wide/tb/delay_store_stream_proof.v
STORE_EQ_FILES = $(WIDE_SOURCES)/rtl/sram_256x256.v $(STORE_TB_MODEL) $(WIDE_SOURCES)/rtl/clock_gate.v
STORE_EQ_CELL_LIBS = $(filter-out %/fakeram7_128x64.lib %/fakeram_256x128.lib %/fakeram7_256x256.lib,$(SYNTH_LIBS))
STORE_EQ_LIBS = [$(subst $(space),$(comma)$(space),$(foreach lib,$(realpath $(STORE_EQ_CELL_LIBS)),'$(lib)'))]
STORE_EQ_READ_LIBS = $(foreach lib,$(STORE_EQ_CELL_LIBS),read_liberty -lib $(lib);)

# $(call store_eq_design,FOLDER,STORE,TOP,BOX,UNDEFINED): FOLDER/in/design.v and its boxes
store_eq_design = mkdir -p $(1)/in && \
  $(GATESYN) ref --top $(3) $(addprefix --lib ,$(STORE_EQ_CELL_LIBS)) $(4) \
    -o $(1)/ref.v --findings $(1)/findings.txt $(STORE_EQ_TOPS) $(2) $(STORE_EQ_FILES) > $(1)/ref.log 2>&1 \
    || { tail -20 $(1)/ref.log; exit 1; }; \
  $(YOSYS) -q -l $(1)/cells.log -p "$(STORE_EQ_READ_LIBS) read_verilog -lib $(1)/ref.v.boxes; read_verilog -icells $(1)/ref.v; \
    hierarchy -top $(3); techmap; $(5) write_verilog -noattr -noexpr $(1)/in/design.v" > /dev/null \
    || { tail -20 $(1)/cells.log; exit 1; }; \
  cp $(1)/ref.v.boxes $(1)/in/design.v.boxes

.PHONY: check-store-survivors-wide
check-store-survivors-wide: wide-sources
	@test -f $(STORE_EQ_LIST) || { echo "FAIL store survivors: $(STORE_EQ_LIST) missing"; exit 1; }
	@rm -rf $(STORE_EQ_DIR) && mkdir -p $(STORE_EQ_DIR)
	@status=0; count=0; \
	while read -r name macros beats expected expression; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  count=$$((count + 1)); \
	  folder=$(STORE_EQ_DIR)/$$name; \
	  case "$$macros/$$beats/$$expected" in boxed/*|model/*) ;; *) expected=unknown;; esac; \
	  case "$$beats" in free) top=delay_store_proof;; ordered) top=delay_store_stream_proof;; *) expected=unknown;; esac; \
	  case "$$expected" in equivalent|different) ;; \
	    *) echo "FAIL store survivor $$name: macros $$macros, beats $$beats or its result not known"; status=1; continue;; esac; \
	  box=; test $$macros = boxed && box="--blackbox fakeram7_256x256"; \
	  golden=$(STORE_EQ_DIR)/golden_$${macros}_$$beats; \
	  if [ ! -f $$golden/in/design.v ]; then \
	    ( $(call store_eq_design,$$golden,$(WIDE_SOURCES)/rtl/delay_store.v,$$top,$$box,) ) < /dev/null || { status=1; continue; }; \
	  fi; \
	  mkdir -p $$folder/in && sed -e "$$expression" $(WIDE_SOURCES)/rtl/delay_store.v > $$folder/delay_store.v || exit 1; \
	  if cmp -s $(WIDE_SOURCES)/rtl/delay_store.v $$folder/delay_store.v; then \
	    echo "FAIL store survivor $$name: the change does not apply"; status=1; continue; fi; \
	  ( $(call store_eq_design,$$folder/candidate,$$folder/delay_store.v,$$top,$$box,setundef -zero;) ) < /dev/null || { status=1; continue; }; \
	  ln -f $$golden/in/design.v $$folder/in/golden.v 2>/dev/null || cp $$golden/in/design.v $$folder/in/golden.v; \
	  cp $$golden/in/design.v.boxes $$folder/in/golden.v.boxes; \
	  mv $$folder/candidate/in/design.v $$folder/in/candidate.v; \
	  mv $$folder/candidate/in/design.v.boxes $$folder/in/candidate.v.boxes; \
	  golden_x=free; grep -q '^x ' $$golden/findings.txt && golden_x=dont_care; \
	  { echo "input_paths:"; \
	    echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
	    echo "  - ['in/candidate.v', 'in/candidate.v.boxes']"; \
	    echo "verilog_design1_top: '$$top'"; \
	    echo "verilog_design2_top: '$$top'"; \
	    echo "liberty_files: $(STORE_EQ_LIBS)"; \
	    echo "mode: reset"; \
	    echo "reset: {reset: 1}"; \
	    echo "reset_cycles: 1"; \
	    echo "golden_x: $$golden_x"; \
	    echo "coarse_cells: true"; \
	    echo "fine_cells: both"; \
	    echo "clock_gates: as_enables"; \
	    echo "clock: ['clk']"; \
	    echo "threads: $(STORE_EQ_THREADS)"; \
	    echo "budget_wall_s: $(STORE_EQ_BUDGET_S)"; \
	    echo "report_json: 'report.json'"; \
	    echo "trace_vcd: 'difference.vcd'"; \
	    echo "log_file: 'eqcheck.log'"; } > $$folder/job.yaml; \
	  start=$$(date +%s); \
	  ( cd "$$(realpath $$folder)" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 ) < /dev/null; result=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  case $$result in 0) found=equivalent;; 1) found=different;; *) found="no answer (exit $$result)";; esac; \
	  verdict=$$(grep -m1 -o 'Verdict: .*' $$folder/eqcheck.out | cut -c1-160); \
	  point=$$(grep -m1 -o 'Found difference for PO: [^ ]*' $$folder/eqcheck.out); \
	  if [ "$$found" = "$$expected" ]; then \
	    echo "PASS store survivor $$name ($$macros, $$beats beats): $$found as recorded, $$seconds s$${point:+, $$point}"; \
	  else \
	    echo "FAIL store survivor $$name ($$macros, $$beats beats): $$found, $$expected recorded, $$seconds s: $$verdict"; status=1; \
	  fi; \
	done < $(STORE_EQ_LIST); \
	test $$count -gt 0 || { echo "FAIL store survivors: none listed"; status=1; }; \
	exit $$status
