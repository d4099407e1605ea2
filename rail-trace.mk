# Trace of a Metal1 rail piece in the IR solver's network (runs/rail-01.rst)
# The supply network of a level's routed DEF is written as the solver builds
# it, then solved with the sign-off's instance powers three times: as the
# sign-off solved it, with the terminal links of RAIL_UNLINK taken out, and
# with the links of every cell taken out. The solve needs numpy and scipy,
# which pip installs into a virtual environment in the build folder.
RAIL_TRACE_DIR := build/rail-trace
RAIL_TRACE_PYTHON := $(RAIL_TRACE_DIR)/venv/bin/python
RAIL_LEVEL ?= cma_top_metal
RAIL_NET ?= VDD
RAIL_PIECES ?= 958.97:959.23:801.36
RAIL_UNLINK ?= spare_g53_sdfrbp
RAIL_DEF_cma_top := $(LAYOUT_DIR)/final.def
RAIL_DEF_cma_top_eco := $(ECO_FLOW_DIR)/final.def
RAIL_DEF_cma_top_spare := $(SPARE_FLOW_DIR)/final.def
RAIL_DEF_cma_top_metal := $(METAL_FLOW_DIR)/final.def
RAIL_SPICE = $(RAIL_TRACE_DIR)/$(RAIL_LEVEL)_$(RAIL_NET).sp
RAIL_SOLVE = OMP_NUM_THREADS=$(THREADS) $(RAIL_TRACE_PYTHON) scripts/solve_rail_links.py $(RAIL_SPICE) \
             build/signoff/$(RAIL_LEVEL)/ir $(RAIL_NET) $(RAIL_PIECES:%=--probe %)

$(RAIL_TRACE_PYTHON):
	python3 -m venv $(RAIL_TRACE_DIR)/venv
	$(RAIL_TRACE_DIR)/venv/bin/pip install --quiet numpy scipy

.PHONY: rail-trace
rail-trace: $(RAIL_TRACE_PYTHON) $(RAIL_DEF_$(RAIL_LEVEL))
	@test -d build/signoff/$(RAIL_LEVEL)/ir || { echo "FAIL no IR results of the sign-off of $(RAIL_LEVEL)"; exit 1; }
	@NETWORK_DEF=$(RAIL_DEF_$(RAIL_LEVEL)) NETWORK_NET=$(RAIL_NET) NETWORK_SPICE=$(RAIL_SPICE) \
	  openroad -no_splash -threads 1 -exit scripts/dump_supply_network.tcl > $(RAIL_SPICE:.sp=.log) 2>&1 \
	  || { tail -5 $(RAIL_SPICE:.sp=.log); exit 1; }
	@{ echo "== $(RAIL_LEVEL) $(RAIL_NET), as the sign-off solved it"; $(RAIL_SOLVE) && \
	   echo "== $(RAIL_LEVEL) $(RAIL_NET), the links of $(RAIL_UNLINK) taken out"; $(RAIL_SOLVE) --unlink '$(RAIL_UNLINK)' && \
	   echo "== $(RAIL_LEVEL) $(RAIL_NET), the links of every cell taken out"; $(RAIL_SOLVE) --unlink '*'; \
	   echo $$? > $(RAIL_TRACE_DIR)/$(RAIL_LEVEL)_$(RAIL_NET).status; } | tee $(RAIL_TRACE_DIR)/$(RAIL_LEVEL)_$(RAIL_NET).txt
	@test "$$(cat $(RAIL_TRACE_DIR)/$(RAIL_LEVEL)_$(RAIL_NET).status)" = 0
