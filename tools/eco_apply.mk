# FUNCTIONAL ECO OF THE TOP
# The patch FUNCTIONAL_ECO_PATCH is applied to the routed top in
# FUNCTIONAL_ECO_BASE, and the result is written as 6_1_fill.odb of the flow
# variant fabric_reset under FUNCTIONAL_ECO_DIR, where the flow's final
# report and GDS merge make its 6_final files.
FUNCTIONAL_ECO_VARIANT := fabric_reset
FUNCTIONAL_ECO_BASE ?= $(TOP_ECO_RESULTS)
ECO_PATCH_DIR ?= $(BUILD)/eco_patch
FUNCTIONAL_ECO_PATCH ?= $(ECO_PATCH_DIR)/patch.json
FUNCTIONAL_ECO_DIR ?= $(TOP_DIR)/functional_eco
FUNCTIONAL_ECO_RESULTS = $(call functional_eco_results,$(FUNCTIONAL_ECO_DIR))
FUNCTIONAL_ECO_REPORT = $(call functional_eco_report,$(FUNCTIONAL_ECO_DIR))

ifeq ($(abspath $(FUNCTIONAL_ECO_BASE)),$(abspath $(FUNCTIONAL_ECO_RESULTS)))
$(error FUNCTIONAL_ECO_BASE must not be the folder that the functional ECO writes)
endif

# The router's Tcl does not search the system's tcllib, which reads the patch.
TCLLIB_PATH := $(shell echo 'puts $$auto_path' | tclsh)

# $(1) work folder, $(2) design, $(3) flow variant
eco_level_results = $(1)/orfs/results/asap7/$(2)/$(3)
eco_level_report = $(1)/orfs/reports/asap7/$(2)/$(3)/6_functional_eco.tsv

# The level's own flow call, in a work folder of its own. make takes the
# last of two settings of a variable on its command line, so this WORK_HOME
# replaces the one in the level's call.
# $(1) flow call, $(2) work folder, $(3) flow variant
orfs_level_eco = $(1) WORK_HOME=$(abspath $(2)) FLOW_VARIANT=$(3)

# $(1) flow call, $(2) work folder, $(3) flow variant, $(4) routed base
# results, $(5) patch, $(6) change report, $(7) log, $(8) prefix of the
# level's margin and scan settings
functional_eco_level_run = $(call orfs_level_eco,$(1),$(2),$(3)) \
	FUNCTIONAL_ECO_BASE=$(abspath $(4)) FUNCTIONAL_ECO_PATCH=$(abspath $(5)) \
	FUNCTIONAL_ECO_REPORT=$(abspath $(6)) TCLLIBPATH="$(TCLLIB_PATH)" \
	$(if $($(8)_SETUP_MARGIN),ECO_SETUP_MARGIN=$($(8)_SETUP_MARGIN)) \
	$(if $($(8)_HOLD_MARGIN),ECO_HOLD_MARGIN=$($(8)_HOLD_MARGIN)) \
	$(if $($(8)_SCAN),FUNCTIONAL_ECO_SCAN=$($(8)_SCAN)) \
	ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
	RUN_SCRIPT=$(abspath flow/scripts/functional_eco.tcl) RUN_LOG_NAME_STEM=6_0_functional_eco run > $(7) 2>&1

# The top's calls, as release 1.1 made them.
orfs_functional_eco = $(call orfs_level_eco,$(ORFS_TOP),$(1),$(FUNCTIONAL_ECO_VARIANT))
functional_eco_run = $(call functional_eco_level_run,$(ORFS_TOP),$(1),$(FUNCTIONAL_ECO_VARIANT),$(FUNCTIONAL_ECO_BASE),$(2),$(3),$(4),FUNCTIONAL_ECO)

.PHONY: functional-eco functional-eco-case functional-eco-bad

# $(1) work folder
functional_eco_results = $(call eco_level_results,$(1),fdeq_top,$(FUNCTIONAL_ECO_VARIANT))
functional_eco_report = $(call eco_level_report,$(1),fdeq_top,$(FUNCTIONAL_ECO_VARIANT))

# The change report lists every pin and net, so only its figures, the
# chain changes and the count of each kind of row are printed.
functional_eco_summary = awk -F'\t' '$$1 ~ /^(figure|before_repair|routing|scan)$$/' $(1) && \
	awk -F'\t' 'NR > 1 { count[$$1]++ } END { for (kind in count) print "rows", kind, count[kind] }' $(1) | sort

