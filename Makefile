# bilbao-cma build

.DEFAULT_GOAL := place
include flow.mk
include checks.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/cma_top.toml
SIGNOFF_CORES ?= 8

.PHONY: test ci signoff signoff-early

# Lock, design description, testbench and mutants, as CI runs them
test:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/test

# Constraints of the placed design before routing
signoff-early: $(FLOW_DIR)/5_scan_stitch.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_scan_stitch.def -j $(SIGNOFF_CORES) --out build/signoff/early

# Everything CI checks on a clean checkout
ci: test flow-ci check-ci-bad equivalence-place signoff-early check-floorplan check-floorplan-bad \
    check-scan check-scan-bad check-reset-x check-reset-x-bad check-em-bad
	@echo "CI PASS"

# Whole sign-off of the routed design
signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
