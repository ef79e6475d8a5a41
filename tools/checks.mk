# FLOORPLAN CHECK
CHECK_FLOORPLAN = FLOORPLAN_DEF=$(PART_DIR)/2_floorplan.def PART_CONFIG=flow/fdeq_part/config.mk \
	laypnr -exit -no_init scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad

check-floorplan: $(PART_DIR)/2_floorplan.def $(PART_DIR)/3_place.def
	PLACED_DEF=$(PART_DIR)/3_place.def $(CHECK_FLOORPLAN)

# The check must fail on a copy whose output bin and tap pins traded places.
check-floorplan-bad: $(PART_DIR)/2_floorplan.def $(PART_DIR)/3_place.def
	python3 tests/cases/swap_def_pins.py $(PART_DIR)/3_place.def $(PART_DIR)/3_place_swapped.def
	if PLACED_DEF=$(PART_DIR)/3_place_swapped.def $(CHECK_FLOORPLAN) > $(PART_DIR)/3_place_swapped.log 2>&1; then \
	  echo "error: the floorplan check passed a partition with misplaced pins"; exit 1; \
	fi
	grep '^FAIL' $(PART_DIR)/3_place_swapped.log
