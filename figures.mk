# Clock, supply-tap and power figures of the routed block

FIGURES_DIR = $(CHECK_DIR)/figures
FIGURES_BAD_DIR = $(FIGURES_DIR)/bad
FIGURES_SIGNOFF ?= build/signoff/cma_top
FIGURES_CORNERS := slow fast
.PHONY: figures figures-clocks figures-taps figures-power \
        figures-bad figures-clocks-bad figures-taps-bad figures-power-bad

# Corners, each read in a session of its own
corner_name_slow := slow_1p08V_125C
corner_name_fast := fast_1p32V_m40C
corner_volts_slow := 1.08
corner_volts_fast := 1.32
# The libraries and parasitics are those of the views, which are the
# sign-off's, so that these figures agree with the timing models.
PLATFORM_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
corner_libs_slow := $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(PLATFORM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
corner_libs_fast := $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(PLATFORM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
figures_lefs := $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
                $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# Inputs of a corner: $(call corner_inputs,corner)
corner_inputs = FIGURES_CORNER_NAME=$(corner_name_$(1)) FIGURES_LIBS="$(corner_libs_$(1))" \
  FIGURES_SDC=$(VIEW_SDC) FIGURES_SPEF=$(VIEW_DIR)/cma_top_$(corner_name_$(1)).spef \
  FIGURES_SIGNOFF_REPORT=$(FIGURES_SIGNOFF)/report.json

# Run a figure script, printing its progress: $(call run_figures,command,name)
# The script writes NAME.txt, and NAME.log keeps the tool's notes too, which
# the terminal is spared.
define run_figures
	@mkdir -p $(FIGURES_DIR)
	@rm -f $(FIGURES_DIR)/$(strip $(2)).txt $(FIGURES_DIR)/$(strip $(2)).log
	@{ $(1) 2>&1; echo $$? > $(FIGURES_DIR)/$(strip $(2)).status; } | tee $(FIGURES_DIR)/$(strip $(2)).log | { grep -v '^\[INFO' || true; }
	@test "$$(cat $(FIGURES_DIR)/$(strip $(2)).status)" = 0
endef

figures: figures-clocks figures-taps figures-power
	@echo "figures written to $(FIGURES_DIR)"

# Insertion delay and skew of both clocks
FIGURES_CLOCKS = $(LAYOUT) -threads $(THREADS) -no_splash -exit scripts/clock_figures.tcl
figures-clocks: $(FIGURES_CORNERS:%=figures-clocks-%)
.PHONY: $(FIGURES_CORNERS:%=figures-clocks-%)
$(FIGURES_CORNERS:%=figures-clocks-%): figures-clocks-%:
	@echo "measuring the clocks at the $* corner"
	$(call run_figures,$(call corner_inputs,$*) FIGURES_DB=$(LAYOUT_DIR)/final.odb \
	  FIGURES_REPORT=$(FIGURES_DIR)/clocks_$*.txt $(FIGURES_CLOCKS),clocks_$*)

# Current of each supply tap in the sign-off's IR solution
FIGURES_TAPS = python3 scripts/tap_currents.py $(FLOW_DIR)/power_sources.toml
figures-taps:
	@echo "measuring the supply taps"
	$(call run_figures,$(FIGURES_TAPS) $(FIGURES_SIGNOFF)/ir $(FIGURES_SIGNOFF)/report.json $(LAYOUT_DIR)/final.def \
	  $(FIGURES_DIR)/taps.txt,taps)

# Leakage and peak power at both corners, with the workload's activity
# OpenROAD runs this script, because the activity file sets each pin through
# a command of OpenROAD's timer that the layout tool lacks.
FIGURES_POWER = openroad -threads $(THREADS) -no_splash -exit scripts/power_figures.tcl
figures-power: $(FIGURES_CORNERS:%=figures-power-%)
.PHONY: $(FIGURES_CORNERS:%=figures-power-%)
$(FIGURES_CORNERS:%=figures-power-%): figures-power-%:
	@echo "measuring the power at the $* corner"
	$(call run_figures,$(call corner_inputs,$*) FIGURES_LEFS="$(figures_lefs)" FIGURES_DEF=$(LAYOUT_DIR)/final.def \
	  FIGURES_VOLTS=$(corner_volts_$*) FIGURES_ACTIVITY=$(FIGURES_SIGNOFF)/activity/activity.tcl \
	  FIGURES_REPORT=$(FIGURES_DIR)/power_$*.txt $(FIGURES_POWER),power_$*)

# Each script on a bad input, which must fail
figures-bad: figures-clocks-bad figures-taps-bad figures-power-bad
	@echo "PASS every figure script failed on its bad input, as expected"

# Expect a failure: $(call expect_failure,command,log,pattern,what)
define expect_failure
	@mkdir -p $(FIGURES_BAD_DIR)
	@rm -f $(strip $(2))
	@echo "running the $(strip $(4))"
	@if $(1) > $(strip $(2)) 2>&1; then echo "FAIL the $(strip $(4)) passed"; exit 1; fi
	@grep -h "^FAIL" $(strip $(2))
	@grep -q "^FAIL $(strip $(3))" $(strip $(2)) || { echo "FAIL the $(strip $(4)) ended before its verdict"; exit 1; }
	@echo "PASS the $(strip $(4)) failed, as expected"
endef

# A SPEF cut after half of its nets, and ring_clk on no port
BAD_SPEF = $(FIGURES_BAD_DIR)/half_slow.spef
figures-clocks-bad:
	@mkdir -p $(FIGURES_BAD_DIR)
	@echo "cutting $(VIEW_DIR)/cma_top_slow_1p08V_125C.spef after half of its nets"
	@nets=$$(grep -c '^\*D_NET' $(VIEW_DIR)/cma_top_slow_1p08V_125C.spef); \
	  awk -v keep=$$((nets / 2)) '/^\*D_NET/ && ++count > keep { exit } { print }' $(VIEW_DIR)/cma_top_slow_1p08V_125C.spef > $(BAD_SPEF)
	$(call expect_failure,$(call corner_inputs,slow) FIGURES_SPEF=$(BAD_SPEF) FIGURES_DB=$(LAYOUT_DIR)/final.odb \
	  FIGURES_REPORT=$(FIGURES_BAD_DIR)/clocks_half_spef.txt $(FIGURES_CLOCKS),$(FIGURES_BAD_DIR)/clocks_half_spef.log,\
	  .* clock nets lack parasitics,clock figures on a SPEF without the clock nets)
	$(call expect_failure,$(call corner_inputs,slow) FIGURES_SDC=tests/cases/virtual_ring_clock.func.sdc \
	  FIGURES_DB=$(LAYOUT_DIR)/final.odb FIGURES_REPORT=$(FIGURES_BAD_DIR)/clocks_virtual_ring.txt $(FIGURES_CLOCKS),\
	  $(FIGURES_BAD_DIR)/clocks_virtual_ring.log,clock ring_clk has no register sinks,clock figures without ring_clk)

# A current file with the segments of one VDD tap taken out
BAD_IR = $(FIGURES_BAD_DIR)/ir
figures-taps-bad:
	@rm -rf $(BAD_IR)
	@mkdir -p $(BAD_IR)
	@python3 tests/cases/drop_tap.py $(FLOW_DIR)/power_sources.toml VDD 2 $(FIGURES_SIGNOFF)/ir/VDD.current.csv $(BAD_IR)/VDD.current.csv
	@for file in VDD.tcl VSS.tcl VSS.current.csv; do ln -s $(abspath $(FIGURES_SIGNOFF)/ir)/$$file $(BAD_IR)/$$file; done
	$(call expect_failure,$(FIGURES_TAPS) $(BAD_IR) $(FIGURES_SIGNOFF)/report.json $(LAYOUT_DIR)/final.def \
	  $(FIGURES_BAD_DIR)/taps.txt,$(FIGURES_BAD_DIR)/taps.log,VDD tap 2 .* has no segment leaving it,tap currents without one tap)

# An activity file that annotates nothing, made from the workload's own
BAD_ACTIVITY = $(FIGURES_BAD_DIR)/no_activity.tcl
figures-power-bad:
	@mkdir -p $(FIGURES_BAD_DIR)
	@grep -v '^set "::so::activity(' $(FIGURES_SIGNOFF)/activity/activity.tcl > $(BAD_ACTIVITY)
	@echo "kept $$(wc -l < $(BAD_ACTIVITY)) lines of $(FIGURES_SIGNOFF)/activity/activity.tcl, without its pins"
	$(call expect_failure,$(call corner_inputs,slow) FIGURES_LEFS="$(figures_lefs)" FIGURES_DEF=$(LAYOUT_DIR)/final.def \
	  FIGURES_VOLTS=$(corner_volts_slow) FIGURES_ACTIVITY=$(BAD_ACTIVITY) FIGURES_REPORT=$(FIGURES_BAD_DIR)/power.txt \
	  $(FIGURES_POWER),$(FIGURES_BAD_DIR)/power.log,.* nets .* have no activity from,power figures with an empty activity file)
