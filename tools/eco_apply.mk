# FUNCTIONAL ECO
# A patch is applied to a level's routed database, and the result is
# written as 6_1_fill.odb of a flow variant of its own, where the flow's
# final report and GDS merge make its 6_final files.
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

# FUNCTIONAL ECO OF THE PARTITION
# Release 1.2's patch on the routed partition, as its flow variant.
# The partition's flow call is defined after this file, so it is expanded
# when the recipe runs.

.PHONY: functional-eco-part

$(eval $(call functional_eco_level_stage,$(PART_FUNCTIONAL_ECO_DIR),$(PART_FUNCTIONAL_ECO_PATCH),$$(ORFS_PART),fdeq_part,$(PART_FUNCTIONAL_ECO_VARIANT),$(PART_ECO_RESULTS),eco/partition_eco.mk,PART_FUNCTIONAL_ECO))

functional-eco-part: $(PART_FUNCTIONAL_ECO_RESULTS)/6_final.gds
	@$(call functional_eco_summary,$(PART_FUNCTIONAL_ECO_REPORT))