# One run of the stage: $(1) work folder, $(2) patch, $(3) flow call,
# $(4) design, $(5) flow variant, $(6) routed base results, $(7) further
# inputs, $(8) prefix of the level's settings. The variant takes the routed
# SDC unchanged.
define functional_eco_level_stage
$(call eco_level_results,$(1),$(4),$(5))/6_final.gds: $(2) $(addprefix $(6)/6_final.,odb spef sdc) \
		flow/scripts/functional_eco.tcl tools/eco_apply.mk $(7)
	rm -rf $$(@D) $(call eco_level_report,$(1),$(4),$(5))
	mkdir -p $$(@D) $(dir $(call eco_level_report,$(1),$(4),$(5)))
	cp $(6)/6_final.sdc $$(@D)/6_1_fill.sdc
	cp $(6)/6_final.sdc $$(@D)/6_final.sdc
	$(call functional_eco_level_run,$(3),$(1)/orfs,$(5),$(6),$(2),$(call eco_level_report,$(1),$(4),$(5)),$(1)/functional_eco.log,$(8)) \
	  || (tail -30 $(1)/functional_eco.log; exit 1)
	$(call orfs_level_eco,$(3),$(1)/orfs,$(5)) do-6_report do-gds > $(1)/final.log 2>&1 \
	  || (tail -30 $(1)/final.log; exit 1)

$(addprefix $(call eco_level_results,$(1),$(4),$(5))/6_final.,odb def v spef sdc): | $(call eco_level_results,$(1),$(4),$(5))/6_final.gds ;
endef

# $(1) work folder, $(2) patch
functional_eco_stage = $(call functional_eco_level_stage,$(1),$(2),$(ORFS_TOP),fdeq_top,$(FUNCTIONAL_ECO_VARIANT),$(FUNCTIONAL_ECO_BASE),eco/eco.mk $(TOP_VIEWS),FUNCTIONAL_ECO)

$(eval $(call functional_eco_stage,$(FUNCTIONAL_ECO_DIR),$(FUNCTIONAL_ECO_PATCH)))

functional-eco: $(FUNCTIONAL_ECO_RESULTS)/6_final.gds
	@$(call functional_eco_summary,$(FUNCTIONAL_ECO_REPORT))

# SMALL CASE
# Two hclk flops after the DSP reset synchroniser, which replace a dead
# inverter of the snapshot receiver, as a quick run of the whole stage.
FUNCTIONAL_ECO_CASE_DIR := $(FUNCTIONAL_ECO_DIR)/case

$(eval $(call functional_eco_stage,$(FUNCTIONAL_ECO_CASE_DIR),tests/cases/eco_apply_reset_delay.json))

functional-eco-case: $(call functional_eco_results,$(FUNCTIONAL_ECO_CASE_DIR))/6_final.gds
	@$(call functional_eco_summary,$(call functional_eco_report,$(FUNCTIONAL_ECO_CASE_DIR)))

# BAD PATCHES
# The stage must stop before its first edit on a patch that names what the
# database lacks, and after the edits on one that leaves inputs open.
FUNCTIONAL_ECO_BAD_DIR := $(FUNCTIONAL_ECO_DIR)/bad

functional-eco-bad: $(addprefix $(FUNCTIONAL_ECO_BASE)/6_final.,odb spef sdc) $(TOP_VIEWS)
	for case in bad_names open_input; do \
	  rm -rf $(FUNCTIONAL_ECO_BAD_DIR)/$$case && mkdir -p $(FUNCTIONAL_ECO_BAD_DIR)/$$case; \
	  if $(call functional_eco_run,$(FUNCTIONAL_ECO_BAD_DIR)/$$case/orfs,tests/cases/eco_apply_$$case.json,$(FUNCTIONAL_ECO_BAD_DIR)/$$case/report.tsv,$(FUNCTIONAL_ECO_BAD_DIR)/$$case/run.log); then \
	    echo "error: the functional ECO took tests/cases/eco_apply_$$case.json"; exit 1; \
	  fi; \
	done
	grep '^patch fault: ' $(FUNCTIONAL_ECO_BAD_DIR)/bad_names/run.log
	grep 'does not fit the database: 4 faults' $(FUNCTIONAL_ECO_BAD_DIR)/bad_names/run.log
	grep 'the patch leaves 3 inputs unconnected' $(FUNCTIONAL_ECO_BAD_DIR)/open_input/run.log

# FUNCTIONAL ECO OF THE PARTITION
# Release 1.2's patch on the routed partition, as its flow variant.
# The partition's flow call is defined after this file, so it is expanded
# when the recipe runs.

.PHONY: functional-eco-part

$(eval $(call functional_eco_level_stage,$(PART_FUNCTIONAL_ECO_DIR),$(PART_FUNCTIONAL_ECO_PATCH),$$(ORFS_PART),fdeq_part,$(PART_FUNCTIONAL_ECO_VARIANT),$(PART_ECO_RESULTS),eco/release_1_2.mk,PART_FUNCTIONAL_ECO))

functional-eco-part: $(PART_FUNCTIONAL_ECO_RESULTS)/6_final.gds
	@$(call functional_eco_summary,$(PART_FUNCTIONAL_ECO_REPORT))
