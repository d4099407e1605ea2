# Release 3.0: the release 2.0 function, laid out anew at 160 MHz

FAST_FLOW_DIR ?= $(FAST_DIR)/flow
FAST_RECOVER_DIR ?= $(FAST_DIR)/recover
FAST_FINAL_DIR ?= $(FAST_DIR)/final
FAST_CONFIG := signoff/cma_top_fast.toml
FAST_KIT_CONFIG := signoff/cma_top_fast.kit_libraries.toml

.PHONY: fast-place fast-clock-tree fast-route fast-recover fast-gds

fast-place: $(FAST_FLOW_DIR)/6_spare_cells.odb
fast-clock-tree: $(FAST_FLOW_DIR)/7_clock_tree.odb
fast-recover: $(FAST_RECOVER_DIR)/9_detail_route.odb
fast-route: $(FAST_FINAL_DIR)/final.odb
fast-gds: $(FAST_FINAL_DIR)/final.gds

# One layout stage of release 3.0: $(call fast_stage,folder,stage,script,previous database,extra inputs)
define fast_stage
$(1)/$(2).inputs: FORCE | $(4)
	$$(call content_stamp,$(4) $(5) $(3) $$(FLOW_SCRIPTS) $$(FAST_CONSTRAINTS))
$(1)/$(2).odb: $(1)/$(2).inputs
	@echo "running $(2) of release 3.0"
	@FLOW_DIR=$(1) FLOW_NETLIST=$$(FAST_SYN_NETLIST) FLOW_SDC=$$(FAST_SDC) FLOW_CORE_AREA=$$(LP_CORE_AREA) LAYOUT_HOOKS=$$(LP_HOOKS) \
	  $$(call run_layout,$(3),$(1)/$(2).log)
.PRECIOUS: $(1)/$(2).inputs $(1)/$(2).odb
endef

# Floorplan, grid, scan, placement and spare groups as in release 2.0
$(eval $(call fast_stage,$(FAST_FLOW_DIR),1_floorplan,flow/1_floorplan.tcl,$(FAST_SYN_NETLIST),$(FLOW_PINS) fast.mk))
$(eval $(call fast_stage,$(FAST_FLOW_DIR),2_power_grid,flow/2_power_grid.tcl,$(FAST_FLOW_DIR)/1_floorplan.odb,))
$(eval $(call fast_stage,$(FAST_FLOW_DIR),3_scan_swap,flow/3_scan_swap.tcl,$(FAST_FLOW_DIR)/2_power_grid.odb,))
$(eval $(call fast_stage,$(FAST_FLOW_DIR),4_global_place,flow/4_global_place.tcl,$(FAST_FLOW_DIR)/3_scan_swap.odb,))
$(eval $(call fast_stage,$(FAST_FLOW_DIR),5_scan_stitch,flow/5_scan_stitch.tcl,$(FAST_FLOW_DIR)/4_global_place.odb,))
$(eval $(call fast_stage,$(FAST_FLOW_DIR),6_detail_place,flow/6_detail_place.tcl,$(FAST_FLOW_DIR)/5_scan_stitch.odb,))
$(eval $(call fast_stage,$(FAST_FLOW_DIR),6_spare_cells,flow/lp/spare_cells.tcl,$(FAST_FLOW_DIR)/6_detail_place.odb,$(ROUTE_SCRIPTS)))

# Clock trees of release 3.0, then routing as in release 2.0
$(eval $(call fast_stage,$(FAST_FLOW_DIR),7_clock_tree,flow/fast/7_clock_tree.tcl,$(FAST_FLOW_DIR)/6_spare_cells.odb,$(LP_ROUTE_SCRIPTS)))
$(eval $(call fast_stage,$(FAST_FLOW_DIR),8_global_route,flow/8_global_route.tcl,$(FAST_FLOW_DIR)/7_clock_tree.odb,$(LP_ROUTE_SCRIPTS)))
$(eval $(call fast_stage,$(FAST_FLOW_DIR),9_detail_route,flow/9_detail_route.tcl,$(FAST_FLOW_DIR)/8_global_route.odb,$(LP_ROUTE_SCRIPTS)))

# Power recovery of release 2.0 at the new period, with its guard band
# The recovery writes its routed database under the detailed route's name,
# so that the ECO and final stages run unchanged in its folder.
$(FAST_RECOVER_DIR)/9_detail_route.inputs: FORCE | $(FAST_FLOW_DIR)/9_detail_route.odb
	$(call content_stamp,$(FAST_FLOW_DIR)/9_detail_route.odb flow/lp/recover.tcl $(ROUTE_SCRIPTS) $(FLOW_SCRIPTS) $(FAST_CONSTRAINTS))
