# Release 1.2: spare cells as an ECO on the routed release 1.1

SPARE_DIR := build/spare
SPARE_FLOW_DIR := $(SPARE_DIR)/flow
SPARE_CONFIG := signoff/cma_top_spare.toml

.PHONY: spare-route spare-gds equivalence-spare

# Spare groups placed and tied in the routed and filled database of release 1.1
spare-route: $(SPARE_FLOW_DIR)/final.odb
$(SPARE_FLOW_DIR)/spare.inputs: FORCE | $(ECO_FLOW_DIR)/final.odb
	$(call content_stamp,$(ECO_FLOW_DIR)/final.odb flow/spare_cells.tcl $(ROUTE_SCRIPTS) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS))
$(SPARE_FLOW_DIR)/final.odb: $(SPARE_FLOW_DIR)/spare.inputs
	@echo "placing the spare cells"
	@FLOW_DIR=$(SPARE_FLOW_DIR) SPARE_START=$(ECO_FLOW_DIR)/final.odb SPARE_START_DEF=$(ECO_FLOW_DIR)/final.def $(call run_layout,flow/spare_cells.tcl,$(SPARE_FLOW_DIR)/spare.log)
	@grep -h "^placed \|^cells of release\|^nets \|^leaf nets" $(SPARE_FLOW_DIR)/spare.log
	@grep -A4 "^slack before and after" $(SPARE_FLOW_DIR)/spare.log
$(SPARE_FLOW_DIR)/final.def $(SPARE_FLOW_DIR)/final.v $(SPARE_FLOW_DIR)/spares.txt: $(SPARE_FLOW_DIR)/final.odb ;

# GDS of the spare layout
spare-gds: $(SPARE_FLOW_DIR)/final.gds
$(SPARE_FLOW_DIR)/final.gds: $(SPARE_FLOW_DIR)/final.def flow/12_gds.py
	@echo "merging $@"
	@FLOW_DIR=$(SPARE_FLOW_DIR) klayout -b -r flow/12_gds.py > $(SPARE_FLOW_DIR)/12_gds.log 2>&1 || { tail -20 $(SPARE_FLOW_DIR)/12_gds.log; exit 1; }
	@tail -1 $(SPARE_FLOW_DIR)/12_gds.log

# The spare netlist against the patched RTL of release 1.1, with scan held off
equivalence-spare: SYN_DIR := $(ECO_SYN_DIR)
equivalence-spare: $(SPARE_FLOW_DIR)/final.v $(ECO_SYN_NETLIST)
	$(call run_equivalence,$(SPARE_DIR)/equivalence,$<,constants: {scan_en: 0})

# Views, checks and figures of the spare layout
# The checks of release 1.1 run on the spare layout, its views and its
# sign-off folder, with the patched sources of release 1.1, whose function
# the spares keep.
SPARE_SIGNOFF_DIR ?= build/signoff/cma_top_spare
SPARE_VARS = LAYOUT_DIR=$(SPARE_FLOW_DIR) VIEW_DIR=$(SPARE_DIR)/views COMMITTED_VIEWS=views-spare VIEW_GOAL="make spare-views" \
             CHECK_DIR=$(SPARE_DIR)/checks CHECK_STAGE=final EM_SIGNOFF_DIR=$(SPARE_SIGNOFF_DIR) \
             FIGURES_SIGNOFF=$(SPARE_SIGNOFF_DIR) CHECK_RTL="$(ECO_RTL_SOURCES)" \
             STATE_SOURCES="$(ECO_SRC)/model/cma_model.sv $(ECO_SRC)/tb/cma_tb.sv tb/state/state_checks.sv"
SPARE_CHECKS := $(ECO_CHECKS) check-spare-reach
.PHONY: spare-views spare-views-update spare-checks spare-picture check-spare-scan-view
spare-views: $(SPARE_FLOW_DIR)/final.gds $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory views $(SPARE_VARS)
	@cp $(SPARE_FLOW_DIR)/spares.txt $(SPARE_DIR)/views/cma_top_spares.txt

spare-views-update: spare-views
	@$(MAKE) --no-print-directory views-update $(SPARE_VARS)
	@cp $(SPARE_DIR)/views/cma_top_spares.txt views-spare/

spare-checks: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory -k $(SPARE_CHECKS) check-spare-scan-view $(SPARE_VARS)

# The scan chains of release 1.2 are those of release 1.1, in the same order
check-spare-scan-view:
	@echo "comparing the scan view of release 1.2 with that of release 1.1"
	@cmp views-spare/cma_top_scan.txt views-eco/cma_top_scan.txt && cmp $(SPARE_DIR)/views/cma_top_scan.txt views-eco/cma_top_scan.txt
	@echo "PASS the nine scan chains of release 1.2 equal those of release 1.1, $$(grep -c . views-eco/cma_top_scan.txt) lines"

# Picture of the spare layout with the spare groups framed in red, and its
# 640-pixel copy for the run records
spare-picture: $(SPARE_FLOW_DIR)/final.gds
	@PICTURE_DEF=$(SPARE_FLOW_DIR)/final.def PICTURE_GDS=$(SPARE_FLOW_DIR)/final.gds PICTURE_CELLS='^spare_' \
	  PICTURE_FILE=$(SPARE_FLOW_DIR)/final.png klayout -b -r scripts/eco_picture.py
	@convert $(SPARE_FLOW_DIR)/final.png -resize 640x -colors 64 PNG8:$(SPARE_FLOW_DIR)/final-small.png
	@echo "wrote $(SPARE_FLOW_DIR)/final-small.png"

# Project checks of the spare level on bad inputs, which must fail
SPARE_BAD_CHECKS := check-spare-reach-bad check-floorplan-spare-bad figures-clocks-spare-bad
