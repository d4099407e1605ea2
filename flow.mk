# Synthesis, floorplan and placement of cma_top

include tools/tools.mk

SYN_TOP := cma_top
RTL_SOURCES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYN_SDC := constraints/cma_top.func.sdc
SYN_DIR := build/syn
SYN_NETLIST := $(SYN_DIR)/$(SYN_TOP).synth.v

FLOW_DIR := build/flow
FLOW_SCRIPTS := flow/setup.tcl flow/pin_file.tcl flow/scan_trace.tcl tools/tools.mk
FLOW_CONSTRAINTS := constraints/cma_top.func.sdc constraints/cma_top.ports.sdc
ROUTE_SCRIPTS := flow/corners.tcl $(LAYOUT_HOOKS)
export FLOW_DIR
export FLOW_SDC := constraints/cma_top.func.sdc
export FLOW_NETLIST := $(SYN_NETLIST)
export FLOW_PINS := flow/cma_top.pins

STAGES := 1_floorplan 2_power_grid 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place \
          7_clock_tree 8_global_route 9_detail_route 10_eco

.PHONY: synth synth-units floorplan place route gds check-clock-trunk check-clock-trunk-bad check-clock-trunk-gate-bad check-clock-trunk-narrow-bad check-clock-trunk-spacing-bad flow-ci check-floorplan check-floorplan-bad check-ci-bad \
        equivalence-synth equivalence-place layout-picture route-picture FORCE

synth: $(SYN_NETLIST)
floorplan: $(FLOW_DIR)/2_power_grid.odb
place: $(FLOW_DIR)/6_detail_place.odb $(FLOW_DIR)/6_detail_place.timing.rpt
route: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# Content stamps
# A stamp holds the sums of a step's inputs and is rewritten only when they
# change, so a step is redone for new content and never for a new date.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@F:.inputs=) changed"; fi
endef

# Synthesis
$(SYN_DIR)/synth.inputs: FORCE
	$(call content_stamp,$(RTL_SOURCES) $(FLOW_CONSTRAINTS) tools/synth.tcl tools/tools.mk)
$(SYN_NETLIST): $(SYN_DIR)/synth.inputs
	$(call run_synthesis,$(SYN_DIR),0)

# Area by unit, from a run that keeps every module
synth-units: $(SYN_DIR)/synth.inputs
	$(call run_synthesis,$(SYN_DIR)/units,1)
	@grep -E "^=== |cells$$" $(SYN_DIR)/units/units.rpt

# Layout stages, each from the one before
.SECONDEXPANSION:
previous_1_floorplan := $(SYN_NETLIST)
previous_2_power_grid := $(FLOW_DIR)/1_floorplan.odb
previous_3_scan_swap := $(FLOW_DIR)/2_power_grid.odb
previous_4_global_place := $(FLOW_DIR)/3_scan_swap.odb
previous_5_scan_stitch := $(FLOW_DIR)/4_global_place.odb
previous_6_detail_place := $(FLOW_DIR)/5_scan_stitch.odb
previous_7_clock_tree := $(FLOW_DIR)/6_detail_place.odb
previous_8_global_route := $(FLOW_DIR)/7_clock_tree.odb
previous_9_detail_route := $(FLOW_DIR)/8_global_route.odb
previous_10_eco := $(FLOW_DIR)/9_detail_route.odb
extra_1_floorplan := $(FLOW_PINS)
extra_7_clock_tree := $(ROUTE_SCRIPTS)
extra_8_global_route := $(ROUTE_SCRIPTS)
extra_9_detail_route := $(ROUTE_SCRIPTS)
extra_10_eco := $(ROUTE_SCRIPTS)

# Write one rule pair per stage, because make never chains a pattern rule
# through itself and a clean build would stop at the first missing stage.
define layout_stage
$(FLOW_DIR)/$(1).inputs: FORCE | $(previous_$(1))
	$$(call content_stamp,$(previous_$(1)) $(extra_$(1)) flow/$(1).tcl $$(FLOW_SCRIPTS) $$(FLOW_CONSTRAINTS))
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	@echo "running $(1)"
	@$$(call run_layout,flow/$(1).tcl,$(FLOW_DIR)/$(1).log)
endef
$(foreach stage,$(patsubst previous_%,%,$(filter previous_%,$(.VARIABLES))),$(eval $(call layout_stage,$(stage))))

