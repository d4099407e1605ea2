# bilbao-cma build

.DEFAULT_GOAL := place
include flow.mk
include checks.mk
include figures.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/cma_top.toml
SIGNOFF_CORES ?= 8

.PHONY: test ci signoff signoff-early views

# Lock, design description, testbench, mutants and coverage, as CI runs them
test:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/test

# Constraints of the placed design before routing
signoff-early: $(FLOW_DIR)/5_scan_stitch.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_scan_stitch.def -j $(SIGNOFF_CORES) --out build/signoff/early

# Everything CI checks on a clean checkout
ci: test flow-ci check-ci-bad equivalence-place signoff-early check-floorplan check-floorplan-bad \
    check-scan check-scan-bad check-reset-x check-reset-x-bad check-em-bad check-rail-pieces-bad \
    check-power-sources check-power-sources-bad
	@echo "CI PASS"

# Whole sign-off of the routed design, then the project's own checks
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run. The project's
# checks run even when the sign-off fails, and either failing fails the goal.
SIGNOFF_FLAGS ?=
signoff: gds views check-power-sources
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k check-em check-rail-pieces check-rail-model check-rail-model-bad check-clock-trunk check-scan check-reset-x \
	    check-floorplan EM_SIGNOFF_DIR=build/signoff/cma_top || status=1; \
	exit $$status

# Hand-off views of the routed block
# Each corner's timing view is written in a session of its own.
VIEW_DIR := build/views
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
views: $(VIEW_CORNERS:%=$(VIEW_DIR)/cma_top_%.lib) $(FLOW_DIR)/final.gds
	@cp $(FLOW_DIR)/final.gds $(VIEW_DIR)/cma_top.gds
	@cp $(FLOW_DIR)/parasitics_slow.spef $(VIEW_DIR)/cma_top_slow.spef
	@cp $(FLOW_DIR)/parasitics_fast.spef $(VIEW_DIR)/cma_top_fast.spef
	@cp constraints/cma_top.func.sdc constraints/cma_top.shift.sdc constraints/cma_top.ports.sdc $(VIEW_DIR)/
	@ls $(VIEW_DIR)

$(VIEW_DIR)/cma_top_%.lib: $(FLOW_DIR)/final.odb flow/13_views.tcl
	@mkdir -p $(VIEW_DIR)
	@echo "writing the $* views"
	@VIEW_CORNER=$(firstword $(subst _, ,$*)) VIEW_DIR=$(VIEW_DIR) $(call run_layout,flow/13_views.tcl,$(VIEW_DIR)/$*.log)
