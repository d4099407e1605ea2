# Tool commands

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck
THREADS ?= 4

# Synthesis of $(SYN_TOP) from $(RTL_SOURCES) under $(SYN_SDC): $(call run_synthesis,folder,units)
# With units at 1 every module is kept apart, for a report of area by unit.
define run_synthesis
	@rm -rf $(1)/stages
	@mkdir -p $(1)
	@echo "synthesizing $(SYN_TOP) into $(1)"
	@SYNTH_TOP=$(SYN_TOP) SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(SYN_SDC) \
	SYNTH_DIR=$(1) SYNTH_UNITS=$(2) SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
endef

# A layout script: $(call run_layout,script,log)
run_layout = $(LAYOUT) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Equivalence job: $(call run_equivalence,folder,netlist,constants)
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so the job runs in the resolved folder with its inputs one below.
# An x in the RTL may take any value only where the reference's findings
# name one; otherwise the netlist must agree whatever an x holds.
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIVALENCE_LIBS = '$(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', \
                   '$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib'
define run_equivalence
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@cp $(SYN_DIR)/$(SYN_TOP).ref.v $(SYN_DIR)/$(SYN_TOP).ref.v.boxes $(1)/in/
	@cp $(2) $(1)/in/candidate.v
	@cp -r $(SYN_DIR)/stages $(1)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/$(SYN_TOP).ref.v', 'in/$(SYN_TOP).ref.v.boxes']" \
	  "  - ['in/candidate.v', 'in/$(SYN_TOP).ref.v.boxes']" \
	  "verilog_design1_top: '$(SYN_TOP)'" \
	  "verilog_design2_top: '$(SYN_TOP)'" \
	  "liberty_files: [$(EQUIVALENCE_LIBS)]" \
	  "mode: replace" \
	  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(SYN_DIR)/$(SYN_TOP).ref.findings && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'ring_clk']" \
	  "control_rule: off" \
	  "$(3)" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: 'report.json'" \
	  "log_file: 'equivalence.log'" > $(1)/job.yaml
	@echo "proving $(2) against the RTL"
	@cd $$(readlink -f $(1)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" run.log; exit $$status
endef

# Settings of the proof of a gated netlist against its ungated reference
# Each clock gate must stand for the enable that it replaces. The proof
# starts from both resets, because from an arbitrary power-up the gates'
# latches leave it undecided. The gates of registers with a reset are also
# open in reset, so an edge at which a reset ends is taken as a reset edge.
# The reset synchronizers release both resets one clock-to-output after an
# edge, and the tester releases them between edges in test mode.
GATED_EQUIVALENCE_SETTINGS := constants: {scan_en: 0}" "clock_gates: as_enables" "reset: {rst_n: 0, ring_rst_n: 0}" "reset_cycles: 4" "race: hold

# A proof that found a difference, and the cells it suspects: $(call ...,folder)
equivalence_difference = grep -qE '"exit_code": *1,' $(1)/report.json
equivalence_suspects = grep -h "diagnosis: suspect" $(1)/run.log | head -3 | sed 's/.*diagnosis: //'

# The four tools of the flow must be installed
.PHONY: tools-check
tools-check:
	@for program in $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE); do \
	  command -v $$program > /dev/null || { echo "FAIL: $$program is not installed"; exit 1; }; \
	  echo "found $$program"; \
	done

# Simulation: $(call run_simulation,folder,bench top,sources,plusargs)
# Four states, with the kit's cell and SRAM models and no specify blocks, so
# the same line runs the RTL and a netlist. It is one shell command that
# keeps the log in the folder and ends with the simulator's status, which is
# 1 after an $error, so a recipe can test it.
SIMULATION_MODELS = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
run_simulation = ( mkdir -p $(1) && echo "simulating $(2) in $(1)" && \
  { $(SIMULATOR) sim --top $(2) --seed 1 --threads $(THREADS) -nospecify +define+FUNCTIONAL \
    $(SIMULATION_MODELS) $(3) $(4) 2>&1; echo $$? > $(1)/simulation.status; } | tee $(1)/simulation.log && \
  test "$$(cat $(1)/simulation.status)" = 0 )

# Router settings that the layout stages source after reading a stage
export LAYOUT_HOOKS := tools/layout_hooks.tcl
