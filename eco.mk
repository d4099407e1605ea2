# Release 1.1: symmetric output range as an ECO on the routed release 1.0

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_FROZEN := $(RTL_SOURCES) model/cma_model.sv tb/cma_tb.sv
ECO_RTL_SOURCES := $(RTL_SOURCES:%=$(ECO_SRC)/%)
ECO_SYN_DIR := $(ECO_DIR)/syn
ECO_SYN_NETLIST := $(ECO_SYN_DIR)/$(SYN_TOP).synth.v
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_CONFIG := signoff/cma_top_eco.toml

.PHONY: eco-sources eco-synth eco-route eco-gds equivalence-eco

# Patched copy of the frozen RTL, model and testbench
eco-sources: $(ECO_SRC)/applied
$(ECO_DIR)/sources.inputs: FORCE
	$(call content_stamp,$(ECO_FROZEN) $(ECO_PATCHES))
$(ECO_SRC)/applied: $(ECO_DIR)/sources.inputs
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_FROZEN) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@
$(ECO_RTL_SOURCES): $(ECO_SRC)/applied ;

# Synthesis of the patched RTL, the reference of the ECO's equivalence
eco-synth: $(ECO_SYN_NETLIST)
$(ECO_SYN_DIR)/synth.inputs: FORCE | $(ECO_SRC)/applied
	$(call content_stamp,$(ECO_RTL_SOURCES) $(FLOW_CONSTRAINTS) tools/synth.tcl tools/tools.mk)
$(ECO_SYN_NETLIST): RTL_SOURCES := $(ECO_RTL_SOURCES)
$(ECO_SYN_NETLIST): $(ECO_SYN_DIR)/synth.inputs
	$(call run_synthesis,$(ECO_SYN_DIR),0)

# Clamp cells inserted into the routed and filled database of release 1.0
eco-route: $(ECO_FLOW_DIR)/final.odb
$(ECO_FLOW_DIR)/eco.inputs: FORCE | $(FLOW_DIR)/final.odb
	$(call content_stamp,$(FLOW_DIR)/final.odb flow/eco_output_range.tcl $(ROUTE_SCRIPTS) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS))
$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/eco.inputs
	@echo "running the output range ECO"
	@FLOW_DIR=$(ECO_FLOW_DIR) ECO_START=$(FLOW_DIR)/final.odb $(call run_layout,flow/eco_output_range.tcl,$(ECO_FLOW_DIR)/eco.log)
	@grep -A15 "^setup slack at the slow corner" $(ECO_FLOW_DIR)/eco.log
$(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v: $(ECO_FLOW_DIR)/final.odb ;

# GDS of the ECO layout
eco-gds: $(ECO_FLOW_DIR)/final.gds
$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.def flow/12_gds.py
	@echo "merging $@"
	@FLOW_DIR=$(ECO_FLOW_DIR) klayout -b -r flow/12_gds.py > $(ECO_FLOW_DIR)/12_gds.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/12_gds.log; exit 1; }
	@tail -1 $(ECO_FLOW_DIR)/12_gds.log

# The ECO netlist against the patched RTL, with scan held off
equivalence-eco: SYN_DIR := $(ECO_SYN_DIR)
equivalence-eco: $(ECO_FLOW_DIR)/final.v $(ECO_SYN_NETLIST)
	$(call run_equivalence,$(ECO_DIR)/equivalence,$<,constants: {scan_en: 0})

# Views, checks and figures of the ECO layout
# The same goals as for release 1.0 run on the ECO's layout, views, sign-off
# folder and patched sources. The scan chains, regions and supply taps are
# those of release 1.0, which the ECO keeps.
ECO_SIGNOFF_DIR ?= build/signoff/cma_top_eco
ECO_VARS = LAYOUT_DIR=$(ECO_FLOW_DIR) VIEW_DIR=$(ECO_DIR)/views COMMITTED_VIEWS=views-eco VIEW_GOAL="make eco-views" \
           CHECK_DIR=$(ECO_DIR)/checks CHECK_STAGE=final EM_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
           FIGURES_SIGNOFF=$(ECO_SIGNOFF_DIR) CHECK_RTL="$(ECO_RTL_SOURCES)" \
           STATE_SOURCES="$(ECO_SRC)/model/cma_model.sv $(ECO_SRC)/tb/cma_tb.sv tb/state/state_checks.sv"
ECO_CHECKS := check-em check-rail-pieces check-rail-model check-clock-trunk check-scan check-reset-x \
              check-floorplan check-views figures check-state sram-power
.PHONY: eco-views eco-views-update eco-checks eco-picture
eco-views: $(ECO_FLOW_DIR)/final.gds $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory views $(ECO_VARS)

eco-views-update: $(ECO_FLOW_DIR)/final.gds
	@$(MAKE) --no-print-directory views-update $(ECO_VARS)

eco-checks: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory -k $(ECO_CHECKS) $(ECO_VARS)

# Picture of the ECO layout with the clamp cells framed in red, and its
# 640-pixel copy for the run records
eco-picture: $(ECO_FLOW_DIR)/final.gds
	@PICTURE_DEF=$(ECO_FLOW_DIR)/final.def PICTURE_GDS=$(ECO_FLOW_DIR)/final.gds PICTURE_CELLS='^eco_range_' \
	  PICTURE_FILE=$(ECO_FLOW_DIR)/final.png klayout -b -r scripts/eco_picture.py
	@convert $(ECO_FLOW_DIR)/final.png -resize 640x -colors 64 PNG8:$(ECO_FLOW_DIR)/final-small.png
	@echo "wrote $(ECO_FLOW_DIR)/final-small.png"
