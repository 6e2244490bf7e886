# Respin B1's testbench on changed copies of the B1 RTL, in Poppy
#
#   make check-b1-every-cycle-fails   the bench must fail on a copy whose count
#                                     takes a clip in every cycle, stalled or not
#   make check-b1-mutants             and on a copy with each change of
#                                     tests/cases/b1_mutants.txt
#
# Each copy runs the count run of B1's bench, whose first difference stops it,
# and make stops on a copy that the run does not catch.

B1_BENCH_DIR ?= build/b1bench
B1_BENCH_THREADS ?= 2
B1_BENCH_RUN ?= +test=saturation +case=b1_saturation +respin=B1
B1_BENCH_MODELS = rtl/model/fakeram7_128x64.v rtl/model/fakeram_256x128.v tb/kit_cells.v
B1_EVERY_CYCLE = tests/cases/b1_every_cycle.sed
B1_MUTANTS = tests/cases/b1_mutants.txt
POPPY ?= poppy

# $(call b1_bench_files,folder,changed file): the B1 sources with the copy of
# one file from the folder in its place
b1_bench_files = python3 -c "import json, sys; d = json.load(open('b1/design.json')); \
  print('\n'.join([sys.argv[2] if f.endswith('/' + sys.argv[1]) else f for f in d['files']] + d['bench']['files']))" \
  $(2) $(1)/$(2) > $(1)/files.f && printf '%s\n' $(B1_BENCH_MODELS) >> $(1)/files.f

# $(call b1_bench_run,folder): the log is bench.log in the folder
b1_bench_run = $(POPPY) sim -f $(1)/files.f --top renderer_tb --threads $(B1_BENCH_THREADS) \
  $(B1_BENCH_RUN) +period_ns=1 > $(1)/bench.log 2>&1

.PHONY: check-b1-every-cycle-fails check-b1-mutants
check-b1-every-cycle-fails: b1-sources
	@mkdir -p $(B1_BENCH_DIR)/every_cycle
	@sed -f $(B1_EVERY_CYCLE) $(B1_DIR)/rtl/stream_output.v > $(B1_BENCH_DIR)/every_cycle/stream_output.v
	@if cmp -s $(B1_DIR)/rtl/stream_output.v $(B1_BENCH_DIR)/every_cycle/stream_output.v; then \
	  echo "FAIL B1 bench: $(B1_EVERY_CYCLE) changes nothing in the B1 output stage"; exit 1; fi
	@$(call b1_bench_files,$(B1_BENCH_DIR)/every_cycle,stream_output.v)
	@$(call b1_bench_run,$(B1_BENCH_DIR)/every_cycle) < /dev/null; result=$$?; \
	log=$(B1_BENCH_DIR)/every_cycle/bench.log; \
	if [ $$result -ne 0 ] && grep -q '^BENCH FAIL: output beat [0-9]* (status beat)' $$log; then \
	  echo "PASS B1 bench fails on a count of every cycle: $$(grep -m1 '^BENCH FAIL' $$log | sed 's/^BENCH FAIL: //')"; \
	else \
	  echo "FAIL B1 bench passed a count of every cycle, or stopped otherwise (exit $$result):" \
	    "$$(grep -m1 'BENCH FAIL' $$log || tail -1 $$log)"; exit 1; \
	fi

# Each line of tests/cases/b1_mutants.txt names a mutant, the file of the B1
# RTL that it changes and a sed expression.
check-b1-mutants: b1-sources
	@test -f $(B1_MUTANTS) || { echo "FAIL B1 mutants: $(B1_MUTANTS) missing"; exit 1; }
	@status=0; count=0; \
	while read -r name file expression; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  count=$$((count + 1)); \
	  folder=$(B1_BENCH_DIR)/mutants/$$name; \
	  mkdir -p $$folder || exit 1; \
	  if [ ! -f $(B1_DIR)/rtl/$$file ] || ! sed -e "$$expression" $(B1_DIR)/rtl/$$file > $$folder/$$file \
	     || cmp -s $(B1_DIR)/rtl/$$file $$folder/$$file; then \
	    echo "FAIL B1 mutant $$name: the change does not apply to $$file"; status=1; continue; \
	  fi; \
	  ( $(call b1_bench_files,$$folder,$$file) ) || { status=1; continue; }; \
	  $(call b1_bench_run,$$folder) < /dev/null; result=$$?; \
	  if [ $$result -ne 0 ] && grep -q '^BENCH FAIL: ' $$folder/bench.log; then \
	    echo "PASS B1 mutant $$name caught: $$(grep -m1 '^BENCH FAIL' $$folder/bench.log | sed 's/^BENCH FAIL: //')"; \
	  else \
	    echo "FAIL B1 mutant $$name not caught (exit $$result): $$(tail -1 $$folder/bench.log)"; status=1; \
	  fi; \
	done < $(B1_MUTANTS); \
	test $$count -gt 0 || { echo "FAIL B1 mutants: none listed"; status=1; }; \
	exit $$status
