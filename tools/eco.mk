# ECO
# The repaired database is written as 6_1_fill.odb of the flow variant
# ECO_VARIANT, where the flow's final report and GDS merge make its 6_final
# files. ECO_EXTRA_SDC names constraints read after the level's own, and
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) are passed on when given.

ifeq ($(ECO_VARIANT),base)
$(error ECO_VARIANT must not be base, whose results the ECO reads)
endif

# The router's own repair options: no logic rebuilt, no cell moved but the
# new and resized ones, and hold padded only where it misses.
ECO_REPAIR_ARGS := -skip_remap -skip_cell_moves -skip_placing_again
ECO_HOLD_ARGS := -hold_missed_only

PART_ECO_REPORT := $(PART_DIR)/orfs/reports/asap7/fdeq_part/$(ECO_VARIANT)/6_eco.tsv
TOP_ECO_REPORT := $(TOP_DIR)/orfs/reports/asap7/fdeq_top/$(ECO_VARIANT)/6_eco.tsv

.PHONY: eco-part eco-top

eco-part: $(PART_ECO_RESULTS)/6_final.gds
	@cat $(PART_ECO_REPORT)

eco-top: $(TOP_ECO_RESULTS)/6_final.gds
	@cat $(TOP_ECO_REPORT)

# One level: $(1) flow call, $(2) routed results, $(3) variant results,
# $(4) change report, $(5) log. The variant takes the routed SDC unchanged.
eco_level = rm -rf $(3) $(4) && mkdir -p $(3) && \
	cp $(2)/6_final.sdc $(3)/6_1_fill.sdc && cp $(2)/6_final.sdc $(3)/6_final.sdc && \
	($(1) FLOW_VARIANT=$(ECO_VARIANT) ECO_ODB=$(abspath $(2)/6_final.odb) ECO_SPEF=$(abspath $(2)/6_final.spef) \
	  ECO_EXTRA_SDC="$(abspath $(ECO_EXTRA_SDC))" $(foreach margin,ECO_SETUP_MARGIN ECO_HOLD_MARGIN,$(if $($(margin)),$(margin)=$($(margin)))) \
	  ECO_REPORT=$(abspath $(4)) ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run && \
	 $(1) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds) > $(5) 2>&1 || (tail -30 $(5); exit 1)

$(PART_ECO_RESULTS)/6_final.gds: $(PART_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.sdc $(PART_STAMPS)/eco.sha256
	$(call eco_level,$(ORFS_PART),$(PART_RESULTS),$(PART_ECO_RESULTS),$(PART_ECO_REPORT),$(PART_DIR)/eco.log)

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.sdc $(TOP_VIEWS) $(TOP_STAMPS)/eco.sha256
	$(call eco_level,$(ORFS_TOP),$(TOP_RESULTS),$(TOP_ECO_RESULTS),$(TOP_ECO_REPORT),$(TOP_DIR)/eco.log)

$(addprefix $(PART_ECO_RESULTS)/6_final.,odb def v spef sdc): | $(PART_ECO_RESULTS)/6_final.gds ;
$(addprefix $(TOP_ECO_RESULTS)/6_final.,odb def v spef sdc): | $(TOP_ECO_RESULTS)/6_final.gds ;
