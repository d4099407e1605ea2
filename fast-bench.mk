# Release 3.0 testbench runs

FAST_BENCH_DIR := build/fast-bench
FAST_BENCH_DESIGN := designs/cma_top_fast.json
FAST_BENCH_SOURCES := $(FAST_SRC)/model/cma_model.sv $(FAST_SRC)/tb/cma_tb.sv
FAST_BENCH_EXTRA ?=

# The sign-off adds the first clock's period to every run, and so do these
design_period = $(shell python3 -c 'import json; print(json.load(open("$(1)"))["clocks"][0]["period_ns"])')
FAST_BENCH_PERIOD = $(call design_period,$(FAST_BENCH_DESIGN))

.PHONY: fast-bench check-fast-bench-bad

# Every run of the design description's bench: $(call fast_bench_runs,folder,rtl sources,title)
# The runs go one after the other, and each reports its verdict as the
# sign-off reads it, from the last line of its log. Checks bound in through
# FAST_BENCH_EXTRA print their summaries after that line, so then the
# verdict line may stand anywhere and the simulator's status decides.
define fast_bench_runs
	@rm -rf $(1)
	@mkdir -p $(1)
	@python3 -c 'import json; print("\n".join(json.load(open("$(FAST_BENCH_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(1)/plusargs.txt
	@echo "running the $$(wc -l < $(1)/plusargs.txt) runs of $(FAST_BENCH_DESIGN) at $(FAST_BENCH_PERIOD) ns"
	@failed=""; total=0; \
	for number in $$(seq 1 $$(wc -l < $(1)/plusargs.txt)); do \
	  plusargs=$$(sed -n "$${number}p" $(1)/plusargs.txt); \
	  run=$$(printf 'run%02d' $$number); \
	  start=$$(date +%s); \
	  $(call run_simulation,$(1)/$$run,cma_tb,$(2) $(FAST_BENCH_SOURCES) $(FAST_BENCH_EXTRA),$$plusargs +period_ns=$(FAST_BENCH_PERIOD)) \
	    > $(1)/$$run.log 2>&1 < /dev/null; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  total=$$(( total + seconds )); \
	  last=$$(tail -1 $(1)/$$run/simulation.log); \
	  test -n "$(FAST_BENCH_EXTRA)" && grep -qx "BENCH PASS" $(1)/$$run/simulation.log && last="BENCH PASS"; \
	  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $(1)/$$run/simulation.log; then \
	    echo "PASS $$run $$plusargs ($$seconds s)"; \
	  else \
	    grep -h "^ERROR\|FAIL" $(1)/$$run/simulation.log 2>/dev/null | head -3; \
	    echo "FAIL $$run $$plusargs ($$seconds s, log in $(1)/$$run.log)"; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	grep -H "^FIGURE cycles_per_sample" $(1)/run*/simulation.log | sed 's|^$(1)/\(run[0-9]*\)/simulation.log:|\1 |'; \
	echo "$$total s for all runs"; \
	test -z "$$failed" || { echo "FAIL $(3):$$failed"; exit 1; }
	@echo "PASS every run passed $(3)"
endef

# Every run on the release 2.0 RTL at the release 3.0 period
fast-bench: $(FAST_SRC)/applied
	$(call fast_bench_runs,$(FAST_BENCH_DIR)/runs,$(FAST_RTL_SOURCES),the release 2.0 RTL)

# Copies of the release 2.0 RTL with one case of tests/cases planted
FAST_PLANT_DIR := $(FAST_BENCH_DIR)/planted
planted_sources = $(RTL_SOURCES:rtl/%=$(FAST_PLANT_DIR)/$(1)/rtl/%)

.PRECIOUS: $(FAST_PLANT_DIR)/%/applied
$(FAST_PLANT_DIR)/%/applied: tests/cases/%.patch $(LP_SRC)/applied
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(LP_SRC)/rtl $(@D)/
	@echo "applying $<"
	@patch -s -p1 -d $(@D) < $<
	@touch $@

# Every run on a planted copy, for the mutants that no run can catch
fast-bench-planted-%: $(FAST_PLANT_DIR)/%/applied $(FAST_SRC)/applied
	$(call fast_bench_runs,$(FAST_BENCH_DIR)/planted-runs/$*,$(call planted_sources,$*),the planted copy of $*)

# New runs on planted copies, each of which must fail with its message
FAST_BAD_DIR := $(FAST_BENCH_DIR)/bad
FAST_BAD_CASES := mutant_93_tag_gate mutant_tag_gate_stage1 mutant_restart_end_late
FAST_BAD_RUN_mutant_93_tag_gate := block_settings
FAST_BAD_RUN_mutant_tag_gate_stage1 := block_settings
FAST_BAD_RUN_mutant_restart_end_late := restart_phase
FAST_BAD_FAILURE_mutant_93_tag_gate := stage 3 \(capture\|residual\)
FAST_BAD_FAILURE_mutant_tag_gate_stage1 := stage [123] \(capture\|residual\)
FAST_BAD_FAILURE_mutant_restart_end_late := restart: the new block started with the strobe of cycle

