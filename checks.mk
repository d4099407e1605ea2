# Scan, reset and supply checks beyond sign-off

CHECK_DIR := build/checks
.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-bad check-em check-em-bad

# Netlist under check
# The routed netlist is taken once it exists, the placed one before that.
NETLIST_STAGE ?= $(if $(wildcard $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v),final,6_detail_place)
CHECK_NETLIST = $(LAYOUT_DIR)/$(NETLIST_STAGE).v
CHECK_RTL ?= $(RTL_SOURCES)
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

# Unknown control outputs after reset, in the RTL and the netlist
check-reset-x: $(CHECK_NETLIST)
	@echo "checking the RTL"
	@$(call run_simulation,$(CHECK_DIR)/reset/rtl,reset_x_tb,$(CHECK_RTL) tb/reset/reset_x_tb.sv,)
	@echo "checking $(CHECK_NETLIST)"
	@$(call run_simulation,$(CHECK_DIR)/reset/netlist,reset_x_tb,$(CHECK_NETLIST) tb/reset/reset_x_tb.sv,)

# Take the reset off an output register in a copy of the RTL, which must fail
RESET_BAD_DIR = $(CHECK_DIR)/reset-bad
check-reset-x-bad:
	@rm -rf $(RESET_BAD_DIR)
	@mkdir -p $(RESET_BAD_DIR)
	@cp -r rtl $(RESET_BAD_DIR)/
	@patch -p1 -d $(RESET_BAD_DIR) < tests/cases/res_valid_no_reset.patch
	@if $(call run_simulation,$(RESET_BAD_DIR),reset_x_tb,$(RTL_SOURCES:rtl/%=$(RESET_BAD_DIR)/rtl/%) tb/reset/reset_x_tb.sv,) \
	    > $(RESET_BAD_DIR)/run.log 2>&1; then \
	  echo "FAIL the reset check passed an output register without reset"; exit 1; \
	fi
	@grep -h "is unknown at" $(RESET_BAD_DIR)/run.log | head -3
	@grep -h "FAIL .* unknown after reset" $(RESET_BAD_DIR)/run.log || { echo "FAIL the run of the patched RTL ended before its verdict"; exit 1; }
	@echo "PASS the reset check failed the patched RTL, as expected"

# Current density and IR drop of the sign-off run at 1.25 times peak
# OpenROAD runs the script because it finds tcllib's json package, which the
# router's Tcl does not.
EM_SIGNOFF_DIR ?= build/signoff/cma_top
EM_DEF ?= $(LAYOUT_DIR)/final.def
EM_DIR = $(CHECK_DIR)/em
CHECK_EM = openroad -threads $(THREADS) -no_splash -exit scripts/check_em.tcl
check-em:
	@mkdir -p $(EM_DIR)
	@rm -f $(EM_DIR)/report.txt $(EM_DIR)/status
	@echo "checking $(EM_SIGNOFF_DIR)/ir on $(EM_DEF)"
	@{ EM_DEF=$(EM_DEF) EM_CURRENTS=$(EM_SIGNOFF_DIR)/ir EM_REPORT_JSON=$(EM_SIGNOFF_DIR)/report.json \
	   EM_REPORT=$(EM_DIR)/report.txt $(CHECK_EM) 2>&1; echo $$? > $(EM_DIR)/status; } | tee $(EM_DIR)/check_em.log | grep -v "^\[INFO"
	@test "$$(cat $(EM_DIR)/status)" = 0 && grep -q "^PASS$$" $(EM_DIR)/report.txt || { echo "FAIL the current density check did not pass"; exit 1; }

