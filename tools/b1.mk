# Respin B1's testbench on changed copies of the B1 RTL, in Poppy
#
#   make check-b1-every-cycle-fails   the bench must fail on a copy whose count
#                                     takes a clip in every cycle, stalled or not
#   make check-b1-mutants             and on a copy with each change of
#                                     tests/cases/b1_mutants.txt
#   make check-b1-b0-differs          the count run must pass on B1's final netlist
#                                     and fail on B0's at a status beat's count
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
b1_bench_run = $(POPPY) sim -f $(1)/files.f --top renderer_tb --threads $(B1_BENCH_THREADS) --build-threads $(B1_BENCH_THREADS) \
  $(B1_BENCH_RUN) +period_ns=1 > $(1)/bench.log 2>&1

.PHONY: check-b1-every-cycle-fails check-b1-mutants check-b1-b0-differs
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

# The count run at gate level, with the kit's cells and the macro models, as
# the scan and reset simulations take them. B1's netlist must pass, so the run
# is seen to pass at gate level, and B0's must fail on a status beat whose
# bits [29:22] differ from the B1 RTL's count. This takes the place of an
# equivalence proof of the difference, which eqcheck left undecided because
# the first beat that differs comes thousands of cycles after reset. The
# netlists are not prerequisites, so that this check never starts a layout.
B1_DIFFERS_DIR ?= build/b1differs
B1_NETLIST_MODELS = rtl/model/fakeram7_128x64.v rtl/model/fakeram_256x128.v

# $(call b1_netlist_run,folder,netlist): the log is bench.log in the folder
b1_netlist_run = { printf '%s\n' $(2) $(B1_DIFFERS_DIR)/cells.v $(B1_NETLIST_MODELS) && \
  python3 -c "import json; print('\n'.join(json.load(open('b1/design.json'))['bench']['files']))"; } > $(1)/files.f && \
  $(POPPY) sim -f $(1)/files.f --top renderer_tb -nospecify --threads $(B1_BENCH_THREADS) \
  --build-threads $(B1_BENCH_THREADS) $(B1_BENCH_RUN) +period_ns=1 > $(1)/bench.log 2>&1 < /dev/null

check-b1-b0-differs: b1-sources
	@for netlist in $(B1_LAYOUT)/6_final.v $(B1_B0_NETLIST); do \
	  test -r $$netlist || { echo "FAIL B1 netlist runs: cannot read $$netlist"; exit 1; }; done
	@rm -rf $(B1_DIFFERS_DIR)/b1 $(B1_DIFFERS_DIR)/b0
	@mkdir -p $(B1_DIFFERS_DIR)/b1 $(B1_DIFFERS_DIR)/b0
	@rm -f $(B1_DIFFERS_DIR)/cells.v
	@echo 'source scripts/cell_models.tcl; write_cell_models $(B1_DIFFERS_DIR)/cells.v' | $(TCLSH)
	@test -s $(B1_DIFFERS_DIR)/cells.v || { echo "FAIL B1 netlist runs: no cell models written"; exit 1; }

	@start=$$(date +%s); $(call b1_netlist_run,$(B1_DIFFERS_DIR)/b1,$(B1_LAYOUT)/6_final.v); result=$$?; \
	seconds=$$(($$(date +%s) - start)); log=$(B1_DIFFERS_DIR)/b1/bench.log; \
	if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	  echo "PASS B1 netlist on the count run: $$(sed -n 's/^FIGURE cycles //p' $$log) cycles in $$seconds s"; \
	else \
	  echo "FAIL B1 netlist on the count run (exit $$result): $$(grep -m1 'BENCH FAIL' $$log || tail -1 $$log)"; exit 1; \
	fi

	@start=$$(date +%s); $(call b1_netlist_run,$(B1_DIFFERS_DIR)/b0,$(B1_B0_NETLIST)); result=$$?; \
	seconds=$$(($$(date +%s) - start)); log=$(B1_DIFFERS_DIR)/b0/bench.log; \
	failure=$$(grep -m1 '^BENCH FAIL' $$log); \
	set -- $$(echo "$$failure" | sed -n \
	  's/^BENCH FAIL: output beat \([0-9]*\) (status beat): expected tag 3 data \([0-9a-f]\{8\}\), seen tag 3 data \([0-9a-f]\{8\}\)$$/\1 \2 \3/p') \
	  $$(sed -n 's/^  at edge \([0-9]*\),.*/\1/p' $$log | head -1); \
	if [ $$result -ne 0 ] && [ $$# -eq 4 ] && [ $$(((0x$$2 >> 22) & 255)) -ne $$(((0x$$3 >> 22) & 255)) ]; then \
	  echo "PASS B0 netlist differs from the B1 RTL: status beat $$1 at cycle $$4 has count $$(((0x$$3 >> 22) & 255)), not $$(((0x$$2 >> 22) & 255)) (data $$3, not $$2), in $$seconds s"; \
	else \
	  echo "FAIL B0 netlist shows no count difference on a status beat (exit $$result): $${failure:-$$(tail -1 $$log)}"; exit 1; \
	fi