$(FAST_RECOVER_DIR)/9_detail_route.odb: $(FAST_RECOVER_DIR)/9_detail_route.inputs
	@echo "running the power recovery of release 3.0"
	@FLOW_DIR=$(FAST_RECOVER_DIR) RECOVER_START=$(FAST_FLOW_DIR)/9_detail_route.odb FLOW_SDC=$(FAST_SDC) \
	  $(call run_layout,flow/lp/recover.tcl,$(FAST_RECOVER_DIR)/recover.log)
	@sed -n '/^figure/,$$p' $(FAST_RECOVER_DIR)/recover.rpt
.PRECIOUS: $(FAST_RECOVER_DIR)/9_detail_route.inputs $(FAST_RECOVER_DIR)/9_detail_route.odb

# Last repair on the recovered routing
$(eval $(call fast_stage,$(FAST_RECOVER_DIR),10_eco,flow/10_eco.tcl,$(FAST_RECOVER_DIR)/9_detail_route.odb,$(LP_ROUTE_SCRIPTS)))

# TopVia1 supply vias of release 2.0, then the hold ECO, fill and the final database
FAST_VIAS_DIR ?= $(FAST_DIR)/vias
FAST_FOOTPRINT_DEF := $(LP_FINAL_DIR)/final.def
$(FAST_VIAS_DIR)/10_eco.inputs: FORCE | $(FAST_RECOVER_DIR)/10_eco.odb $(FAST_FOOTPRINT_DEF)
	$(call content_stamp,$(FAST_RECOVER_DIR)/10_eco.odb $(FAST_FOOTPRINT_DEF) flow/lp/supply_vias.tcl $(LP_ROUTE_SCRIPTS) $(FLOW_SCRIPTS))
$(FAST_VIAS_DIR)/10_eco.odb: $(FAST_VIAS_DIR)/10_eco.inputs
	@echo "matching the supply vias to TopMetal1 of release 3.0 with release 2.0"
	@FLOW_DIR=$(FAST_VIAS_DIR) FOOTPRINT_START=$(FAST_RECOVER_DIR)/10_eco.odb FOOTPRINT_DEF=$(FAST_FOOTPRINT_DEF) \
	  FLOW_SDC=$(FAST_SDC) LAYOUT_HOOKS=$(LP_HOOKS) $(call run_layout,flow/lp/supply_vias.tcl,$(FAST_VIAS_DIR)/supply_vias.log)
	@grep -h "^took out\|^put back\|^left out\|^supply vias\|^trunk\|^router violations" $(FAST_VIAS_DIR)/supply_vias.log
.PRECIOUS: $(FAST_VIAS_DIR)/10_eco.inputs $(FAST_VIAS_DIR)/10_eco.odb

$(FAST_FINAL_DIR)/10_eco.inputs: FORCE | $(FAST_VIAS_DIR)/10_eco.odb
	$(call content_stamp,$(FAST_VIAS_DIR)/10_eco.odb flow/fast/hold_eco.tcl $(LP_ROUTE_SCRIPTS) $(FLOW_SCRIPTS) $(FAST_CONSTRAINTS))
$(FAST_FINAL_DIR)/10_eco.odb: $(FAST_FINAL_DIR)/10_eco.inputs
	@echo "running the hold ECO of release 3.0"
	@FLOW_DIR=$(FAST_FINAL_DIR) HOLD_START=$(FAST_VIAS_DIR)/10_eco.odb FLOW_SDC=$(FAST_SDC) LAYOUT_HOOKS=$(LP_HOOKS) \
	  $(call run_layout,flow/fast/hold_eco.tcl,$(FAST_FINAL_DIR)/hold_eco.log)
	@grep -h "^worst slack \|^the hold ECO\|^router violations" $(FAST_FINAL_DIR)/hold_eco.log
.PRECIOUS: $(FAST_FINAL_DIR)/10_eco.inputs $(FAST_FINAL_DIR)/10_eco.odb
$(eval $(call fast_stage,$(FAST_FINAL_DIR),final,flow/11_final.tcl,$(FAST_FINAL_DIR)/10_eco.odb,$(LP_ROUTE_SCRIPTS)))
$(FAST_FINAL_DIR)/final.def $(FAST_FINAL_DIR)/final.v: $(FAST_FINAL_DIR)/final.odb ;

# GDS of release 3.0
$(FAST_FINAL_DIR)/final.gds: $(FAST_FINAL_DIR)/final.def flow/12_gds.py
	@echo "merging $@"
	@FLOW_DIR=$(FAST_FINAL_DIR) klayout -b -r flow/12_gds.py > $(FAST_FINAL_DIR)/12_gds.log 2>&1 || { tail -20 $(FAST_FINAL_DIR)/12_gds.log; exit 1; }
	@tail -1 $(FAST_FINAL_DIR)/12_gds.log

