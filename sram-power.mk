# SRAM access power against the macro data sheet

SRAM_POWER_DIR = $(CHECK_DIR)/sram-power
SRAM_POWER_SIGNOFF ?= $(EM_SIGNOFF_DIR)
SRAM_INSTANCES := 12
SRAM_CONFIG ?= signoff/cma_top.common.toml
SRAM_ACCESS = python3 scripts/sram_access.py
.PHONY: sram-power sram-power-bad

# Access rate and added power of each macro in the sign-off's power window
sram-power:
	@mkdir -p $(SRAM_POWER_DIR)
	@$(SRAM_ACCESS) $(SRAM_POWER_SIGNOFF) --instances $(SRAM_INSTANCES) --config $(SRAM_CONFIG) > $(SRAM_POWER_DIR)/sram-power.txt; \
	  status=$$?; cat $(SRAM_POWER_DIR)/sram-power.txt; exit $$status

# Damaged copies of the sign-off's files, each of which must fail
SRAM_BAD_DIR = $(SRAM_POWER_DIR)/bad
SRAM_BAD_CASES := missing garbled short fraction low

# One macro's enable left out of the activity
SRAM_DAMAGE_missing = sed -i '/u_stage2\.u_bank_b_lo\.u_macro\.A_MEN)/d' activity/activity.tcl
SRAM_FAILURE_missing = FAIL u_stage2.u_bank_b_lo.u_macro.A_MEN has no activity

# One line of the activity that no longer reads
SRAM_DAMAGE_garbled = sed -i '1000s/ {/ /' activity/activity.tcl
SRAM_FAILURE_garbled = FAIL .*activity.tcl:1000: unparsed line

# One macro left out of the power report
SRAM_DAMAGE_short = sed -i '/^u_stage1\.u_bank_a_hi\.u_macro\t/d' power/instances.tsv
SRAM_FAILURE_short = FAIL 11 instances of

# One macro's enable high for part of a cycle
SRAM_DAMAGE_fraction = sed -i 's/\(u_stage1\.u_bank_a_hi\.u_macro\.A_MEN)" {[^ ]*\) 0\.0199219}/\1 0.0199300}/' activity/activity.tcl
SRAM_FAILURE_fraction = FAIL u_stage1.u_bank_a_hi.u_macro.A_MEN: .* not a whole number

# A configured figure below the worst macro's
SRAM_DAMAGE_low = sed 's/^macro_mw\.RM_IHPSG13_1P_256x48_c2_bm_bist = .*/macro_mw.RM_IHPSG13_1P_256x48_c2_bm_bist = 0.1/' \
  $(CURDIR)/$(SRAM_CONFIG) > config.toml
SRAM_FAILURE_low = FAIL .* adds 0.1 mW to each macro, below the worst

sram-power-bad: $(SRAM_BAD_CASES:%=sram-power-bad-%)
	@echo "PASS the access measurement failed every damaged input, as expected"

sram-power-bad-%:
	@rm -rf $(SRAM_BAD_DIR)/$*
	@mkdir -p $(SRAM_BAD_DIR)/$*/activity $(SRAM_BAD_DIR)/$*/power
	@cp $(addprefix $(SRAM_POWER_SIGNOFF)/activity/,activity.tcl run.log run.log.cmd) $(SRAM_BAD_DIR)/$*/activity/
	@cp $(SRAM_POWER_SIGNOFF)/power/instances.tsv $(SRAM_BAD_DIR)/$*/power/
	@cp $(SRAM_CONFIG) $(SRAM_BAD_DIR)/$*/config.toml
	@cd $(SRAM_BAD_DIR)/$* && $(SRAM_DAMAGE_$*)
	@echo "measuring the $* input in $(SRAM_BAD_DIR)/$*"
	@if $(SRAM_ACCESS) $(SRAM_BAD_DIR)/$* --instances $(SRAM_INSTANCES) --config $(SRAM_BAD_DIR)/$*/config.toml > $(SRAM_BAD_DIR)/$*/run.log 2>&1; then \
	  echo "FAIL the access measurement passed the $* input"; exit 1; \
	fi
	@grep -h "^FAIL" $(SRAM_BAD_DIR)/$*/run.log
	@grep -q "$(SRAM_FAILURE_$*)" $(SRAM_BAD_DIR)/$*/run.log || { echo "FAIL the $* input failed for another reason"; exit 1; }
	@echo "PASS the access measurement failed the $* input, as expected"