.PRECIOUS: $(FLOW_DIR)/%.inputs $(FLOW_DIR)/%.odb

# Fill and the final database, DEF and netlist
$(FLOW_DIR)/final.inputs: FORCE | $(FLOW_DIR)/10_eco.odb
	$(call content_stamp,$(FLOW_DIR)/10_eco.odb flow/11_final.tcl $(ROUTE_SCRIPTS) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS))
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.inputs
	@echo "running 11_final"
	@$(call run_layout,flow/11_final.tcl,$(FLOW_DIR)/11_final.log)
	@grep -E "^(tns|wns|worst slack)" $(FLOW_DIR)/11_final.log
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb ;

# GDS from the kit's cell and SRAM layouts
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/12_gds.py
	@echo "merging $@"
	@klayout -b -r flow/12_gds.py > $(FLOW_DIR)/12_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/12_gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/12_gds.log

# Routed layout under check, the flow's own or the ECO's
LAYOUT_DIR ?= $(FLOW_DIR)

# Clock trunk rule on the routed database
# TRUNK_RELEASE names the release whose entries in the open items may list
# misses of the check, and is empty for any other layout.
# TRUNK_DIR takes the logs and the broken copies.
TRUNK_RELEASE ?= $(strip $(if $(filter $(FLOW_DIR),$(LAYOUT_DIR)),1.0) $(if $(filter $(ECO_FLOW_DIR),$(LAYOUT_DIR)),1.1) \
                         $(if $(filter $(SPARE_FLOW_DIR),$(LAYOUT_DIR)),1.2) $(if $(filter $(METAL_FLOW_DIR),$(LAYOUT_DIR)),1.3) \
                         $(if $(filter $(LP_FINAL_DIR),$(LAYOUT_DIR)),2.0) $(if $(filter $(FAST_FINAL_DIR),$(LAYOUT_DIR)),3.0))
TRUNK_PENDING ?= signoff/pending
TRUNK_DIR ?= $(LAYOUT_DIR)
CHECK_TRUNK = TRUNK_RELEASE=$(TRUNK_RELEASE) TRUNK_PENDING=$(TRUNK_PENDING) \
              $(LAYOUT) -threads $(THREADS) -no_splash -exit scripts/check_clock_trunk.tcl
check-clock-trunk: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(TRUNK_DIR)
	@CHECK_DB=$(LAYOUT_DIR)/final.odb $(CHECK_TRUNK) > $(TRUNK_DIR)/check_clock_trunk.log 2>&1; status=$$?; \
	  grep -v "^\[\|^read\|^generated\|^  spaced" $(TRUNK_DIR)/check_clock_trunk.log; exit $$status

# The same check on a copy whose trunk lost its rule in two places
check-clock-trunk-bad: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(TRUNK_DIR)
	@TRUNK_SOURCE_DB=$< TRUNK_BAD_DB=$(TRUNK_DIR)/clock_trunk_bad.odb \
	  $(call run_layout,tests/cases/break_clock_trunk.tcl,$(TRUNK_DIR)/break_clock_trunk.log)
	@if CHECK_DB=$(TRUNK_DIR)/clock_trunk_bad.odb $(CHECK_TRUNK) > $(TRUNK_DIR)/check_clock_trunk_bad.log 2>&1; then \
	  echo "the check passed a trunk without its rule"; exit 1; fi
	@grep -h "^FAIL" $(TRUNK_DIR)/check_clock_trunk_bad.log
	@for net in clk_trunk clk_band_stage1; do \
	  grep -q "^FAIL $$net has no non-default rule" $(TRUNK_DIR)/check_clock_trunk_bad.log \
	    || { echo "the check failed, but not on $$net"; exit 1; }; \
	done
	@echo "the check failed the broken trunk, as expected"

