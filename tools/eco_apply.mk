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

# The same flow call as the top's, in a work folder of its own. make takes
# the last of two settings of a variable on its command line, so this
# WORK_HOME replaces the one in ORFS_TOP.
# $(1) work folder
orfs_functional_eco = $(ORFS_TOP) WORK_HOME=$(abspath $(1)) FLOW_VARIANT=$(FUNCTIONAL_ECO_VARIANT)

# $(1) work folder, $(2) patch, $(3) change report, $(4) log
functional_eco_run = $(call orfs_functional_eco,$(1)) \
	FUNCTIONAL_ECO_BASE=$(abspath $(FUNCTIONAL_ECO_BASE)) FUNCTIONAL_ECO_PATCH=$(abspath $(2)) \
	FUNCTIONAL_ECO_REPORT=$(abspath $(3)) TCLLIBPATH="$(TCLLIB_PATH)" \
	$(if $(FUNCTIONAL_ECO_SETUP_MARGIN),ECO_SETUP_MARGIN=$(FUNCTIONAL_ECO_SETUP_MARGIN)) \
	$(if $(FUNCTIONAL_ECO_HOLD_MARGIN),ECO_HOLD_MARGIN=$(FUNCTIONAL_ECO_HOLD_MARGIN)) \
	$(if $(FUNCTIONAL_ECO_SCAN),FUNCTIONAL_ECO_SCAN=$(FUNCTIONAL_ECO_SCAN)) \
	ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
	RUN_SCRIPT=$(abspath flow/scripts/functional_eco.tcl) RUN_LOG_NAME_STEM=6_0_functional_eco run > $(4) 2>&1

.PHONY: functional-eco functional-eco-case functional-eco-bad

# $(1) work folder
functional_eco_results = $(1)/orfs/results/asap7/fdeq_top/$(FUNCTIONAL_ECO_VARIANT)
functional_eco_report = $(1)/orfs/reports/asap7/fdeq_top/$(FUNCTIONAL_ECO_VARIANT)/6_functional_eco.tsv

# The change report lists every pin and net, so only its figures, the
# chain changes and the count of each kind of row are printed.
functional_eco_summary = awk -F'\t' '$$1 ~ /^(figure|before_repair|routing|scan)$$/' $(1) && \
	awk -F'\t' 'NR > 1 { count[$$1]++ } END { for (kind in count) print "rows", kind, count[kind] }' $(1) | sort

# One run of the stage: $(1) work folder, $(2) patch. The variant takes the
# routed SDC unchanged.
define functional_eco_stage
$(call functional_eco_results,$(1))/6_final.gds: $(2) $(addprefix $(FUNCTIONAL_ECO_BASE)/6_final.,odb spef sdc) \
		flow/scripts/functional_eco.tcl tools/eco_apply.mk eco/eco.mk $(TOP_VIEWS)
	rm -rf $$(@D) $(call functional_eco_report,$(1))
	mkdir -p $$(@D) $(dir $(call functional_eco_report,$(1)))
	cp $(FUNCTIONAL_ECO_BASE)/6_final.sdc $$(@D)/6_1_fill.sdc
	cp $(FUNCTIONAL_ECO_BASE)/6_final.sdc $$(@D)/6_final.sdc
	$(call functional_eco_run,$(1)/orfs,$(2),$(call functional_eco_report,$(1)),$(1)/functional_eco.log) \
	  || (tail -30 $(1)/functional_eco.log; exit 1)
	$(call orfs_functional_eco,$(1)/orfs) do-6_report do-gds > $(1)/final.log 2>&1 \
	  || (tail -30 $(1)/final.log; exit 1)

$(addprefix $(call functional_eco_results,$(1))/6_final.,odb def v spef sdc): | $(call functional_eco_results,$(1))/6_final.gds ;
endef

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
