# Drop count and revision runs of the release 1.3 testbench

METAL_BENCH_DIR := build/metal-bench
METAL_BENCH_SOURCES := $(METAL_SRC)/model/cma_model.sv $(METAL_SRC)/tb/cma_tb.sv
METAL_RUNS := workload short length enable config core_reset ring_reset overrun saturation range random
DROP_RUNS := wait_long wait_both wait_pulse restart_count overrun_count burst revision reset_access

# What each new run must report on the release 1.2 RTL
DROP_FAILURE_wait_long := dropped reads
DROP_FAILURE_wait_both := dropped reads
DROP_FAILURE_wait_pulse := dropped reads
DROP_FAILURE_restart_count := dropped reads
DROP_FAILURE_reset_access := dropped reads
DROP_FAILURE_overrun_count := revision 0), expected
DROP_FAILURE_burst := revision 0), expected
DROP_FAILURE_revision := edge 4 after the ring reset

.PHONY: metal-bench check-drop-bad

# Every run, old and new, on the release 1.3 RTL
# The runs go one after the other, since each simulation takes its own threads.
METAL_RUN_DIR = $(METAL_BENCH_DIR)/runs
metal-bench: $(METAL_SRC)/applied
	@rm -rf $(METAL_RUN_DIR)
	@mkdir -p $(METAL_RUN_DIR)
	@failed=""; for run in $(METAL_RUNS) $(DROP_RUNS); do \
	  plusargs="+test=$$run"; \
	  test $$run = random && plusargs="$$plusargs +seed=1"; \
	  start=$$(date +%s); \
	  $(call run_simulation,$(METAL_RUN_DIR)/$$run,cma_tb,$(METAL_RTL_SOURCES) $(METAL_BENCH_SOURCES),$$plusargs) \
	    > $(METAL_RUN_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status = 0 ] && grep -q "^BENCH PASS" $(METAL_RUN_DIR)/$$run/simulation.log && \
	     ! grep -q "^BENCH FAIL" $(METAL_RUN_DIR)/$$run/simulation.log; then \
	    echo "PASS $$run ($$seconds s)"; \
	  else \
	    grep -h "^ERROR\|^BENCH FAIL" $(METAL_RUN_DIR)/$$run/simulation.log 2>/dev/null; \
	    echo "FAIL $$run ($$seconds s, log in $(METAL_RUN_DIR)/$$run.log)"; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	grep -h "^post-reset wait\|^FIGURE cycles_per_sample" $(METAL_RUN_DIR)/*/simulation.log; \
	test -z "$$failed" || { echo "FAIL the release 1.3 testbench failed$$failed"; exit 1; }
	@echo "PASS every run of the release 1.3 testbench passed on the release 1.3 RTL"

# New runs of the release 1.3 testbench on the release 1.2 RTL, each of which must fail
# The bench ends with BENCH FAIL and a clean exit, so its verdict is read from the log.
DROP_BAD_DIR = $(METAL_BENCH_DIR)/drop-bad
check-drop-bad: $(DROP_RUNS:%=check-drop-bad-%)
	@echo "PASS the $(words $(DROP_RUNS)) new runs failed the release 1.2 RTL, as expected"

check-drop-bad-%: $(METAL_SRC)/applied $(ECO_SRC)/applied
	@rm -rf $(DROP_BAD_DIR)/$*
	@mkdir -p $(DROP_BAD_DIR)
	@$(call run_simulation,$(DROP_BAD_DIR)/$*,cma_tb,$(ECO_RTL_SOURCES) $(METAL_BENCH_SOURCES),+test=$*) \
	  > $(DROP_BAD_DIR)/$*.log 2>&1 || true
	@if grep -q "^BENCH PASS" $(DROP_BAD_DIR)/$*/simulation.log; then \
	  echo "FAIL the $* run passed the release 1.2 RTL"; exit 1; \
	fi
	@grep -q "^BENCH FAIL" $(DROP_BAD_DIR)/$*/simulation.log || { echo "FAIL the $* run ended before its verdict"; exit 1; }
	@grep -h "^ERROR" $(DROP_BAD_DIR)/$*/simulation.log
	@grep -q "^ERROR.*$(DROP_FAILURE_$*)" $(DROP_BAD_DIR)/$*/simulation.log || \
	  { echo "FAIL the $* run failed the release 1.2 RTL without reporting '$(DROP_FAILURE_$*)'"; exit 1; }
	@echo "PASS the $* run failed the release 1.2 RTL, as expected"

# The new runs, as the sign-off runs them, on copies of the release 1.3 RTL
# with one planted fault each in the drop count or the revision field, each
# of which they must catch. The sign-off's mutant draw put none there.
DROP_FAULT_DIR = $(METAL_BENCH_DIR)/drop-faults
DROP_FAULTS := count_restart count_unconfigured count_no_overrun revision_bit0 revision_bit1 revision_bit2 \
               revision_bit3 revision_position revision_replayed
DROP_FAULT_FILES := frame_ctrl.sv ring_ctrl.sv
DROP_FAULT_RUNS := $(shell echo $(DROP_RUNS) | tr ' ' ,)
.PHONY: check-drop-faults
check-drop-faults: $(DROP_FAULTS:%=check-drop-fault-%)
	@echo "PASS the new runs caught all $(words $(DROP_FAULTS)) drop count and revision faults, as expected"

check-drop-fault-%: $(METAL_SRC)/applied
	@rm -rf $(DROP_FAULT_DIR)/$*
	@mkdir -p $(DROP_FAULT_DIR)/$*/rtl
	@cp $(DROP_FAULT_FILES:%=$(METAL_SRC)/rtl/%) $(DROP_FAULT_DIR)/$*/rtl/
	@python3 tests/cases/drop_fault.py $* $(METAL_SRC)/rtl $(DROP_FAULT_DIR)/$*/rtl > /dev/null
	@$(call run_simulation,$(DROP_FAULT_DIR)/$*,cma_tb,$(filter-out $(DROP_FAULT_FILES:%=$(METAL_SRC)/rtl/%),$(METAL_RTL_SOURCES)) \
	  $(DROP_FAULT_FILES:%=$(DROP_FAULT_DIR)/$*/rtl/%) $(METAL_BENCH_SOURCES),+test=$(DROP_FAULT_RUNS)) \
	  > $(DROP_FAULT_DIR)/$*/run.log 2>&1 || true
	@if grep -q "^BENCH PASS" $(DROP_FAULT_DIR)/$*/simulation.log; then \
	  echo "FAIL the new runs passed the fault $*"; exit 1; \
	fi
	@grep -q "^BENCH FAIL" $(DROP_FAULT_DIR)/$*/simulation.log || { echo "FAIL the new runs with fault $* ended before their verdict"; exit 1; }
	@echo "PASS the new runs caught $* ($$(grep -c '^ERROR' $(DROP_FAULT_DIR)/$*/simulation.log) errors, the first: $$(grep -m1 '^ERROR' $(DROP_FAULT_DIR)/$*/simulation.log | cut -c1-120))"