# The same check on a copy where one net into a branching clock gate lost its rule
# A listed entry of the release must not cover the new miss, so the check
# must fail on that net whether or not the release has an entry.
check-clock-trunk-gate-bad: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(TRUNK_DIR)
	@TRUNK_SOURCE_DB=$< TRUNK_BAD_DB=$(TRUNK_DIR)/clock_trunk_gate_bad.odb \
	  $(call run_layout,tests/cases/break_gate_trunk.tcl,$(TRUNK_DIR)/break_gate_trunk.log)
	@grep -h "^took" $(TRUNK_DIR)/break_gate_trunk.log
	@if CHECK_DB=$(TRUNK_DIR)/clock_trunk_gate_bad.odb $(CHECK_TRUNK) > $(TRUNK_DIR)/check_clock_trunk_gate_bad.log 2>&1; then \
	  echo "the check passed a gate input without the trunk rule"; exit 1; fi
	@grep -h "^FAIL\|^gate-input\|lists release" $(TRUNK_DIR)/check_clock_trunk_gate_bad.log
	@net=$$(sed -n 's/^took the trunk rule off \([^ ]*\) .*/\1/p' $(TRUNK_DIR)/break_gate_trunk.log); \
	  test -n "$$net" || { echo "the broken copy names no net"; exit 1; }; \
	  grep -q "^FAIL gate input $$net into " $(TRUNK_DIR)/check_clock_trunk_gate_bad.log \
	    || { echo "the check failed, but not on $$net"; exit 1; }
	@echo "the check failed the gate input without its rule, as expected"

# The same check on a copy where a trunk net has a piece at the default width
check-clock-trunk-narrow-bad: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(TRUNK_DIR)
	@TRUNK_SOURCE_DB=$< TRUNK_BAD_DB=$(TRUNK_DIR)/clock_trunk_narrow_bad.odb \
	  $(call run_layout,tests/cases/narrow_trunk.tcl,$(TRUNK_DIR)/narrow_trunk.log)
	@grep -h "^added" $(TRUNK_DIR)/narrow_trunk.log
	@if CHECK_DB=$(TRUNK_DIR)/clock_trunk_narrow_bad.odb $(CHECK_TRUNK) > $(TRUNK_DIR)/check_clock_trunk_narrow_bad.log 2>&1; then \
	  echo "the check passed a trunk piece at the default width"; exit 1; fi
	@grep -h "^FAIL" $(TRUNK_DIR)/check_clock_trunk_narrow_bad.log
	@grep -q "^FAIL clk_trunk has 1 wire shapes under double width" $(TRUNK_DIR)/check_clock_trunk_narrow_bad.log \
	  || { echo "the check failed, but not on the narrow piece of clk_trunk"; exit 1; }
	@echo "the check failed the trunk piece at the default width, as expected"

# The same check on a copy where a signal wire runs inside the double spacing of a trunk net
check-clock-trunk-spacing-bad: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(TRUNK_DIR)
	@TRUNK_SOURCE_DB=$< TRUNK_BAD_DB=$(TRUNK_DIR)/clock_trunk_spacing_bad.odb \
	  $(call run_layout,tests/cases/crowded_trunk.tcl,$(TRUNK_DIR)/crowded_trunk.log)
	@grep -h "^added" $(TRUNK_DIR)/crowded_trunk.log
	@if CHECK_DB=$(TRUNK_DIR)/clock_trunk_spacing_bad.odb $(CHECK_TRUNK) > $(TRUNK_DIR)/check_clock_trunk_spacing_bad.log 2>&1; then \
	  echo "the check passed a signal wire inside the trunk spacing"; exit 1; fi
	@grep -h "^FAIL\|^trunk spacing" $(TRUNK_DIR)/check_clock_trunk_spacing_bad.log
	@set -- $$(sed -n 's/^added a piece of \([^ ]*\) on \([^ ]*\) at \([0-9.]*\) um beside \([^ ]*\), inside its rule spacing of \([0-9.]*\) um.*/\1 \2 \3 \4 \5/p' \
	  $(TRUNK_DIR)/crowded_trunk.log); \
	  test $$# -eq 5 || { echo "the broken copy names no net"; exit 1; }; \
	  grep "^FAIL $$4 has [0-9]* wire pieces on $$2 under the rule spacing of $$5 um" $(TRUNK_DIR)/check_clock_trunk_spacing_bad.log \
	    | grep -qF "at worst $$3 um from $$1" || { echo "the check failed, but not on $$4 at $$3 um from $$1"; exit 1; }
	@echo "the check failed the signal wire inside the trunk spacing, as expected"

# Placed timing at the slow corner
$(FLOW_DIR)/6_detail_place.timing.rpt: $(FLOW_DIR)/6_detail_place.odb flow/report_timing.tcl
	@FLOW_STAGE=6_detail_place $(call run_layout,flow/report_timing.tcl,$@)
	@grep -E "^(tns|wns|worst slack)" $@

