# Scan, reset and supply checks beyond sign-off

CHECK_DIR := build/checks
.PHONY: check-scan check-scan-bad

# Netlist under check
# The routed netlist is taken once it exists, the placed one before that.
NETLIST_STAGE ?= $(if $(wildcard $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v),final,6_detail_place)
CHECK_NETLIST = $(FLOW_DIR)/$(NETLIST_STAGE).v
SCAN_REPORT = $(FLOW_DIR)/scan_chains.txt

# Scan shift through every chain
check-scan: $(CHECK_NETLIST) $(FLOW_DIR)/5_scan_stitch.odb
	@echo "checking the scan chains of $(CHECK_NETLIST) against $(SCAN_REPORT)"
	@$(call run_simulation,$(CHECK_DIR)/scan,scan_shift_tb,$(CHECK_NETLIST) tb/scan/scan_shift_tb.sv,+chains=$(SCAN_REPORT))

# Cut one link of a chain, which must fail
SCAN_CUT_POSITION ?= 4000
SCAN_BAD_DIR = $(CHECK_DIR)/scan-bad
check-scan-bad: $(CHECK_NETLIST) $(FLOW_DIR)/5_scan_stitch.odb
	@mkdir -p $(SCAN_BAD_DIR)
	@tclsh scripts/cut_scan_link.tcl $(CHECK_NETLIST) $(SCAN_BAD_DIR)/cut.v $(SCAN_CUT_POSITION)
	@if $(call run_simulation,$(SCAN_BAD_DIR),scan_shift_tb,$(SCAN_BAD_DIR)/cut.v tb/scan/scan_shift_tb.sv,+chains=$(SCAN_REPORT)) \
	    > $(SCAN_BAD_DIR)/run.log 2>&1; then \
	  echo "FAIL the scan check passed a netlist with a cut chain"; exit 1; \
	fi
	@grep -h "^chain [0-9]*:" $(SCAN_BAD_DIR)/run.log | head -3
	@grep -h "FAIL .* chains lost" $(SCAN_BAD_DIR)/run.log || { echo "FAIL the run with a cut chain ended before its verdict"; exit 1; }
	@echo "PASS the scan check failed the cut chain, as expected"
