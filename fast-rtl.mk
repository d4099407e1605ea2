# Release 3.0: the release 2.0 function at 160 MHz

FAST_DIR := build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_TB_PATCHES := eco/fast/tb.patch
FAST_RTL_SOURCES := $(RTL_SOURCES:%=$(FAST_SRC)/%)
FAST_BENCH_SOURCES := $(FAST_SRC)/model/cma_model.sv $(FAST_SRC)/tb/cma_tb.sv
FAST_SYN_DIR := $(FAST_DIR)/syn
FAST_SYN_NETLIST := $(FAST_SYN_DIR)/$(SYN_TOP).synth.v
FAST_SDC := constraints/cma_top_fast.func.sdc
FAST_CONSTRAINTS := $(FAST_SDC) constraints/cma_top_fast.ports.sdc

.PHONY: fast-sources fast-synth

# Copy of release 2.0 with the testbench runs of release 3.0
# The RTL and model are those of release 2.0, unchanged.
fast-sources: $(FAST_SRC)/applied
$(FAST_DIR)/sources.inputs: FORCE | $(LP_SRC)/applied
	$(call content_stamp,$(LP_RTL_SOURCES) $(LP_SRC)/model/cma_model.sv $(LP_SRC)/tb/cma_tb.sv $(FAST_TB_PATCHES))
$(FAST_SRC)/applied: $(FAST_DIR)/sources.inputs
	@rm -rf $(FAST_SRC)
	@mkdir -p $(FAST_SRC)
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/model $(LP_SRC)/tb $(FAST_SRC)/
	@for patch in $(FAST_TB_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 -d $(FAST_SRC) < $$patch || exit 1; \
	done
	@touch $@
$(FAST_RTL_SOURCES) $(FAST_BENCH_SOURCES): $(FAST_SRC)/applied ;

# Synthesis of the release 2.0 RTL at 6.25 ns
fast-synth: $(FAST_SYN_NETLIST)
$(FAST_SYN_DIR)/synth.inputs: FORCE | $(FAST_SRC)/applied
	$(call content_stamp,$(FAST_RTL_SOURCES) $(FAST_CONSTRAINTS) tools/synth.tcl tools/tools.mk)
$(FAST_SYN_NETLIST): RTL_SOURCES := $(FAST_RTL_SOURCES)
$(FAST_SYN_NETLIST): SYN_SDC := $(FAST_SDC)
$(FAST_SYN_NETLIST): $(FAST_SYN_DIR)/synth.inputs
	$(call run_synthesis,$(FAST_SYN_DIR),0)