# Continuous integration through the scan stitch after global placement,
# with the constraints of each mode
MODE_SDCS := constraints/cma_top.func.sdc constraints/cma_top.shift.sdc
flow-ci: $(FLOW_DIR)/5_scan_stitch.odb
	@for sdc in $(MODE_SDCS); do \
	  FLOW_STAGE=5_scan_stitch FLOW_SDC=$$sdc $(call run_layout,scripts/check_global_place.tcl,$(FLOW_DIR)/check_global_place.log); \
	  grep -h "^checking\|^FAIL\|check passed" $(FLOW_DIR)/check_global_place.log; \
	done

check-ci-bad: $(FLOW_DIR)/5_scan_stitch.odb
	@if FLOW_STAGE=5_scan_stitch FLOW_SDC=tests/cases/unmatched.func.sdc \
	    $(LAYOUT) -threads $(THREADS) -no_splash -exit scripts/check_global_place.tcl \
	    > $(FLOW_DIR)/check_ci_bad.log 2>&1; then \
	  echo "the check passed a constraint that matches nothing"; exit 1; \
	else grep -h "^FAIL" $(FLOW_DIR)/check_ci_bad.log; echo "the check failed the bad constraints, as expected"; fi

# Floorplan and scan targets of the placed design, or of CHECK_STAGE
CHECK_STAGE ?= 6_detail_place
CHECK_FLOORPLAN = CHECK_DEF=$(LAYOUT_DIR)/$(CHECK_STAGE).def CHECK_START_DEF=$(FLOW_DIR)/3_scan_swap.def \
                  CHECK_REGIONS=$(FLOW_DIR)/regions.tcl openroad -no_splash -exit scripts/check_floorplan.tcl
check-floorplan: $(LAYOUT_DIR)/$(CHECK_STAGE).odb
	@$(CHECK_FLOORPLAN) > $(LAYOUT_DIR)/check_floorplan.log 2>&1 || { grep -v "^\[INFO" $(LAYOUT_DIR)/check_floorplan.log; exit 1; }
	@grep -v "^\[INFO" $(LAYOUT_DIR)/check_floorplan.log

check-floorplan-bad: $(FLOW_DIR)/$(CHECK_STAGE).odb
	@if FLOW_PINS=tests/cases/swapped.pins $(CHECK_FLOORPLAN) > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "the check passed a pin file whose order differs from the layout"; exit 1; \
	else grep -h "^FAIL" $(FLOW_DIR)/check_floorplan_bad.log; echo "the check failed the swapped pins, as expected"; fi

# Equivalence with the RTL
equivalence-synth: $(SYN_NETLIST)
	$(call run_equivalence,$(SYN_DIR)/equivalence,$(SYN_NETLIST),)

$(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb flow/write_netlist.tcl
	@FLOW_STAGE=$* $(call run_layout,flow/write_netlist.tcl,$(FLOW_DIR)/$*.write_netlist.log)

# The netlist of the placed design, or of EQUIVALENCE_STAGE, against the RTL
# Scan is compared with scan_en held low, where scan_out stays low as in the RTL.
EQUIVALENCE_STAGE ?= 6_detail_place
equivalence-place: $(FLOW_DIR)/$(EQUIVALENCE_STAGE).v
	$(call run_equivalence,$(FLOW_DIR)/equivalence,$<,constants: {scan_en: 0})

# Layout picture
layout-picture: $(FLOW_DIR)/6_detail_place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/6_detail_place.def LAYOUT_PICTURE=$(FLOW_DIR)/6_detail_place.png \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(FLOW_DIR)/layout_picture.log 2>&1
	@echo "wrote $(FLOW_DIR)/6_detail_place.png"

# Picture of the routed design, and the 640-pixel copy of 64 colours that
# the run records hold (convert is ImageMagick's)
route-picture: $(LAYOUT_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/final.def LAYOUT_PICTURE=$(LAYOUT_DIR)/final.png \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/route_picture.log 2>&1
	convert $(LAYOUT_DIR)/final.png -resize 640x -colors 64 PNG8:$(LAYOUT_DIR)/final-small.png
	@echo "wrote $(LAYOUT_DIR)/final.png and $(LAYOUT_DIR)/final-small.png"
