# Release 1.3: drop count and revision field as a metal-only ECO on the
# routed and filled release 1.2

METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := eco/metal/rtl.patch eco/metal/tb.patch
METAL_RTL_SOURCES := $(RTL_SOURCES:%=$(METAL_SRC)/%)
METAL_SYN_DIR := $(METAL_DIR)/syn
METAL_SYN_NETLIST := $(METAL_SYN_DIR)/$(SYN_TOP).synth.v
METAL_FLOW_DIR := $(METAL_DIR)/flow
METAL_CONFIG := signoff/cma_top_metal.toml

.PHONY: metal-sources metal-synth metal-route metal-gds equivalence-metal

# Twice-patched copy: the frozen sources, the patches of release 1.1, then
# those of release 1.3
metal-sources: $(METAL_SRC)/applied
$(METAL_DIR)/sources.inputs: FORCE
	$(call content_stamp,$(ECO_FROZEN) $(ECO_PATCHES) $(METAL_PATCHES))
$(METAL_SRC)/applied: $(METAL_DIR)/sources.inputs
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	@cp --parents $(ECO_FROZEN) $(METAL_SRC)/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; \
	done
	@touch $@
$(METAL_RTL_SOURCES): $(METAL_SRC)/applied ;

# Synthesis of the twice-patched RTL, the reference of the change's
# equivalence and of the cone comparison
metal-synth: $(METAL_SYN_NETLIST)
$(METAL_SYN_DIR)/synth.inputs: FORCE | $(METAL_SRC)/applied
	$(call content_stamp,$(METAL_RTL_SOURCES) $(FLOW_CONSTRAINTS) tools/synth.tcl tools/tools.mk)
$(METAL_SYN_NETLIST): RTL_SOURCES := $(METAL_RTL_SOURCES)
$(METAL_SYN_NETLIST): $(METAL_SYN_DIR)/synth.inputs
	$(call run_synthesis,$(METAL_SYN_DIR),0)

# Next-state cones of the twice-patched synthesis against release 1.2's
# netlist, which locate the change, and against release 1.3's, which must
# match in every register both netlists hold
CONE_LIBS := $(foreach lib,sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C,--liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(lib).lib)
COMPARE_CONES = python3 scripts/compare_cones.py $(CONE_LIBS) --hold scan_en --hold test_mode --vectors 65536
CHANGED_REGISTERS := u_frame.dropped_q u_ring.shift_q[20]
.PHONY: metal-cones metal-cones-final
metal-cones: $(METAL_SYN_NETLIST) $(SPARE_FLOW_DIR)/final.v
	@mkdir -p $(METAL_DIR)/cones
	@{ $(COMPARE_CONES) $(SPARE_FLOW_DIR)/final.v $(METAL_SYN_NETLIST) $(CHANGED_REGISTERS:%=--expect %); \
	  echo $$? > $(METAL_DIR)/cones/release-1.2.status; } | grep -v "only in the reference: spare_" | tee $(METAL_DIR)/cones/release-1.2.txt
	@test "$$(cat $(METAL_DIR)/cones/release-1.2.status)" = 0
metal-cones-final: $(METAL_SYN_NETLIST) $(METAL_FLOW_DIR)/final.v
	@mkdir -p $(METAL_DIR)/cones
	@{ $(COMPARE_CONES) $(METAL_FLOW_DIR)/final.v $(METAL_SYN_NETLIST); \
	  echo $$? > $(METAL_DIR)/cones/release-1.3.status; } | grep -v "only in the reference: spare_" | tee $(METAL_DIR)/cones/release-1.3.txt
	@test "$$(cat $(METAL_DIR)/cones/release-1.3.status)" = 0

# Spares and tie nets reconnected in the routed and filled release 1.2
metal-route: $(METAL_FLOW_DIR)/final.odb
$(METAL_FLOW_DIR)/metal.inputs: FORCE | $(SPARE_FLOW_DIR)/final.odb
	$(call content_stamp,$(SPARE_FLOW_DIR)/final.odb $(SPARE_FLOW_DIR)/spares.txt flow/metal_eco.tcl $(ROUTE_SCRIPTS) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS))
$(METAL_FLOW_DIR)/final.odb: $(METAL_FLOW_DIR)/metal.inputs
	@echo "running the metal-only change"
	@FLOW_DIR=$(METAL_FLOW_DIR) METAL_START=$(SPARE_FLOW_DIR)/final.odb METAL_START_DEF=$(SPARE_FLOW_DIR)/final.def \
	  METAL_SPARES=$(SPARE_FLOW_DIR)/spares.txt $(call run_layout,flow/metal_eco.tcl,$(METAL_FLOW_DIR)/metal.log)
	@grep -h "^term \|^revision bit\|^nets \|^cells unchanged\|^wrote .*spares" $(METAL_FLOW_DIR)/metal.log
	@grep -A17 "^slack of the changed endpoints" $(METAL_FLOW_DIR)/metal.log
