# Checks of the spare cells of release 1.2

SPARE_CHECK_DIR = $(SPARE_DIR)/checks
SPARE_BAD_DIR = $(SPARE_CHECK_DIR)/bad
SPARE_LIST = $(SPARE_FLOW_DIR)/spares.txt
SPARE_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SPARE_SPEF ?= $(SPARE_DIR)/views/cma_top_slow_1p08V_125C.spef
CHECK_SPARE_REACH = python3 scripts/check_spare_reach.py
.PHONY: check-spare-reach check-spare-reach-bad check-floorplan-spare-bad figures-clocks-spare-bad

# Reach of the spare groups and ties of their cells
check-spare-reach: $(SPARE_FLOW_DIR)/final.def $(SPARE_LIST)
	@mkdir -p $(SPARE_CHECK_DIR)
	@echo "checking the spare cells of $(SPARE_FLOW_DIR)/final.def"
	@{ $(CHECK_SPARE_REACH) $(SPARE_FLOW_DIR)/final.def $(SPARE_LEF) $(SPARE_LIST) 2>&1; echo $$? > $(SPARE_CHECK_DIR)/reach.status; } \
	  | tee $(SPARE_CHECK_DIR)/reach.log
	@test "$$(cat $(SPARE_CHECK_DIR)/reach.status)" = 0

# The layout and list without the group whose loss leaves a cell farthest
# away, which must fail on that cell
DROPPED_FAR = $$(awk '/^dropping group/ { print $$6 }' $(SPARE_BAD_DIR)/group_dropped.log)
check-spare-reach-bad: $(SPARE_FLOW_DIR)/final.def $(SPARE_LIST)
	@mkdir -p $(SPARE_BAD_DIR)
	@python3 tests/cases/drop_spare_group.py $(SPARE_FLOW_DIR)/final.def $(SPARE_LEF) $(SPARE_LIST) \
	  $(SPARE_BAD_DIR)/group_dropped.def $(SPARE_BAD_DIR)/group_dropped.txt > $(SPARE_BAD_DIR)/group_dropped.log \
	  || { cat $(SPARE_BAD_DIR)/group_dropped.log; exit 1; }
	@cat $(SPARE_BAD_DIR)/group_dropped.log
	$(call expect_failure,$(CHECK_SPARE_REACH) $(SPARE_BAD_DIR)/group_dropped.def $(SPARE_LEF) $(SPARE_BAD_DIR)/group_dropped.txt,\
	  $(SPARE_BAD_DIR)/reach_dropped.log,[0-9]* cells are more than 200 um from a spare group.* the farthest $(DROPPED_FAR) at,\
	  spare reach check without one group)

# Copies with one spare flip-flop off its tie, its clock on a clk leaf in
# one and open in the other
$(SPARE_BAD_DIR)/flop_clocked.def: $(SPARE_FLOW_DIR)/final.odb tests/cases/spare_flop_bad.tcl
	@mkdir -p $(SPARE_BAD_DIR)
	@echo "writing the spare flip-flop cases into $(SPARE_BAD_DIR)"
	@SPARE_FLOW_DIR=$(SPARE_FLOW_DIR) SPARE_BAD_DIR=$(SPARE_BAD_DIR) \
	  $(call run_layout,tests/cases/spare_flop_bad.tcl,$(SPARE_BAD_DIR)/spare_flop_bad.log)
	@grep -h "^moved\|^left" $(SPARE_BAD_DIR)/spare_flop_bad.log
$(SPARE_BAD_DIR)/flop_clocked.odb $(SPARE_BAD_DIR)/flop_unclocked.def $(SPARE_BAD_DIR)/flop_unclocked.odb: $(SPARE_BAD_DIR)/flop_clocked.def ;

# A spare flip-flop on the clk tree and off the chains
check-floorplan-spare-bad: $(SPARE_BAD_DIR)/flop_clocked.def
	@mkdir -p $(SPARE_BAD_DIR)
	$(call expect_failure,CHECK_DEF=$(SPARE_BAD_DIR)/flop_clocked.def CHECK_START_DEF=$(FLOW_DIR)/3_scan_swap.def \
	  CHECK_REGIONS=$(FLOW_DIR)/regions.tcl openroad -no_splash -exit scripts/check_floorplan.tcl,\
	  $(SPARE_BAD_DIR)/floorplan_clocked.log,chains hold [0-9]* of [0-9]* scan flip-flops.* missing spare_[^ ]*_sdfrbp,\
	  floorplan check with a clocked spare flip-flop)

# A spare flip-flop with an open clock pin, at the slow corner
figures-clocks-spare-bad: $(SPARE_BAD_DIR)/flop_unclocked.odb
	@mkdir -p $(SPARE_BAD_DIR)
	$(call expect_failure,$(call corner_inputs,slow) FIGURES_SPEF=$(SPARE_SPEF) FIGURES_DB=$(SPARE_BAD_DIR)/flop_unclocked.odb \
	  FIGURES_REPORT=$(SPARE_BAD_DIR)/clocks_unclocked.txt $(FIGURES_CLOCKS),$(SPARE_BAD_DIR)/clocks_unclocked.log,\
	  1 register clock pins have no propagated arrival.* such as spare_[^ ]*_sdfrbp[0-9]*/CLK,\
	  clock figures with an unclocked spare flip-flop)
