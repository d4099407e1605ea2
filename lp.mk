# Release 2.0: the release 1.3 function, implemented anew for lower power

LP_DIR ?= build/lp
LP_FLOW_DIR ?= $(LP_DIR)/flow
LP_RECOVER_DIR ?= $(LP_DIR)/recover
LP_FINAL_DIR ?= $(LP_DIR)/final
LP_CONFIG := signoff/cma_top_lp.toml
LP_KIT_CONFIG := signoff/cma_top_lp.kit_libraries.toml

.PHONY: lp-place lp-clock-tree lp-route lp-gds

lp-place: $(LP_FLOW_DIR)/6_detail_place.odb
lp-clock-tree: $(LP_FLOW_DIR)/7_clock_tree.odb
lp-route: $(LP_FINAL_DIR)/final.odb
lp-gds: $(LP_FINAL_DIR)/final.gds

# Core area that the floorplan of release 1.0 derived (825,231 um2 of cells
# with scan and 850,199 um2 of macros at 52%), so that the same script gives
# the outline of releases 1.0 to 1.3, which the chip's slot holds
LP_CORE_AREA := 3221981

# Router settings of release 2.0, which add to those of release 1.0
LP_HOOKS := tools/layout_hooks_lp.tcl
LP_ROUTE_SCRIPTS := flow/corners.tcl $(LAYOUT_HOOKS) $(LP_HOOKS)

# One layout stage of release 2.0: $(call lp_stage,folder,stage,script,previous database,extra inputs)
define lp_stage
$(1)/$(2).inputs: FORCE | $(4)
	$$(call content_stamp,$(4) $(5) $(3) $$(FLOW_SCRIPTS) $$(FLOW_CONSTRAINTS))
$(1)/$(2).odb: $(1)/$(2).inputs
	@echo "running $(2) of release 2.0"
	@FLOW_DIR=$(1) FLOW_NETLIST=$$(LP_SYN_NETLIST) FLOW_CORE_AREA=$$(LP_CORE_AREA) LAYOUT_HOOKS=$$(LP_HOOKS) \
	  $$(call run_layout,$(3),$(1)/$(2).log)
.PRECIOUS: $(1)/$(2).inputs $(1)/$(2).odb
endef

# Floorplan, grid, scan and placement as in release 1.0
$(eval $(call lp_stage,$(LP_FLOW_DIR),1_floorplan,flow/1_floorplan.tcl,$(LP_SYN_NETLIST),$(FLOW_PINS) lp.mk))
$(eval $(call lp_stage,$(LP_FLOW_DIR),2_power_grid,flow/2_power_grid.tcl,$(LP_FLOW_DIR)/1_floorplan.odb,))
$(eval $(call lp_stage,$(LP_FLOW_DIR),3_scan_swap,flow/3_scan_swap.tcl,$(LP_FLOW_DIR)/2_power_grid.odb,))
$(eval $(call lp_stage,$(LP_FLOW_DIR),4_global_place,flow/4_global_place.tcl,$(LP_FLOW_DIR)/3_scan_swap.odb,))
$(eval $(call lp_stage,$(LP_FLOW_DIR),5_scan_stitch,flow/5_scan_stitch.tcl,$(LP_FLOW_DIR)/4_global_place.odb,))
$(eval $(call lp_stage,$(LP_FLOW_DIR),6_detail_place,flow/6_detail_place.tcl,$(LP_FLOW_DIR)/5_scan_stitch.odb,))

# Clock tree of release 2.0 on the placement with its spares, then routing
# as in release 1.0
$(eval $(call lp_stage,$(LP_FLOW_DIR),7_clock_tree,flow/lp/7_clock_tree.tcl,$(LP_FLOW_DIR)/6_spare_cells.odb,$(LP_ROUTE_SCRIPTS)))
$(eval $(call lp_stage,$(LP_FLOW_DIR),8_global_route,flow/8_global_route.tcl,$(LP_FLOW_DIR)/7_clock_tree.odb,$(LP_ROUTE_SCRIPTS)))
$(eval $(call lp_stage,$(LP_FLOW_DIR),9_detail_route,flow/9_detail_route.tcl,$(LP_FLOW_DIR)/8_global_route.odb,$(LP_ROUTE_SCRIPTS)))

