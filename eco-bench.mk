# Output range runs of the release 1.1 testbench

ECO_BENCH_DIR := build/eco-bench
ECO_BENCH_SOURCES := $(ECO_SRC)/model/cma_model.sv $(ECO_SRC)/tb/cma_tb.sv
RANGE_FAILURE := is -2048 in functional mode

.PHONY: check-range-bad

# Range run of the patched testbench on the release 1.0 RTL, which must fail
# The bench ends with BENCH FAIL and a clean exit, so its verdict is read from the log.
RANGE_BAD_DIR = $(ECO_BENCH_DIR)/range-bad
check-range-bad: $(ECO_SRC)/applied
	@rm -rf $(RANGE_BAD_DIR)
	@mkdir -p $(ECO_BENCH_DIR)
	@$(call run_simulation,$(RANGE_BAD_DIR),cma_tb,$(RTL_SOURCES) $(ECO_BENCH_SOURCES),+test=range) \
	  > $(ECO_BENCH_DIR)/range-bad.log 2>&1 || true
	@if grep -q "^BENCH PASS" $(RANGE_BAD_DIR)/simulation.log; then \
	  echo "FAIL the range run passed the release 1.0 RTL"; exit 1; \
	fi
	@grep -h "^ERROR.*$(RANGE_FAILURE)" $(RANGE_BAD_DIR)/simulation.log
	@grep -q "^BENCH FAIL" $(RANGE_BAD_DIR)/simulation.log || { echo "FAIL the range run ended before its verdict"; exit 1; }
	@values=$$(sed -n 's/^ERROR.*: \(.*\) $(RANGE_FAILURE)$$/\1/p' $(RANGE_BAD_DIR)/simulation.log | sort -u | wc -l); \
	  test $$values = 14 || { echo "FAIL the range run found -2048 in $$values of the 14 output values"; exit 1; }
	@echo "PASS the range run failed the release 1.0 RTL in all 14 output values, as expected"

# Faults in the clamp, each of which the range run must catch
# The sign-off's mutant draw puts none into the clamp, so these stand in:
# each bit of the compared constant flipped, for the captured signals and the
# residual, and the clamp left off for each of the 14 values.
CLAMP_DIR = $(ECO_BENCH_DIR)/clamp-faults
BITS := 0 1 2 3 4 5 6 7 8 9 10 11
CLAMP_FAULTS := $(BITS:%=cap_bit%) $(BITS:%=res_bit%) \
                $(foreach stage,1 2 3,$(foreach base,0 12,off_cap$(stage)_$(base))) \
                $(foreach base,0 12 24 36 48 60 72 84,off_res_$(base))
.PHONY: check-clamp-faults
check-clamp-faults: $(CLAMP_FAULTS:%=check-clamp-fault-%)
	@echo "PASS the range run caught all $(words $(CLAMP_FAULTS)) clamp faults, as expected"

check-clamp-fault-%: $(ECO_SRC)/applied
	@rm -rf $(CLAMP_DIR)/$*
	@mkdir -p $(CLAMP_DIR)/$*
	@python3 tests/cases/clamp_fault.py $* $(ECO_SRC)/rtl/cma_top.sv $(CLAMP_DIR)/$*/cma_top.sv > /dev/null
	@$(call run_simulation,$(CLAMP_DIR)/$*,cma_tb,$(filter-out %/cma_top.sv,$(ECO_RTL_SOURCES)) $(CLAMP_DIR)/$*/cma_top.sv \
	  $(ECO_BENCH_SOURCES),+test=range) > $(CLAMP_DIR)/$*/run.log 2>&1 || true
	@if grep -q "^BENCH PASS" $(CLAMP_DIR)/$*/simulation.log; then \
	  echo "FAIL the range run passed the clamp fault $*"; exit 1; \
	fi
	@grep -q "^BENCH FAIL" $(CLAMP_DIR)/$*/simulation.log || { echo "FAIL the range run with fault $* ended before its verdict"; exit 1; }
	@echo "PASS the range run caught $* ($$(grep -c '^ERROR' $(CLAMP_DIR)/$*/simulation.log) errors)"
