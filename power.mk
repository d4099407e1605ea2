# Power breakdown of a signed-off level

POWER_SIGNOFF_DIR ?= $(METAL_SIGNOFF_DIR)
POWER_DB ?= $(METAL_FLOW_DIR)/final.odb
POWER_DIR ?= $(CHECK_DIR)/power-breakdown
POWER_BAD_DIR = $(POWER_DIR)/bad
POWER_CLOCKS := clk ring_clk
POWER_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SCRIPT = python3 scripts/power_breakdown.py
POWER_TABLES = $(POWER_DIR)/tables
.PHONY: power-breakdown power-breakdown-tables power-breakdown-bad power-breakdown-lp

# Clock network and netlist of the routed database, then the sign-off's
# layout timed again at the typical corner with every register's data held
# The tables are made again on each call and take no rule for their inputs,
# so that a breakdown never rebuilds the layout that it reads.
power-breakdown-tables:
	@rm -rf $(POWER_TABLES)
	@mkdir -p $(POWER_TABLES)
	@for file in $(POWER_DB) $(POWER_SIGNOFF_DIR)/report.json $(POWER_SIGNOFF_DIR)/power/instances.tsv; do \
	  test -f $$file || { echo "FAIL $$file does not exist"; exit 1; }; \
	done
	@echo "reading the clock network and netlist of $(POWER_DB)"
	@POWER_DB=$(POWER_DB) POWER_OUT=$(POWER_TABLES) POWER_CLOCKS="$(POWER_CLOCKS)" \
	  $(call run_layout,scripts/power_breakdown_db.tcl,$(POWER_TABLES)/database.log)
	@echo "timing the clock nets and held registers of $(POWER_SIGNOFF_DIR)"
	@POWER_SIGNOFF_DIR=$(POWER_SIGNOFF_DIR) POWER_LIB=$(POWER_LIB) POWER_OUT=$(POWER_TABLES) \
	  openroad -threads $(THREADS) -no_splash -exit scripts/power_breakdown_sta.tcl > $(POWER_TABLES)/timer.log 2>&1 \
	  || { tail -20 $(POWER_TABLES)/timer.log; exit 1; }
	@grep -h "^read\|measured" $(POWER_TABLES)/timer.log

# Breakdown by group, unit, clock rule, buffer, gate and enable register
POWER_RUN = $(POWER_SCRIPT) $(1) $(POWER_TABLES) --liberty $(POWER_LIB) --liberty $(1)/power/macro0.lib
power-breakdown: power-breakdown-tables
	@{ $(call POWER_RUN,$(POWER_SIGNOFF_DIR)); echo $$? > $(POWER_DIR)/breakdown.status; } \
	  | tee $(POWER_DIR)/breakdown.txt
	@test "$$(cat $(POWER_DIR)/breakdown.status)" = 0

# A power file cut short by its last 20,000 rows, which must fail
POWER_BAD_SIGNOFF = $(POWER_BAD_DIR)/signoff
power-breakdown-bad: power-breakdown-tables
	@rm -rf $(POWER_BAD_DIR)
	@mkdir -p $(POWER_BAD_SIGNOFF)/power
	@for entry in report.json activity; do ln -s $(abspath $(POWER_SIGNOFF_DIR))/$$entry $(POWER_BAD_SIGNOFF)/$$entry; done
	@ln -s $(abspath $(POWER_SIGNOFF_DIR))/power/macro0.lib $(POWER_BAD_SIGNOFF)/power/macro0.lib
	@rows=$$(wc -l < $(POWER_SIGNOFF_DIR)/power/instances.tsv); \
	  head -n $$((rows - 20000)) $(POWER_SIGNOFF_DIR)/power/instances.tsv > $(POWER_BAD_SIGNOFF)/power/instances.tsv; \
	  echo "kept $$((rows - 20000)) of $$rows lines of $(POWER_SIGNOFF_DIR)/power/instances.tsv"
	@if $(call POWER_RUN,$(POWER_BAD_SIGNOFF)) > $(POWER_BAD_DIR)/breakdown.txt 2>&1; then \
	  echo "FAIL the power breakdown passed a power file without its last rows"; exit 1; \
	fi
	@grep -h "^FAIL" $(POWER_BAD_DIR)/breakdown.txt | sort -u
	@grep -q "^FAIL the groups add up to" $(POWER_BAD_DIR)/breakdown.txt \
	  || { echo "FAIL the power breakdown ended before comparing its total"; exit 1; }
	@echo "PASS the power breakdown failed a power file without its last rows, as expected"

# The same on release 2.0
power-breakdown-lp:
	@$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF_DIR=$(LP_SIGNOFF_DIR) \
	  POWER_DB=$(LP_FINAL_DIR)/final.odb POWER_DIR=$(LP_DIR)/checks/power-breakdown