# Last repair on the recovered routing
$(eval $(call lp_stage,$(LP_RECOVER_DIR),10_eco,flow/10_eco.tcl,$(LP_RECOVER_DIR)/9_detail_route.odb,$(LP_ROUTE_SCRIPTS)))

# TopVia1 supply vias as in release 1.3, then fill and the final database
# The vias to the TopMetal1 straps belong to the chip's slot, so the stage
# reads them from the routed release 1.3. It then routes each trunk net that
# keeps a piece at the default width again, with the places that kept it
# from the rule held clear.
LP_FOOTPRINT_DEF := $(METAL_FLOW_DIR)/final.def
$(LP_FINAL_DIR)/10_eco.inputs: FORCE | $(LP_RECOVER_DIR)/10_eco.odb $(LP_FOOTPRINT_DEF)
	$(call content_stamp,$(LP_RECOVER_DIR)/10_eco.odb $(LP_FOOTPRINT_DEF) flow/lp/supply_vias.tcl $(LP_ROUTE_SCRIPTS) $(FLOW_SCRIPTS))
$(LP_FINAL_DIR)/10_eco.odb: $(LP_FINAL_DIR)/10_eco.inputs
	@echo "matching the supply vias to TopMetal1 of release 2.0 with release 1.3"
	@FLOW_DIR=$(LP_FINAL_DIR) FOOTPRINT_START=$(LP_RECOVER_DIR)/10_eco.odb FOOTPRINT_DEF=$(LP_FOOTPRINT_DEF) LAYOUT_HOOKS=$(LP_HOOKS) \
	  $(call run_layout,flow/lp/supply_vias.tcl,$(LP_FINAL_DIR)/supply_vias.log)
	@grep -h "^took out\|^put back\|^left out\|^supply vias\|^trunk\|^router violations" $(LP_FINAL_DIR)/supply_vias.log
.PRECIOUS: $(LP_FINAL_DIR)/10_eco.inputs $(LP_FINAL_DIR)/10_eco.odb
$(eval $(call lp_stage,$(LP_FINAL_DIR),final,flow/11_final.tcl,$(LP_FINAL_DIR)/10_eco.odb,$(LP_ROUTE_SCRIPTS)))
$(LP_FINAL_DIR)/final.def $(LP_FINAL_DIR)/final.v: $(LP_FINAL_DIR)/final.odb ;

# GDS of release 2.0
$(LP_FINAL_DIR)/final.gds: $(LP_FINAL_DIR)/final.def flow/12_gds.py
	@echo "merging $@"
	@FLOW_DIR=$(LP_FINAL_DIR) klayout -b -r flow/12_gds.py > $(LP_FINAL_DIR)/12_gds.log 2>&1 || { tail -20 $(LP_FINAL_DIR)/12_gds.log; exit 1; }
	@tail -1 $(LP_FINAL_DIR)/12_gds.log

# The release 2.0 netlist against the RTL it implements, with scan held off
.PHONY: equivalence-lp
equivalence-lp: SYN_DIR := $(LP_SYN_DIR)
equivalence-lp: $(LP_FINAL_DIR)/final.v $(LP_SYN_NETLIST)
	$(call run_equivalence,$(LP_DIR)/equivalence,$<,constants: {scan_en: 0})

# Views, checks and figures of release 2.0
# The project's checks run on the new layout, its scan chains and floorplan
# stages, its views, its sign-off folder and the sources it implements.
LP_SIGNOFF_DIR ?= build/signoff/cma_top_lp
LP_VARS = LAYOUT_DIR=$(LP_FINAL_DIR) VIEW_DIR=$(LP_DIR)/views COMMITTED_VIEWS=views-lp VIEW_GOAL="make lp-views" \
          CHECK_DIR=$(LP_DIR)/checks CHECK_STAGE=final EM_SIGNOFF_DIR=$(LP_SIGNOFF_DIR) \
          FIGURES_SIGNOFF=$(LP_SIGNOFF_DIR) CHECK_RTL="$(LP_RTL_SOURCES)" SCAN_REPORT=$(LP_FLOW_DIR)/scan_chains.txt \
          CHECK_FLOORPLAN="CHECK_DEF=$(LP_FINAL_DIR)/final.def CHECK_START_DEF=$(LP_FLOW_DIR)/3_scan_swap.def CHECK_KEPT_CORE=3223361.4336 \
                           CHECK_REGIONS=$(LP_FLOW_DIR)/regions.tcl openroad -no_splash -exit scripts/check_floorplan.tcl" \
          STATE_SOURCES="$(LP_SRC)/model/cma_model.sv $(LP_SRC)/tb/cma_tb.sv tb/state/state_checks.sv"
