# Checks of the spare cells of release 1.3

METAL_SPARE_DEF := $(METAL_FLOW_DIR)/final.def
METAL_SPARE_LIST := $(METAL_FLOW_DIR)/spares.txt
METAL_CHECK_DIR := $(METAL_DIR)/checks
METAL_BAD_DIR = $(METAL_CHECK_DIR)/bad
.PHONY: check-spare-metal check-spare-metal-bad

# Unused spares and ties as in release 1.2, used spares and tie pins as the
# list of release 1.3 names them
check-spare-metal: $(METAL_SPARE_DEF) $(METAL_SPARE_LIST)
	@mkdir -p $(METAL_CHECK_DIR)
	@echo "checking the spare cells of $(METAL_SPARE_DEF) with $(METAL_SPARE_LIST)"
	@{ $(CHECK_SPARE_REACH) $(METAL_SPARE_DEF) $(SPARE_LEF) $(METAL_SPARE_LIST) 2>&1; echo $$? > $(METAL_CHECK_DIR)/reach.status; } \
	  | tee $(METAL_CHECK_DIR)/reach.log
	@test "$$(cat $(METAL_CHECK_DIR)/reach.status)" = 0

# The list with one used spare left unmarked and without its pin lines,
# which must fail on that spare
UNLISTED_SPARE = $$(awk '/^unmarking used spare/ { print $$4 }' $(METAL_BAD_DIR)/unlisted_used_spare.log)
check-spare-metal-bad: $(METAL_SPARE_DEF) $(METAL_SPARE_LIST)
	@mkdir -p $(METAL_BAD_DIR)
	@python3 tests/cases/unlisted_used_spare.py $(METAL_SPARE_LIST) $(METAL_BAD_DIR)/unlisted_used_spare.txt \
	  > $(METAL_BAD_DIR)/unlisted_used_spare.log || { cat $(METAL_BAD_DIR)/unlisted_used_spare.log; exit 1; }
	@cat $(METAL_BAD_DIR)/unlisted_used_spare.log
	$(call expect_failure,$(CHECK_SPARE_REACH) $(METAL_SPARE_DEF) $(SPARE_LEF) $(METAL_BAD_DIR)/unlisted_used_spare.txt,\
	  $(METAL_BAD_DIR)/reach_unlisted.log,spare [a-z]* $(UNLISTED_SPARE)/[^ ]* is on,\
	  spare check with a used spare that the list does not name)