$(METAL_FLOW_DIR)/final.def $(METAL_FLOW_DIR)/final.v $(METAL_FLOW_DIR)/spares.txt: $(METAL_FLOW_DIR)/final.odb ;

# GDS of the release 1.3 layout
metal-gds: $(METAL_FLOW_DIR)/final.gds
$(METAL_FLOW_DIR)/final.gds: $(METAL_FLOW_DIR)/final.def flow/12_gds.py
	@echo "merging $@"
	@FLOW_DIR=$(METAL_FLOW_DIR) klayout -b -r flow/12_gds.py > $(METAL_FLOW_DIR)/12_gds.log 2>&1 || { tail -20 $(METAL_FLOW_DIR)/12_gds.log; exit 1; }
	@tail -1 $(METAL_FLOW_DIR)/12_gds.log

# The release 1.3 netlist against the twice-patched RTL, with scan held off
equivalence-metal: SYN_DIR := $(METAL_SYN_DIR)
equivalence-metal: $(METAL_FLOW_DIR)/final.v $(METAL_SYN_NETLIST)
	$(call run_equivalence,$(METAL_DIR)/equivalence,$<,constants: {scan_en: 0})

# Views, checks and figures of release 1.3
# The checks of release 1.2 run on the release 1.3 layout, its views, its
# sign-off folder and the twice-patched sources.
METAL_SIGNOFF_DIR ?= build/signoff/cma_top_metal
METAL_VARS = LAYOUT_DIR=$(METAL_FLOW_DIR) VIEW_DIR=$(METAL_DIR)/views COMMITTED_VIEWS=views-metal VIEW_GOAL="make metal-views" \
             CHECK_DIR=$(METAL_DIR)/checks CHECK_STAGE=final EM_SIGNOFF_DIR=$(METAL_SIGNOFF_DIR) \
             FIGURES_SIGNOFF=$(METAL_SIGNOFF_DIR) CHECK_RTL="$(METAL_RTL_SOURCES)" \
             STATE_SOURCES="$(METAL_SRC)/model/cma_model.sv $(METAL_SRC)/tb/cma_tb.sv tb/state/state_checks.sv"
.PHONY: metal-views metal-views-update metal-checks metal-picture check-metal-scan-view
metal-views: $(METAL_FLOW_DIR)/final.gds $(METAL_SRC)/applied
	@$(MAKE) --no-print-directory views $(METAL_VARS)
	@cp $(METAL_FLOW_DIR)/spares.txt $(METAL_DIR)/views/cma_top_spares.txt

metal-views-update: metal-views
	@$(MAKE) --no-print-directory views-update $(METAL_VARS)
	@cp $(METAL_DIR)/views/cma_top_spares.txt views-metal/

metal-checks: $(METAL_SRC)/applied
	@$(MAKE) --no-print-directory -k $(ECO_CHECKS) check-metal-scan-view $(METAL_VARS)

# The scan chains of release 1.3 are those of release 1.2, in the same order
check-metal-scan-view:
	@echo "comparing the scan view of release 1.3 with that of release 1.2"
	@cmp views-metal/cma_top_scan.txt views-spare/cma_top_scan.txt && cmp $(METAL_DIR)/views/cma_top_scan.txt views-spare/cma_top_scan.txt
	@echo "PASS the nine scan chains of release 1.3 equal those of release 1.2, $$(grep -c . views-spare/cma_top_scan.txt) lines"

# Picture of the release 1.3 layout with the touched nets' cells framed in
# red, and its 640-pixel copy for the run records
metal-picture: $(METAL_FLOW_DIR)/final.gds
	@PICTURE_DEF=$(METAL_FLOW_DIR)/final.def PICTURE_GDS=$(METAL_FLOW_DIR)/final.gds \
	  PICTURE_CELLS="^($$(awk '$$1 == "pin" { print $$2 } $$1 == "tie" { print $$3 }' $(METAL_FLOW_DIR)/spares.txt | sort -u | sed 's/[][$$.]/\\\\&/g' | paste -sd'|'))$$" \
	  PICTURE_FILE=$(METAL_FLOW_DIR)/final.png klayout -b -r scripts/eco_picture.py
	@convert $(METAL_FLOW_DIR)/final.png -resize 640x -colors 64 PNG8:$(METAL_FLOW_DIR)/final-small.png
	@echo "wrote $(METAL_FLOW_DIR)/final-small.png"

# Checks of release 1.3 that go with its sign-off
METAL_RELEASE_CHECKS := metal-cones metal-cones-final check-spare-metal check-spare-metal-bad check-drop-bad check-drop-faults \
                        compare-masks compare-masks-bad