# The release 3.0 netlist against the RTL it implements, with scan held off
# The proof pairs one latch with each clock gate, so each copy is first
# checked to take its gate's enable, scan enable and clock through buffers
# alone, and folded into that gate.
FAST_MERGED_NETLIST := $(FAST_DIR)/merged/final.v
$(FAST_MERGED_NETLIST): $(FAST_FINAL_DIR)/final.v scripts/merge_gate_copies.py
	@mkdir -p $(@D)
	@python3 scripts/merge_gate_copies.py $< $@

.PHONY: equivalence-fast equivalence-fast-merge-bad
equivalence-fast: SYN_DIR := $(FAST_SYN_DIR)
equivalence-fast: $(FAST_MERGED_NETLIST) $(FAST_SYN_NETLIST)
	$(call run_equivalence,$(FAST_DIR)/equivalence,$<,constants: {scan_en: 0})

# A netlist whose first gate copy takes its scan enable as its enable, which
# the fold must refuse
equivalence-fast-merge-bad: $(FAST_FINAL_DIR)/final.v
	@mkdir -p $(FAST_DIR)/merged/bad
	@python3 tests/cases/rewire_gate_copy.py $< $(FAST_DIR)/merged/bad/final.v
	$(call expect_failure,python3 scripts/merge_gate_copies.py $(FAST_DIR)/merged/bad/final.v $(FAST_DIR)/merged/bad/merged.v,\
	  $(FAST_DIR)/merged/bad/merge.log,GATE of .*_copy1 comes from,fold of a gate copy with another enable)

# Spare list of release 3.0, with the nearest clk leaves of each group
FAST_SPARE_LIST = $(FAST_FINAL_DIR)/spares.txt
$(FAST_SPARE_LIST): $(FAST_FINAL_DIR)/final.odb flow/lp/spare_list.tcl
	@echo "writing the spare list of $(FAST_FINAL_DIR)/final.odb"
	@FLOW_DIR=$(FAST_FINAL_DIR) SPARE_RELEASE=3.0 $(call run_layout,flow/lp/spare_list.tcl,$(FAST_FINAL_DIR)/spare_list.log)
	@grep -h "^leaf nets\|^wrote \|^farthest\|^groups farther" $(FAST_FINAL_DIR)/spare_list.log

# Views, checks and figures of release 3.0
FAST_SIGNOFF_DIR ?= build/signoff/cma_top_fast
FAST_VARS = LAYOUT_DIR=$(FAST_FINAL_DIR) VIEW_DIR=$(FAST_DIR)/views COMMITTED_VIEWS=views-fast VIEW_GOAL="make fast-views" \
            VIEW_SDC=$(FAST_SDC) \
            CHECK_DIR=$(FAST_DIR)/checks CHECK_STAGE=final EM_SIGNOFF_DIR=$(FAST_SIGNOFF_DIR) \
            FIGURES_SIGNOFF=$(FAST_SIGNOFF_DIR) CHECK_RTL="$(FAST_RTL_SOURCES)" SCAN_REPORT=$(FAST_FLOW_DIR)/scan_chains.txt \
            CHECK_FLOORPLAN="CHECK_DEF=$(FAST_FINAL_DIR)/final.def CHECK_START_DEF=$(FAST_FLOW_DIR)/3_scan_swap.def CHECK_KEPT_CORE=3223361.4336 \
                             CHECK_REGIONS=$(FAST_FLOW_DIR)/regions.tcl openroad -no_splash -exit scripts/check_floorplan.tcl" \
            STATE_SOURCES="$(FAST_SRC)/model/cma_model.sv $(FAST_SRC)/tb/cma_tb.sv tb/state/state_checks.sv" \
            SRAM_CONFIG=$(FAST_CONFIG)
FAST_CHECKS := check-em check-rail-pieces check-rail-model check-clock-trunk check-scan check-reset-x \
               check-floorplan check-views figures check-state sram-power
.PHONY: fast-views fast-views-update fast-checks fast-picture check-gate-spread check-gate-spread-lp \
        check-fast-spare-reach check-fast-spare-reach-bad check-kit-timing-fast check-kit-timing-fast-bad \
        power-breakdown-fast
fast-views: $(FAST_FINAL_DIR)/final.gds $(FAST_SPARE_LIST) $(FAST_SRC)/applied
	@$(MAKE) --no-print-directory views $(FAST_VARS)
	@cp $(FAST_SPARE_LIST) $(FAST_DIR)/views/cma_top_spares.txt

fast-views-update: fast-views
	@$(MAKE) --no-print-directory views-update $(FAST_VARS)
	@cp $(FAST_DIR)/views/cma_top_spares.txt views-fast/