# A small grid with one overloaded rail segment, which must fail
EM_BAD_DIR = $(CHECK_DIR)/em-bad
EM_CASE = tests/cases/em_overload
check-em-bad:
	@mkdir -p $(EM_BAD_DIR)
	@rm -f $(EM_BAD_DIR)/report.txt
	@if EM_DEF=$(EM_CASE)/grid.def EM_CURRENTS=$(EM_CASE) EM_REPORT_JSON=$(EM_CASE)/report.json \
	    EM_REPORT=$(EM_BAD_DIR)/report.txt $(CHECK_EM) > $(EM_BAD_DIR)/check_em.log 2>&1; then \
	  echo "FAIL the current density check passed an overloaded rail"; exit 1; \
	fi
	@grep -h "^FAIL " $(EM_BAD_DIR)/report.txt
	@grep -q "^FAIL VDD Metal1 at" $(EM_BAD_DIR)/check_em.log || { echo "FAIL the overloaded rail was not the fault found"; exit 1; }
	@echo "PASS the current density check failed the overloaded rail, as expected"

# Supply taps of the sign-off configuration against those that the grid
# stage wrote for the outline
CHECK_SOURCES = python3 scripts/check_power_sources.py
.PHONY: check-power-sources check-power-sources-bad
check-power-sources: $(FLOW_DIR)/2_power_grid.odb
	@$(CHECK_SOURCES) signoff/cma_top.shared.toml $(FLOW_DIR)/power_sources.toml

# A tap 20 um off the grid's, which must fail
check-power-sources-bad: $(FLOW_DIR)/2_power_grid.odb
	@mkdir -p $(CHECK_DIR)
	@if $(CHECK_SOURCES) tests/cases/shifted_sources.toml $(FLOW_DIR)/power_sources.toml > $(CHECK_DIR)/power-sources-bad.log 2>&1; then \
	  echo "FAIL the tap check passed a tap off the grid's"; exit 1; \
	fi
	@grep -h "^FAIL" $(CHECK_DIR)/power-sources-bad.log
	@echo "PASS the tap check failed a tap off the grid's, as expected"

# Metal1 rail pieces that the solver's current file puts over the limit,
# held against the current that its own voltages drive along each rail
CHECK_RAIL_PIECES = python3 scripts/check_rail_pieces.py
TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
.PHONY: check-rail-pieces check-rail-pieces-bad
check-rail-pieces:
	@mkdir -p $(CHECK_DIR)/rail-pieces
	@$(CHECK_RAIL_PIECES) $(EM_SIGNOFF_DIR)/ir $(EM_DEF) $(TECH_LEF) > $(CHECK_DIR)/rail-pieces/report.txt; \
	  status=$$?; cat $(CHECK_DIR)/rail-pieces/report.txt; exit $$status

# A rail piece whose voltages carry 0.4 mA, which must fail
check-rail-pieces-bad:
	@mkdir -p $(CHECK_DIR)
	@if $(CHECK_RAIL_PIECES) tests/cases/rail_pieces $(EM_CASE)/grid.def $(TECH_LEF) > $(CHECK_DIR)/rail-pieces-bad.log 2>&1; then \
	  echo "FAIL the rail piece check passed a piece that the voltages carry"; exit 1; \
	fi
	@grep -h "^FAIL" $(CHECK_DIR)/rail-pieces-bad.log
	@echo "PASS the rail piece check failed a piece that the voltages carry, as expected"

# Rail currents from the cells' own currents, which stands in for the solver's
# Metal1 rail pieces whose currents do not balance at their ends
RAIL_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CHECK_RAIL = python3 scripts/check_rail_model.py $(EM_DEF) $(RAIL_LEF) $(EM_SIGNOFF_DIR)/power/instances.tsv
.PHONY: check-rail-model check-rail-model-bad
check-rail-model:
	@mkdir -p $(CHECK_DIR)/rail
	@$(CHECK_RAIL) > $(CHECK_DIR)/rail/report.txt; status=$$?; cat $(CHECK_DIR)/rail/report.txt; exit $$status

