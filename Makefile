# bilbao-cma build

.DEFAULT_GOAL := place
include flow.mk
include checks.mk
include figures.mk
include eco.mk
include eco-bench.mk
include spare.mk
include spare-checks.mk
include sram-power.mk
include metal.mk
include metal-checks.mk
include masks.mk
include metal-bench.mk
include rail-trace.mk
include lp-rtl.mk
include fast-rtl.mk
include fast-bench.mk
include lp.mk
include lp-spare.mk
include recover.mk
include power.mk
include fast.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/cma_top.toml
SIGNOFF_CORES ?= 8

.PHONY: test ci signoff signoff-early signoff-early-eco signoff-early-lp signoff-early-fast signoff-kit-libraries views views-update

# Lock, design description, testbench, mutants and coverage, as CI runs them
# The ECO level runs its lock, design description and testbench on the
# patched copy, the spare level, which keeps that function, its lock and
# design description, and the metal level its lock, design description and
# testbench on the twice-patched copy, and releases 2.0 and 3.0 theirs on
# their own copies. They run alongside the first level's run, with their logs
# printed after it, and their mutants run in make signoff.
test: eco-sources metal-sources lp-sources fast-sources
	@mkdir -p build/signoff
	@$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j 3 --out build/signoff/test-eco \
	  > build/signoff/test-eco.log 2>&1 & eco=$$!; \
	$(SIGNOFF) run $(SPARE_CONFIG) --only lock,design -j 1 --out build/signoff/test-spare \
	  > build/signoff/test-spare.log 2>&1 & spare=$$!; \
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench -j 3 --out build/signoff/test-metal \
	  > build/signoff/test-metal.log 2>&1 & metal=$$!; \
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench -j 3 --out build/signoff/test-lp \
	  > build/signoff/test-lp.log 2>&1 & lp=$$!; \
	$(SIGNOFF) run $(FAST_CONFIG) --only lock,design,bench -j 3 --out build/signoff/test-fast \
	  > build/signoff/test-fast.log 2>&1 & fast=$$!; \
	status=0; \
	echo "$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage"; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/test || status=1; \
	wait $$eco || status=1; \
	wait $$spare || status=1; \
	wait $$metal || status=1; \
	wait $$lp || status=1; \
	wait $$fast || status=1; \
	echo "$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench"; \
	cat build/signoff/test-eco.log; \
	echo "$(SIGNOFF) run $(SPARE_CONFIG) --only lock,design"; \
	cat build/signoff/test-spare.log; \
	echo "$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench"; \
	cat build/signoff/test-metal.log; \
	echo "$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench"; \
	cat build/signoff/test-lp.log; \
	echo "$(SIGNOFF) run $(FAST_CONFIG) --only lock,design,bench"; \
	cat build/signoff/test-fast.log; \
	exit $$status

# Constraints of the placed design before routing
signoff-early: $(FLOW_DIR)/5_scan_stitch.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_scan_stitch.def -j $(SIGNOFF_CORES) --out build/signoff/early

# Constraints of the three ECO levels, which CI does not place, on the
# synthesis of the patched and the twice-patched RTL, run side by side
signoff-early-eco: $(ECO_SYN_NETLIST) $(METAL_SYN_NETLIST)
	@$(SIGNOFF) run $(SPARE_CONFIG) --early $(ECO_SYN_NETLIST) -j 2 --out build/signoff/early-spare \
	  > build/signoff/early-spare.log 2>&1 & spare=$$!; \
	$(SIGNOFF) run $(METAL_CONFIG) --early $(METAL_SYN_NETLIST) -j 2 --out build/signoff/early-metal \
	  > build/signoff/early-metal.log 2>&1 & metal=$$!; \
	status=0; \
	echo "$(SIGNOFF) run $(ECO_CONFIG) --early $(ECO_SYN_NETLIST)"; \
	$(SIGNOFF) run $(ECO_CONFIG) --early $(ECO_SYN_NETLIST) -j 2 --out build/signoff/early-eco || status=1; \
	wait $$spare || status=1; \
	wait $$metal || status=1; \
	echo "$(SIGNOFF) run $(SPARE_CONFIG) --early $(ECO_SYN_NETLIST)"; \
	cat build/signoff/early-spare.log; \
	echo "$(SIGNOFF) run $(METAL_CONFIG) --early $(METAL_SYN_NETLIST)"; \
	cat build/signoff/early-metal.log; \
	exit $$status

# Constraints of release 2.0 on its own placement
signoff-early-lp: $(LP_FLOW_DIR)/6_detail_place.odb
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP_FLOW_DIR)/6_detail_place.def -j $(SIGNOFF_CORES) --out build/signoff/early-lp

# Constraints of release 3.0 on its own placement
signoff-early-fast: $(FAST_FLOW_DIR)/6_detail_place.odb
	$(SIGNOFF) run $(FAST_CONFIG) --early $(FAST_FLOW_DIR)/6_detail_place.def -j $(SIGNOFF_CORES) --out build/signoff/early-fast

