# ADDED CELLS
# The top's own cells of one database by class, region and net group. The
# stem of the database names the tables, as in 6_final_regions.tsv.
ADDED_CELLS_DIR ?= $(BUILD)/added_cells
TOP_ODB ?= $(TOP_CLOSURE_RESULTS)/6_final.odb
ADDED_CELLS_SYNTH ?= $(TOP_DIR)/synth/fdeq_top.v
ADDED_CELLS_THREADS ?= $(NUM_CORES)
ADDED_CELLS_EXPECT ?=
ADDED_CELLS_GLOBAL_PLACEMENT ?= 0

# $(1) database, $(2) stem of the tables and the log, $(3) expected count.
added_cells_session = ADDED_CELLS_DB=$(1) ADDED_CELLS_NETLIST=$(ADDED_CELLS_SYNTH) \
	ADDED_CELLS_REGIONS=$(2)_regions.tsv ADDED_CELLS_GROUPS=$(2)_groups.tsv \
	ADDED_CELLS_EXPECT=$(3) ADDED_CELLS_GLOBAL_PLACEMENT=$(ADDED_CELLS_GLOBAL_PLACEMENT) \
	laypnr -exit -no_init -threads $(ADDED_CELLS_THREADS) scripts/added_cells.tcl > $(2).log 2>&1

ADDED_CELLS_STEM = $(ADDED_CELLS_DIR)/$(basename $(notdir $(TOP_ODB)))

.PHONY: added-cells added-cells-bad

added-cells:
	mkdir -p $(ADDED_CELLS_DIR)
	$(call added_cells_session,$(abspath $(TOP_ODB)),$(ADDED_CELLS_STEM),$(ADDED_CELLS_EXPECT)) || (tail -5 $(ADDED_CELLS_STEM).log; exit 1)
	@grep -E '^(left out|own cells):' $(ADDED_CELLS_STEM).log
	@cat $(ADDED_CELLS_STEM)_regions.tsv

# The count must stop with an error on a database that lacks u_part3 and
# on a total that differs from the one expected.
ADDED_CELLS_BAD_DIR := $(ADDED_CELLS_DIR)/bad

added-cells-bad:
	mkdir -p $(ADDED_CELLS_BAD_DIR)
	ADDED_CELLS_SOURCE_DB=$(abspath $(TOP_ODB)) ADDED_CELLS_REMOVED=u_part3 ADDED_CELLS_BAD_DB=$(ADDED_CELLS_BAD_DIR)/no_part3.odb \
	laypnr -exit -no_init -threads $(ADDED_CELLS_THREADS) tests/cases/remove_partition.tcl > $(ADDED_CELLS_BAD_DIR)/remove_partition.log 2>&1
	if $(call added_cells_session,$(ADDED_CELLS_BAD_DIR)/no_part3.odb,$(ADDED_CELLS_BAD_DIR)/no_part3,); then \
	  echo "error: the count passed on a database without u_part3"; exit 1; \
	fi
	grep -F 'error: partition u_part4 stands in slot 3, where u_part3 belongs' $(ADDED_CELLS_BAD_DIR)/no_part3.log
	if $(call added_cells_session,$(abspath $(TOP_ODB)),$(ADDED_CELLS_BAD_DIR)/wrong_total,1); then \
	  echo "error: the count passed with a total of 1 expected"; exit 1; \
	fi
	grep -E '^error: the database holds [0-9]+ of the top.s own cells, 1 were expected' $(ADDED_CELLS_BAD_DIR)/wrong_total.log
