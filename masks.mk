# Mask comparison of the releases

MASKS_DIR := build/masks
MASKS_THREADS ?= 4
PYTHON_EXE ?= python3
COMPARE_MASKS = $(PYTHON_EXE) scripts/compare_masks.py --top cma_top --threads $(MASKS_THREADS)

# Layers that a metal-only change may alter: Metal1 to Metal5 and Via1 to
# Via4. TopVia1 and TopMetal1 carry the supply grid and stay out.
MASKS_METALS := Metal1 Metal2 Metal3 Metal4 Metal5
MASKS_ALLOW := $(foreach metal,$(MASKS_METALS),$(metal).drawing $(metal).filler $(metal).pin $(metal).text) \
               Via1.drawing Via2.drawing Via3.drawing Via4.drawing

.PHONY: compare-masks compare-masks-bad

# Release 1.3 against release 1.2
compare-masks: $(SPARE_FLOW_DIR)/final.gds $(METAL_FLOW_DIR)/final.gds
	@mkdir -p $(MASKS_DIR)
	@echo "comparing the masks of $(METAL_FLOW_DIR)/final.gds with $(SPARE_FLOW_DIR)/final.gds"
	@{ $(COMPARE_MASKS) --allow "$(MASKS_ALLOW)" $^ 2>&1; echo $$? > $(MASKS_DIR)/masks-1.3.status; } \
	  | tee $(MASKS_DIR)/masks-1.3.txt
	@test "$$(cat $(MASKS_DIR)/masks-1.3.status)" = 0

# Release 1.2 against release 1.1, which must fail
# Release 1.2 added spare cells, so at least Activ and GatPoly must be named.
# Only status 1 counts, because status 2 means the comparison did not run.
compare-masks-bad: $(ECO_FLOW_DIR)/final.gds $(SPARE_FLOW_DIR)/final.gds
	@mkdir -p $(MASKS_DIR)
	@echo "comparing the masks of $(SPARE_FLOW_DIR)/final.gds with $(ECO_FLOW_DIR)/final.gds"
	@$(COMPARE_MASKS) --allow "$(MASKS_ALLOW)" $^ > $(MASKS_DIR)/masks-1.2-bad.txt 2>&1; \
	  echo $$? > $(MASKS_DIR)/masks-1.2-bad.status
	@grep -h "^differing\|^FAIL" $(MASKS_DIR)/masks-1.2-bad.txt || true
	@status=$$(cat $(MASKS_DIR)/masks-1.2-bad.status); \
	  test $$status = 1 || { echo "FAIL the comparison of release 1.1 with release 1.2 ended with status $$status"; exit 1; }
	@grep -q "^FAIL base layers differ: .*Activ.drawing 1/0.*GatPoly.drawing 5/0" $(MASKS_DIR)/masks-1.2-bad.txt \
	  || { echo "FAIL the comparison of release 1.1 with release 1.2 did not name Activ and GatPoly"; exit 1; }
	@echo "PASS the comparison of release 1.1 with release 1.2 failed on base layers, as expected"
