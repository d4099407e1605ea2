# Release 2.0: enable registers of release 1.3 behind clock gates

LP_DIR := build/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := eco/lp/rtl.patch
LP_RTL_SOURCES := $(RTL_SOURCES:%=$(LP_SRC)/%)
LP_SYN_DIR := $(LP_DIR)/syn
LP_SYN_NETLIST := $(LP_SYN_DIR)/$(SYN_TOP).synth.v

.PHONY: lp-sources lp-synth equivalence-lp-rtl equivalence-lp-rtl-bad

# Twice-patched copy with the clock gating patch on top
# The model and testbench are those of release 1.3, unchanged.
lp-sources: $(LP_SRC)/applied
$(LP_DIR)/sources.inputs: FORCE
	$(call content_stamp,$(ECO_FROZEN) $(ECO_PATCHES) $(METAL_PATCHES) $(LP_PATCHES))
$(LP_SRC)/applied: $(LP_DIR)/sources.inputs
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp --parents $(ECO_FROZEN) $(LP_SRC)/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(LP_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; \
	done
	@touch $@
$(LP_RTL_SOURCES): $(LP_SRC)/applied ;

# Synthesis of the gated RTL, which the release 2.0 layout starts from
lp-synth: $(LP_SYN_NETLIST)
$(LP_SYN_DIR)/synth.inputs: FORCE | $(LP_SRC)/applied
	$(call content_stamp,$(LP_RTL_SOURCES) $(FLOW_CONSTRAINTS) tools/synth.tcl tools/tools.mk)
$(LP_SYN_NETLIST): RTL_SOURCES := $(LP_RTL_SOURCES)
$(LP_SYN_NETLIST): $(LP_SYN_DIR)/synth.inputs
	$(call run_synthesis,$(LP_SYN_DIR),0)

# Gated synthesis against the twice-patched RTL, in functional mode
# The checker takes the RTL only as the reference, so the gated side is its
# synthesis. Each new clock gate must stand for the enable that it replaces.
LP_EQUIVALENCE_SETTINGS := $(GATED_EQUIVALENCE_SETTINGS)
equivalence-lp-rtl: SYN_DIR := $(METAL_SYN_DIR)
equivalence-lp-rtl: $(LP_SYN_NETLIST) $(METAL_SYN_NETLIST)
	$(call run_equivalence,$(LP_DIR)/equivalence,$<,$(LP_EQUIVALENCE_SETTINGS))

# The same proof with the ring shift register gated by the ring data in place
# of the shift command, which must find a difference
LP_BAD_DIR := $(LP_DIR)/bad
LP_BAD_SRC := $(LP_BAD_DIR)/src
LP_BAD_PATCH := tests/cases/lp_shift_gate_wrong_enable.patch
LP_BAD_RTL_SOURCES := $(RTL_SOURCES:%=$(LP_BAD_SRC)/%)
LP_BAD_NETLIST := $(LP_BAD_DIR)/syn/$(SYN_TOP).synth.v

$(LP_BAD_DIR)/sources.inputs: FORCE | $(LP_SRC)/applied
	$(call content_stamp,$(LP_RTL_SOURCES) $(LP_BAD_PATCH))
$(LP_BAD_SRC)/applied: $(LP_BAD_DIR)/sources.inputs
	@rm -rf $(LP_BAD_SRC)
	@mkdir -p $(LP_BAD_SRC)
	@cp -r $(LP_SRC)/rtl $(LP_BAD_SRC)/
	@echo "applying $(LP_BAD_PATCH)"
	@patch -s -p1 -d $(LP_BAD_SRC) < $(LP_BAD_PATCH)
	@touch $@

$(LP_BAD_NETLIST): RTL_SOURCES := $(LP_BAD_RTL_SOURCES)
$(LP_BAD_NETLIST): $(LP_BAD_SRC)/applied
	$(call run_synthesis,$(LP_BAD_DIR)/syn,0)

.PHONY: lp-rtl-bad-proof
lp-rtl-bad-proof: SYN_DIR := $(METAL_SYN_DIR)
lp-rtl-bad-proof:
	$(call run_equivalence,$(LP_BAD_DIR)/equivalence,$(LP_BAD_NETLIST),$(LP_EQUIVALENCE_SETTINGS))

equivalence-lp-rtl-bad: $(LP_BAD_NETLIST) $(METAL_SYN_NETLIST)
	@rm -rf $(LP_BAD_DIR)/equivalence
	@if $(MAKE) --no-print-directory lp-rtl-bad-proof > $(LP_BAD_DIR)/proof.log 2>&1; then \
	  cat $(LP_BAD_DIR)/proof.log; echo "FAIL the proof passed a clock gate with the wrong enable"; exit 1; \
	fi
	@cat $(LP_BAD_DIR)/proof.log
	@$(call equivalence_difference,$(LP_BAD_DIR)/equivalence) \
	  || { echo "FAIL the proof of the wrong enable ended without a difference"; exit 1; }
	@$(call equivalence_suspects,$(LP_BAD_DIR)/equivalence)
	@echo "PASS the proof found the clock gate with the wrong enable, as expected"