# Run every case and list the ones that the runs did not catch
# Mutant 93 survives block_settings as well, because no sequence at the
# ports shows it (runs/mutants-04.rst). It stays in as a miss listed in
# signoff/pending, and the goal fails if it survives without that row.
FAST_LISTED_CASES := mutant_93_tag_gate
FAST_LISTED_ROW_mutant_93_tag_gate := mutant_93_settings_run
check-fast-bench-bad:
	@missed=""; for case in $(filter-out $(FAST_LISTED_CASES),$(FAST_BAD_CASES)); do \
	  $(MAKE) --no-print-directory check-fast-bench-bad-$$case || missed="$$missed $$case"; \
	done; \
	test -z "$$missed" || { echo "FAIL the new runs did not catch$$missed"; exit 1; }
	@for case in $(FAST_LISTED_CASES); do \
	  if $(MAKE) --no-print-directory check-fast-bench-bad-$$case; then \
	    echo "FAIL $$case is caught now, so its row in signoff/pending must go"; exit 1; \
	  fi; \
	  row=$$(case $$case in mutant_93_tag_gate) echo $(FAST_LISTED_ROW_mutant_93_tag_gate);; esac); \
	  grep -q "^$$row " signoff/pending || { echo "FAIL $$case survives and signoff/pending has no row $$row"; exit 1; }; \
	  echo "LISTED $$case survives, as signoff/pending lists under $$row"; \
	done
	@echo "PASS the new runs caught the $(words $(filter-out $(FAST_LISTED_CASES),$(FAST_BAD_CASES))) planted cases that they can, as expected"

# The bench ends with BENCH FAIL and a clean exit, so its verdict is read from the log
check-fast-bench-bad-%: $(FAST_PLANT_DIR)/%/applied $(FAST_SRC)/applied
	@rm -rf $(FAST_BAD_DIR)/$*
	@mkdir -p $(FAST_BAD_DIR)
	@$(call run_simulation,$(FAST_BAD_DIR)/$*,cma_tb,$(call planted_sources,$*) $(FAST_BENCH_SOURCES),+test=$(FAST_BAD_RUN_$*) +period_ns=$(FAST_BENCH_PERIOD)) \
	  > $(FAST_BAD_DIR)/$*.log 2>&1 || true
	@if [ "$$(tail -1 $(FAST_BAD_DIR)/$*/simulation.log)" = "BENCH PASS" ]; then \
	  echo "FAIL the $(FAST_BAD_RUN_$*) run passed $*"; exit 1; \
	fi
	@grep -q "^BENCH FAIL" $(FAST_BAD_DIR)/$*/simulation.log || \
	  { echo "FAIL the $(FAST_BAD_RUN_$*) run on $* ended before its verdict"; exit 1; }
	@grep -h "^ERROR" $(FAST_BAD_DIR)/$*/simulation.log | head -3
	@grep -q "^ERROR.*$(FAST_BAD_FAILURE_$*)" $(FAST_BAD_DIR)/$*/simulation.log || \
	  { echo "FAIL the $(FAST_BAD_RUN_$*) run failed $* without reporting '$(FAST_BAD_FAILURE_$*)'"; exit 1; }
	@echo "PASS the $(FAST_BAD_RUN_$*) run failed $*, as expected"

# Post-reset wait of both grades on the release 2.0 RTL
# The testbench's wait runs print the cycles after rst_n rises in which the
# strobes were ignored, phase by phase. A run that fails or prints no figure
# fails the target.
WAIT_RUNS := wait_long wait_pulse wait_both
WAIT_PERIODS = $(FAST_BENCH_PERIOD) $(call design_period,designs/cma_top_lp.json)
WAIT_DIR := $(FAST_BENCH_DIR)/wait

.PHONY: post-reset-wait
post-reset-wait: $(FAST_SRC)/applied
	@rm -rf $(WAIT_DIR)
	@mkdir -p $(WAIT_DIR)
	@for period in $(WAIT_PERIODS); do \
	  for run in $(WAIT_RUNS); do \
	    folder=$(WAIT_DIR)/$$run-$$period; \
	    $(call run_simulation,$$folder,cma_tb,$(FAST_RTL_SOURCES) $(FAST_BENCH_SOURCES),+test=$$run +period_ns=$$period) \
	      > $$folder.log 2>&1 < /dev/null || { echo "FAIL $$run at $$period ns, log in $$folder.log"; exit 1; }; \
	    grep -qx "BENCH PASS" $$folder/simulation.log || { echo "FAIL $$run at $$period ns ended without BENCH PASS"; exit 1; }; \
	    line=$$(grep "^post-reset wait" $$folder/simulation.log) || { echo "FAIL $$run at $$period ns printed no wait"; exit 1; }; \
	    echo "$$period ns: $$line"; \
	  done; \
	done
	@echo "PASS the wait runs passed at $(WAIT_PERIODS) ns"
