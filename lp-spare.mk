# Release 2.0: spare cell groups before the clock tree, and the spare list

LP_FLOW_DIR ?= build/lp/flow
LP_FINAL_DIR ?= build/lp/recover
LP_SYN_NETLIST ?= build/lp/syn/$(SYN_TOP).synth.v
LP_SPARE_LIST = $(LP_FINAL_DIR)/spares.txt
LP_SPARE_CHECK_DIR = $(LP_FINAL_DIR)/checks
LP_SPARE_BAD_DIR = $(LP_SPARE_CHECK_DIR)/bad

.PHONY: lp-spare-cells lp-spare-list check-lp-spare-reach check-lp-spare-reach-bad

lp-spare-cells: $(LP_FLOW_DIR)/6_spare_cells.odb
lp-spare-list: $(LP_SPARE_LIST)

# Spare groups placed and tied on the detailed placement
$(LP_FLOW_DIR)/6_spare_cells.inputs: FORCE | $(LP_FLOW_DIR)/6_detail_place.odb
	$(call content_stamp,$(LP_FLOW_DIR)/6_detail_place.odb flow/lp/spare_cells.tcl $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS) $(ROUTE_SCRIPTS))
$(LP_FLOW_DIR)/6_spare_cells.odb: $(LP_FLOW_DIR)/6_spare_cells.inputs
	@echo "running 6_spare_cells of release 2.0"
	@FLOW_DIR=$(LP_FLOW_DIR) FLOW_NETLIST=$(LP_SYN_NETLIST) $(call run_layout,flow/lp/spare_cells.tcl,$(LP_FLOW_DIR)/6_spare_cells.log)
	@grep -h "^planned \|^added group\|^legalizer moved\|^every spare\|^spare \|^worst reach\|^estimated" $(LP_FLOW_DIR)/6_spare_cells.log
$(LP_FLOW_DIR)/6_spare_cells.def: $(LP_FLOW_DIR)/6_spare_cells.odb ;
.PRECIOUS: $(LP_FLOW_DIR)/6_spare_cells.inputs $(LP_FLOW_DIR)/6_spare_cells.odb

# Spare list of the routed layout, with the nearest clk leaves of each group
$(LP_SPARE_LIST): $(LP_FINAL_DIR)/final.odb flow/lp/spare_list.tcl
	@echo "writing the spare list of $(LP_FINAL_DIR)/final.odb"
	@FLOW_DIR=$(LP_FINAL_DIR) $(call run_layout,flow/lp/spare_list.tcl,$(LP_FINAL_DIR)/spare_list.log)
	@grep -h "^leaf nets\|^wrote \|^farthest\|^groups farther" $(LP_FINAL_DIR)/spare_list.log

# Reach, ties and names of the spares in the routed layout
check-lp-spare-reach: $(LP_FINAL_DIR)/final.def $(LP_SPARE_LIST)
	@mkdir -p $(LP_SPARE_CHECK_DIR)
	@echo "checking the spare cells of $(LP_FINAL_DIR)/final.def"
	@{ $(CHECK_SPARE_REACH) $(LP_FINAL_DIR)/final.def $(SPARE_LEF) $(LP_SPARE_LIST) 2>&1; echo $$? > $(LP_SPARE_CHECK_DIR)/reach.status; } \
	  | tee $(LP_SPARE_CHECK_DIR)/reach.log
	@test "$$(cat $(LP_SPARE_CHECK_DIR)/reach.status)" = 0

# The same without the group whose loss leaves a cell farthest away
LP_DROPPED_FAR = $$(awk '/^dropping group/ { print $$6 }' $(LP_SPARE_BAD_DIR)/group_dropped.log)
check-lp-spare-reach-bad: $(LP_FINAL_DIR)/final.def $(LP_SPARE_LIST)
	@mkdir -p $(LP_SPARE_BAD_DIR)
	@python3 tests/cases/drop_spare_group.py $(LP_FINAL_DIR)/final.def $(SPARE_LEF) $(LP_SPARE_LIST) \
	  $(LP_SPARE_BAD_DIR)/group_dropped.def $(LP_SPARE_BAD_DIR)/group_dropped.txt > $(LP_SPARE_BAD_DIR)/group_dropped.log \
	  || { cat $(LP_SPARE_BAD_DIR)/group_dropped.log; exit 1; }
	@cat $(LP_SPARE_BAD_DIR)/group_dropped.log
	$(call expect_failure,$(CHECK_SPARE_REACH) $(LP_SPARE_BAD_DIR)/group_dropped.def $(SPARE_LEF) $(LP_SPARE_BAD_DIR)/group_dropped.txt,\
	  $(LP_SPARE_BAD_DIR)/reach_dropped.log,[0-9]* cells are more than 200 um from a spare group.* the farthest $(LP_DROPPED_FAR) at,\
	  spare reach check of release 2.0 without one group)
