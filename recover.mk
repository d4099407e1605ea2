# Power recovery of release 2.0 on its routed design

LP_FLOW_DIR ?= build/lp/flow
LP_RECOVER_DIR ?= build/lp/recover

.PHONY: lp-recover

lp-recover: $(LP_RECOVER_DIR)/9_detail_route.odb

# The recovery writes its routed database under the detailed route's name,
# so that the ECO and final stages run unchanged in its folder.
$(LP_RECOVER_DIR)/9_detail_route.inputs: FORCE | $(LP_FLOW_DIR)/9_detail_route.odb
	$(call content_stamp,$(LP_FLOW_DIR)/9_detail_route.odb flow/lp/recover.tcl $(ROUTE_SCRIPTS) $(FLOW_SCRIPTS) $(FLOW_CONSTRAINTS))
$(LP_RECOVER_DIR)/9_detail_route.odb: $(LP_RECOVER_DIR)/9_detail_route.inputs
	@echo "running the power recovery of release 2.0"
	@FLOW_DIR=$(LP_RECOVER_DIR) RECOVER_START=$(LP_FLOW_DIR)/9_detail_route.odb \
	  $(call run_layout,flow/lp/recover.tcl,$(LP_RECOVER_DIR)/recover.log)
	@sed -n '/^figure/,$$p' $(LP_RECOVER_DIR)/recover.rpt

.PRECIOUS: $(LP_RECOVER_DIR)/9_detail_route.inputs $(LP_RECOVER_DIR)/9_detail_route.odb