LP_CHECKS := check-em check-rail-pieces check-rail-model check-clock-trunk check-scan check-reset-x \
             check-floorplan check-views figures check-state sram-power
.PHONY: lp-views lp-views-update lp-checks lp-picture check-kit-timing check-kit-timing-bad
lp-views: $(LP_FINAL_DIR)/final.gds $(LP_FINAL_DIR)/spares.txt $(LP_SRC)/applied
	@$(MAKE) --no-print-directory views $(LP_VARS)
	@cp $(LP_FINAL_DIR)/spares.txt $(LP_DIR)/views/cma_top_spares.txt

lp-views-update: lp-views
	@$(MAKE) --no-print-directory views-update $(LP_VARS)
	@cp $(LP_DIR)/views/cma_top_spares.txt views-lp/

lp-checks: $(LP_SRC)/applied $(LP_FINAL_DIR)/spares.txt
	@$(MAKE) --no-print-directory -k $(LP_CHECKS) check-clock-trunk-bad check-clock-trunk-gate-bad check-clock-trunk-narrow-bad check-clock-trunk-spacing-bad $(LP_VARS)
	@$(MAKE) --no-print-directory -k check-lp-spare-reach check-lp-spare-reach-bad

# Clocks and port budgets of the kit-library configuration, which restates
# them from the locked limits, and a copy with one budget changed
check-kit-timing:
	@python3 scripts/check_kit_timing.py signoff/cma_top_lp.kit_libraries.toml signoff/cma_top_lp.limits.toml

check-kit-timing-bad:
	@mkdir -p $(LP_DIR)/checks/bad
	@sed 's/output_ns = \[0.0, 3.6\]/output_ns = [0.0, 3.5]/' signoff/cma_top_lp.kit_libraries.toml > $(LP_DIR)/checks/bad/kit_libraries.toml
	$(call expect_failure,python3 scripts/check_kit_timing.py $(LP_DIR)/checks/bad/kit_libraries.toml signoff/cma_top_lp.limits.toml,\
	  $(LP_DIR)/checks/bad/kit_timing.log,timing of .* differs from the locked limits,kit-library timing tables with one budget changed)

# Picture of the release 2.0 layout with the spare groups framed in red, and
# its 640-pixel copy for the run records
lp-picture: $(LP_FINAL_DIR)/final.gds
	@PICTURE_DEF=$(LP_FINAL_DIR)/final.def PICTURE_GDS=$(LP_FINAL_DIR)/final.gds PICTURE_CELLS='^spare_' \
	  PICTURE_FILE=$(LP_FINAL_DIR)/final.png klayout -b -r scripts/eco_picture.py
	@convert $(LP_FINAL_DIR)/final.png -resize 640x -colors 64 PNG8:$(LP_FINAL_DIR)/final-small.png
	@echo "wrote $(LP_FINAL_DIR)/final-small.png"

# Power of a stage before routing, with the workload's activity of a routed
# run, at the typical corner (ESTIMATE_STAGE, ESTIMATE_ACTIVITY)
ESTIMATE_STAGE ?= $(LP_FLOW_DIR)/7_clock_tree
ESTIMATE_ACTIVITY ?= $(LP_SIGNOFF_DIR)/activity/activity.tcl
ESTIMATE_LEFS = $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
ESTIMATE_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
.PHONY: power-estimate
power-estimate: $(ESTIMATE_STAGE).odb
	@ESTIMATE_DEF=$(ESTIMATE_STAGE).def ESTIMATE_LEFS="$(ESTIMATE_LEFS)" ESTIMATE_LIBS="$(ESTIMATE_LIBS)" \
	  ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) ESTIMATE_SDC=constraints/cma_top.func.sdc \
	  openroad -threads $(THREADS) -no_splash -exit scripts/estimate_power.tcl > $(ESTIMATE_STAGE).power.log 2>&1 \
	  || { tail -5 $(ESTIMATE_STAGE).power.log; exit 1; }
	@grep -v "^\[" $(ESTIMATE_STAGE).power.log