# Everything CI checks on a clean checkout
# Of the two new implementations, CI places release 3.0.
ci: test flow-ci signoff-early-fast check-kit-timing-fast check-kit-timing-fast-bad check-kit-timing check-kit-timing-bad check-ci-bad equivalence-place signoff-early signoff-early-eco check-floorplan check-floorplan-bad \
    check-scan check-scan-bad check-reset-x check-reset-x-bad check-em-bad check-rail-pieces-bad \
    check-power-sources check-power-sources-bad check-state check-state-bad check-drop-bad check-drop-faults
	@echo "CI PASS"

# Whole sign-off of the six levels, each followed by the project's own checks
# Release 1.0 (cma_top) is signed off first, then its ECO (cma_top_eco,
# release 1.1), the spare cells on that (cma_top_spare, release 1.2), the
# metal-only change on those (cma_top_metal, release 1.3), the new
# implementation of release 2.0 (cma_top_lp) and the 160 MHz grade of
# release 3.0 (cma_top_fast). The kit-library timing of the last two runs
# with its goals. SIGNOFF_FLAGS=--record renews runs/signoff.csv from the
# runs. The project's checks run even when a sign-off fails, and any failure
# fails the goal.
SIGNOFF_FLAGS ?=
RELEASE_CHECKS := check-em check-rail-pieces check-rail-model check-rail-model-bad check-clock-trunk check-scan check-reset-x \
                  check-floorplan check-views check-views-bad figures figures-bad check-state check-state-bad \
                  sram-power sram-power-bad
LP_RELEASE_CHECKS := equivalence-lp equivalence-lp-rtl equivalence-lp-rtl-bad check-kit-timing check-kit-timing-bad \
                     power-breakdown power-breakdown-lp power-breakdown-bad
FAST_RELEASE_CHECKS := equivalence-fast equivalence-fast-merge-bad check-kit-timing-fast check-kit-timing-fast-bad power-breakdown-fast
signoff: gds views check-power-sources eco-gds eco-views eco-synth spare-gds spare-views metal-synth metal-gds metal-views \
         lp-synth lp-gds lp-views fast-synth fast-gds fast-views
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(RELEASE_CHECKS) EM_SIGNOFF_DIR=build/signoff/cma_top || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-checks equivalence-eco check-range-bad check-clamp-faults || status=1; \
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k spare-checks equivalence-spare $(SPARE_BAD_CHECKS) || status=1; \
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k metal-checks equivalence-metal $(METAL_RELEASE_CHECKS) || status=1; \
	$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(LP_KIT_CONFIG) --only timing,goals -j $(SIGNOFF_CORES) --out build/signoff/kit-libraries-lp || status=1; \
	$(MAKE) -k lp-checks $(LP_RELEASE_CHECKS) || status=1; \
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(FAST_KIT_CONFIG) --only timing,goals -j $(SIGNOFF_CORES) --out build/signoff/kit-libraries-fast || status=1; \
	$(MAKE) -k fast-checks $(FAST_RELEASE_CHECKS) || status=1; \
	exit $$status

# Timing of the six routed levels with the kit's current cell libraries
signoff-kit-libraries:
	$(SIGNOFF) run signoff/cma_top.kit_libraries.toml --only timing -j $(SIGNOFF_CORES) --out build/signoff/kit-libraries
	$(SIGNOFF) run signoff/cma_top_eco.kit_libraries.toml --only timing -j $(SIGNOFF_CORES) --out build/signoff/kit-libraries-eco
	$(SIGNOFF) run signoff/cma_top_spare.kit_libraries.toml --only timing -j $(SIGNOFF_CORES) --out build/signoff/kit-libraries-spare
	$(SIGNOFF) run signoff/cma_top_metal.kit_libraries.toml --only timing -j $(SIGNOFF_CORES) --out build/signoff/kit-libraries-metal
	$(SIGNOFF) run $(LP_KIT_CONFIG) --only timing,goals -j $(SIGNOFF_CORES) --out build/signoff/kit-libraries-lp
	$(SIGNOFF) run $(FAST_KIT_CONFIG) --only timing,goals -j $(SIGNOFF_CORES) --out build/signoff/kit-libraries-fast

# Hand-off views of the routed block
# Each corner's views are written in a session of its own. The text views
# are committed under views/, and the sign-off proves them equal to these.
VIEW_DIR := build/views
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
TEXT_VIEWS := cma_top.lef cma_top_pins.txt cma_top_scan.txt $(VIEW_CORNERS:%=cma_top_%.lib) \
              $(foreach mode,func shift,$(VIEW_CORNERS:%=cma_top_$(mode)_%.sdc))
