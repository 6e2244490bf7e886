# Wide-memory derivative: module testbench of its delay store in Poppy, included by the Makefile
#
#   make check-store-wide          B0's store and the derivative's side by side, one run a seed
#   make check-store-wide-fails    the bench must fail on a copy with a wrong quarter select
#   make check-store-mutants-wide  and on a copy with each mutant of tests/cases/store_mutants.txt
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

# $(call store_tb_run,folder,seed): the log is seed_N.log in the folder
store_tb_run = $(POPPY) sim -f $(1)/files.f --top delay_store_tb --threads $(STORE_TB_THREADS) \
  $(STORE_TB_DEFINES) +seed=$(2) > $(1)/seed_$(2).log 2>&1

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
# the bench must stop on eval_resist.
STORE_TB_WRONG_QUARTER = $(STORE_TB_DIR)/wrong_quarter

check-store-wide-fails: wide-sources
	@mkdir -p $(STORE_TB_WRONG_QUARTER)
	@sed -f tests/cases/store_wrong_quarter.sed $(WIDE_SOURCES)/rtl/delay_store.v > $(STORE_TB_WRONG_QUARTER)/delay_store.v
	@if cmp -s $(WIDE_SOURCES)/rtl/delay_store.v $(STORE_TB_WRONG_QUARTER)/delay_store.v; then \
	  echo "FAIL store bench: tests/cases/store_wrong_quarter.sed changes nothing in the derivative's store"; exit 1; fi
	@$(call store_tb_files,$(STORE_TB_WRONG_QUARTER),$(STORE_TB_WRONG_QUARTER)/delay_store.v $(WIDE_SOURCES)/rtl/sram_256x256.v)
	@$(call store_tb_run,$(STORE_TB_WRONG_QUARTER),1); result=$$?; \
	log=$(STORE_TB_WRONG_QUARTER)/seed_1.log; \
	if [ $$result -ne 0 ] && grep -q '^BENCH FAIL: cycle [0-9]*: eval_resist differs' $$log; then \
	  echo "PASS store bench fails on the wrong quarter select: $$(grep -m1 '^BENCH FAIL' $$log | sed 's/^BENCH FAIL: //')"; \
	else \
	  echo "FAIL store bench passed a wrong quarter select, or stopped otherwise (exit $$result): $$(grep -m1 'BENCH FAIL' $$log || tail -1 $$log)"; exit 1; \
	fi

# Each line of tests/cases/store_mutants.txt names a mutant, the file of the
# derivative's store that it changes and a sed expression. The bench must
# fail on a copy with that change, on the first seed.
STORE_TB_MUTANTS = tests/cases/store_mutants.txt
STORE_TB_MUTANT_DIR = $(STORE_TB_DIR)/mutants

.PHONY: check-store-mutants-wide
check-store-mutants-wide: wide-sources
	@test -f $(STORE_TB_MUTANTS) || { echo "FAIL store mutants: $(STORE_TB_MUTANTS) missing"; exit 1; }
	@status=0; count=0; \
	while read -r name file expression; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  count=$$((count + 1)); \
	  folder=$(STORE_TB_MUTANT_DIR)/$$name; \
	  mkdir -p $$folder && cp $(STORE_TB_WIDE) $$folder/ || exit 1; \
	  if [ ! -f $$folder/$$file ] || ! sed -e "$$expression" $(WIDE_SOURCES)/rtl/$$file > $$folder/$$file \
	     || cmp -s $(WIDE_SOURCES)/rtl/$$file $$folder/$$file; then \
	    echo "FAIL store mutant $$name: the change does not apply to $$file"; status=1; continue; \
	  fi; \
	  ( $(call store_tb_files,$$folder,$(addprefix $$folder/,$(notdir $(STORE_TB_WIDE)))) ) || { status=1; continue; }; \
	  $(call store_tb_run,$$folder,$(firstword $(STORE_TB_SEEDS))) < /dev/null; result=$$?; \
	  log=$$folder/seed_$(firstword $(STORE_TB_SEEDS)).log; \
	  if [ $$result -ne 0 ] && grep -q '^BENCH FAIL: ' $$log; then \
	    echo "PASS store mutant $$name caught: $$(grep -m1 '^BENCH FAIL' $$log | sed 's/^BENCH FAIL: //')"; \
	  else \
	    echo "FAIL store mutant $$name not caught (exit $$result): $$(tail -1 $$log)"; status=1; \
	  fi; \
	done < $(STORE_TB_MUTANTS); \
	test $$count -gt 0 || { echo "FAIL store mutants: none listed"; status=1; }; \
	exit $$status