# The trunk's spacing case runs on release 2.0 (make lp-checks), whose
# trunk has a signal wire close enough beside it to move.
fast-checks: $(FAST_SRC)/applied $(FAST_SPARE_LIST)
	@status=0; \
	$(MAKE) --no-print-directory -k $(FAST_CHECKS) check-clock-trunk-bad check-clock-trunk-gate-bad check-clock-trunk-narrow-bad \
	  $(FAST_VARS) || status=1; \
	$(MAKE) --no-print-directory -k check-gate-spread check-gate-spread-lp check-fast-spare-reach check-fast-spare-reach-bad \
	  fast-bench check-fast-bench-bad || status=1; \
	exit $$status

# Every clock gate copy within 200 um of each of its registers, and release
# 2.0, whose gates were not cloned, as the input that must fail
GATE_SPREAD = $(LAYOUT) -threads $(THREADS) -no_splash -exit scripts/check_gate_spread.tcl
check-gate-spread: $(FAST_FINAL_DIR)/final.odb
	@mkdir -p $(FAST_DIR)/checks
	@CHECK_DB=$< GATE_REACH=200 $(GATE_SPREAD) > $(FAST_DIR)/checks/gate_spread.log 2>&1; status=$$?; \
	  grep -v "^\[\|^read\|^gate " $(FAST_DIR)/checks/gate_spread.log; exit $$status

check-gate-spread-lp: $(LP_FINAL_DIR)/final.odb
	@mkdir -p $(FAST_DIR)/checks/bad
	$(call expect_failure,CHECK_DB=$< GATE_REACH=200 $(GATE_SPREAD),$(FAST_DIR)/checks/bad/gate_spread_lp.log,\
	  [0-9]* of 126 clock gates have a register farther than 200 um,clock gate spread of release 2.0)

# Reach, ties and names of the spares, with a free-running clk leaf with a
# load to spare within 200 um of every group
check-fast-spare-reach: $(FAST_FINAL_DIR)/final.def $(FAST_SPARE_LIST)
	@mkdir -p $(FAST_DIR)/checks
	@echo "checking the spare cells of $(FAST_FINAL_DIR)/final.def"
	@{ $(CHECK_SPARE_REACH) $(FAST_FINAL_DIR)/final.def $(SPARE_LEF) $(FAST_SPARE_LIST) --leaf-reach 200 2>&1; \
	  echo $$? > $(FAST_DIR)/checks/reach.status; } | tee $(FAST_DIR)/checks/reach.log | grep -v "^group "
	@test "$$(cat $(FAST_DIR)/checks/reach.status)" = 0

# The same on the spare list of release 2.0, whose leaves lie farther
check-fast-spare-reach-bad: $(LP_FINAL_DIR)/final.def $(LP_FINAL_DIR)/spares.txt
	@mkdir -p $(FAST_DIR)/checks/bad
	$(call expect_failure,$(CHECK_SPARE_REACH) $(LP_FINAL_DIR)/final.def $(SPARE_LEF) $(LP_FINAL_DIR)/spares.txt --leaf-reach 200,\
	  $(FAST_DIR)/checks/bad/reach_lp.log,group g36 has its nearest free-running clk leaf,spare leaf reach of release 2.0)

# Clocks and port budgets of the kit-library configuration against the
# locked limits, and a copy with one budget changed
check-kit-timing-fast:
	@python3 scripts/check_kit_timing.py $(FAST_KIT_CONFIG) signoff/cma_top_fast.limits.toml

check-kit-timing-fast-bad:
	@mkdir -p $(FAST_DIR)/checks/bad
	@sed 's/period_ns = 6.25/period_ns = 6.4/' $(FAST_KIT_CONFIG) > $(FAST_DIR)/checks/bad/kit_libraries.toml
	$(call expect_failure,python3 scripts/check_kit_timing.py $(FAST_DIR)/checks/bad/kit_libraries.toml signoff/cma_top_fast.limits.toml,\
	  $(FAST_DIR)/checks/bad/kit_timing.log,timing of .* differs from the locked limits,kit-library timing tables with the period changed)

# Power breakdown of release 3.0
power-breakdown-fast:
	@$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(FAST_SIGNOFF_DIR) \
	  POWER_DB=$(FAST_FINAL_DIR)/final.odb POWER_DIR=$(FAST_DIR)/checks/power-breakdown

# Picture of the release 3.0 layout with the spare groups framed in red
fast-picture: $(FAST_FINAL_DIR)/final.gds
	@PICTURE_DEF=$(FAST_FINAL_DIR)/final.def PICTURE_GDS=$(FAST_FINAL_DIR)/final.gds PICTURE_CELLS='^spare_' \
	  PICTURE_FILE=$(FAST_FINAL_DIR)/final.png klayout -b -r scripts/eco_picture.py
	@convert $(FAST_FINAL_DIR)/final.png -resize 640x -colors 64 PNG8:$(FAST_FINAL_DIR)/final-small.png
	@echo "wrote $(FAST_FINAL_DIR)/final-small.png"