views: $(VIEW_CORNERS:%=$(VIEW_DIR)/cma_top_%.lib) $(LAYOUT_DIR)/final.gds
	@cp $(LAYOUT_DIR)/final.gds $(VIEW_DIR)/cma_top.gds
	@cp $(LAYOUT_DIR)/final.def $(VIEW_DIR)/cma_top.def
	@cd $(VIEW_DIR) && sha256sum cma_top.gds cma_top.def cma_top.v $(VIEW_CORNERS:%=cma_top_%.spef) $(TEXT_VIEWS) > SHA256SUMS
	@cat $(VIEW_DIR)/SHA256SUMS

# Sign-off's extraction of the routed layout, which the views are timed on
# OpenROAD runs it because the router's own extraction gives the clock tree
# 37 ps less latency than the sign-off's on the same layout.
$(VIEW_DIR)/cma_top_slow_1p08V_125C.spef: $(LAYOUT_DIR)/final.def flow/13_parasitics.tcl
	@mkdir -p $(VIEW_DIR)
	@echo "extracting $(LAYOUT_DIR)/final.def"
	@FLOW_DIR=$(LAYOUT_DIR) VIEW_DIR=$(VIEW_DIR) openroad -threads $(THREADS) -no_splash -exit flow/13_parasitics.tcl > $(VIEW_DIR)/parasitics.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/parasitics.log; exit 1; }

$(VIEW_DIR)/cma_top_fast_1p32V_m40C.spef: $(VIEW_DIR)/cma_top_slow_1p08V_125C.spef ;

VIEW_SDC ?= $(FLOW_SDC)
$(VIEW_DIR)/cma_top_%.lib: $(LAYOUT_DIR)/final.odb $(VIEW_DIR)/cma_top_%.spef flow/13_views.tcl \
                           $(VIEW_SDC) $(VIEW_SDC:.func.sdc=.ports.sdc) $(VIEW_SDC:.func.sdc=.shift.sdc)
	@echo "writing the $* views"
	@FLOW_DIR=$(LAYOUT_DIR) FLOW_SDC=$(VIEW_SDC) VIEW_CORNER=$(firstword $(subst _, ,$*)) VIEW_DIR=$(VIEW_DIR) VIEW_GOAL="$(VIEW_GOAL)" $(call run_layout,flow/13_views.tcl,$(VIEW_DIR)/$*.log)

# Renew the committed text views from the built ones
COMMITTED_VIEWS ?= views
VIEW_GOAL ?= make views
views-update: views
	@mkdir -p $(COMMITTED_VIEWS)
	@cd $(VIEW_DIR) && cp $(TEXT_VIEWS) SHA256SUMS $(CURDIR)/$(COMMITTED_VIEWS)/
	@git status --short $(COMMITTED_VIEWS)

# Port slack of the committed views in a top level of their own, against the
# sign-off's port slack of the same corner
COMPARE_VIEWS = $(LAYOUT) -threads $(THREADS) -no_splash -exit scripts/compare_views.tcl
.PHONY: check-views check-views-bad
check-views:
	@mkdir -p $(CHECK_DIR)/views
	@status=0; for corner in $(VIEW_CORNERS); do \
	  echo "comparing the views at $$corner"; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(COMMITTED_VIEWS) VIEW_LIBRARY=$(COMMITTED_VIEWS)/cma_top_$$corner.lib \
	  SIGNOFF_TIMING=$(EM_SIGNOFF_DIR)/timing/func/$$corner COMPARE_REPORT=$(CHECK_DIR)/views/compare_$$corner.txt \
	  $(COMPARE_VIEWS) > $(CHECK_DIR)/views/compare_$$corner.log 2>&1 || status=1; \
	  cat $(CHECK_DIR)/views/compare_$$corner.txt 2>/dev/null || { tail -5 $(CHECK_DIR)/views/compare_$$corner.log; status=1; }; \
	done; exit $$status

# The fast corner's model against the slow corner's sign-off, which must fail
check-views-bad:
	@mkdir -p $(CHECK_DIR)/views
	@if VIEW_CORNER=slow_1p08V_125C VIEW_DIR=$(COMMITTED_VIEWS) VIEW_LIBRARY=$(COMMITTED_VIEWS)/cma_top_fast_1p32V_m40C.lib \
	    SIGNOFF_TIMING=$(EM_SIGNOFF_DIR)/timing/func/slow_1p08V_125C COMPARE_REPORT=$(CHECK_DIR)/views/compare_bad.txt \
	    $(COMPARE_VIEWS) > $(CHECK_DIR)/views/compare_bad.log 2>&1; then \
	  echo "FAIL the view comparison passed the fast model against the slow sign-off"; exit 1; \
	fi
	@grep -h "^FAIL" $(CHECK_DIR)/views/compare_bad.txt || { echo "FAIL the comparison ended before its verdict"; exit 1; }
	@echo "PASS the view comparison failed the fast model against the slow sign-off, as expected"