# Four times the workload's current, which must fail
check-rail-model-bad:
	@if RAIL_EXTRA_SCALE=4 $(CHECK_RAIL) > $(CHECK_DIR)/rail-bad.log 2>&1; then \
	  echo "FAIL the rail model passed four times the workload's current"; exit 1; \
	fi
	@grep -h "sections over\|^FAIL" $(CHECK_DIR)/rail-bad.log
	@echo "PASS the rail model failed four times the workload's current, as expected"

# Internal state that the ports cannot show, checked in bench runs on the RTL
# The checks are bound into the PEs, tap lines and sequencers, so the bench
# that the sign-off compiles stays free of references into the design.
STATE_DIR = $(CHECK_DIR)/state
STATE_SOURCES ?= model/cma_model.sv tb/cma_tb.sv tb/state/state_checks.sv
.PHONY: check-state check-state-bad

# One bench run with the checks bound in, printing all but the block lines
define state_run
	@$(call run_simulation,$(STATE_DIR)/$(1),cma_tb,$(CHECK_RTL) $(STATE_SOURCES),+test=$(1) $(2)) \
	  | grep -v "^\["; test "$$(cat $(STATE_DIR)/$(1)/simulation.status)" = 0 || { echo "FAIL the state check in run $(1)"; exit 1; }
endef

check-state:
	@rm -rf $(STATE_DIR)
	$(call state_run,core_reset,+reset_after_adaptation)
	$(call state_run,enable,)
	$(call state_run,overrun,)
	@echo "PASS the weights, coefficients, tap lines and stage pace kept to their rules in all three runs"

# Deliberate bugs in a copy of the RTL, each of which must fail its own check
STATE_BAD_DIR = $(CHECK_DIR)/state-bad
STATE_BAD_CASES = coefficient_no_reset tap_shift_first_read stage3_long_drain
STATE_BAD_RUN_coefficient_no_reset = core_reset
STATE_BAD_FAILURE_coefficient_no_reset = FAIL .*u_stage3\.u_pe1\.u_reset_check: coefficient c_i\[[01]\] is [0-9a-f]* just after
STATE_BAD_RUN_tap_shift_first_read = core_reset
STATE_BAD_FAILURE_tap_shift_first_read = FAIL .*u_stage2\.u_tap_line\.u_shift_check
STATE_BAD_RUN_stage3_long_drain = enable
STATE_BAD_FAILURE_stage3_long_drain = FAIL .*u_stage3\.u_seq\.u_pace_check
check-state-bad: $(STATE_BAD_CASES:%=check-state-bad-%)
	@echo "PASS the state check failed every deliberate bug, as expected"

check-state-bad-%: tests/cases/%.patch
	@rm -rf $(STATE_BAD_DIR)/$*
	@mkdir -p $(STATE_BAD_DIR)/$*
	@cp -r rtl $(STATE_BAD_DIR)/$*/
	@patch -s -p1 -d $(STATE_BAD_DIR)/$* < $<
	@echo "checking $(STATE_BAD_DIR)/$* in run $(STATE_BAD_RUN_$*)"
	@if $(call run_simulation,$(STATE_BAD_DIR)/$*,cma_tb,$(RTL_SOURCES:rtl/%=$(STATE_BAD_DIR)/$*/rtl/%) $(STATE_SOURCES),+test=$(STATE_BAD_RUN_$*)) \
	    > $(STATE_BAD_DIR)/$*/run.log 2>&1; then \
	  echo "FAIL the state check passed $*"; exit 1; \
	fi
	@grep -h "$(STATE_BAD_FAILURE_$*)" $(STATE_BAD_DIR)/$*/simulation.log | head -2
	@grep -q "$(STATE_BAD_FAILURE_$*)" $(STATE_BAD_DIR)/$*/simulation.log || { echo "FAIL the run of $* ended without the expected failure"; exit 1; }
	@echo "PASS the state check failed $*, as expected ($$(grep -c 'FAIL ' $(STATE_BAD_DIR)/$*/simulation.log) failed checks)"
