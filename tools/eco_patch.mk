# FUNCTIONAL ECO PATCH OF THE TOP
# The changed RTL is synthesized with the top's own script and settings, and
# its registers' cones are compared with the base netlist's by name. The
# patch is computed against the routed database of the base, which the
# apply step then edits.
BUILD ?= build
NUM_CORES ?= 4
PLATFORM_DIR ?= $(abspath build/platform/asap7)
TOP_DIR ?= $(BUILD)/fdeq_top
PART_VIEWS ?= $(BUILD)/fdeq_part/views
TOP_SDC ?= constraints/fdeq_top.sdc
TOP_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

ECO_RTL_DIR ?= $(BUILD)/eco/src/rtl
ECO_PATCH_DIR ?= $(BUILD)/eco_patch
ECO_BASE_NETLIST ?= $(TOP_DIR)/synth/fdeq_top.v
ECO_BASE_DEF ?= $(TOP_DIR)/final/fdeq_top.def
ECO_LIBERTY ?= $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))
ECO_PART_LIB ?= $(PART_VIEWS)/fdeq_part_slow.lib

# The file list and its order follow the top's, so that the unchanged RTL
# gives the base netlist again. The names come from the checkout's rtl/,
# because the patched copy need not exist yet when make reads this file.
eco_top_rtl = $(patsubst rtl/%,$(1)/%,rtl/fdeq_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/est/*.sv)) \
	$(sort $(wildcard rtl/top/*.sv)) rtl/part/fdeq_part.sv)
ECO_TOP_RTL = $(call eco_top_rtl,$(ECO_RTL_DIR))

ECO_SYNTH_DIR := $(ECO_PATCH_DIR)/synth
ECO_SAME_DIR := $(ECO_PATCH_DIR)/synth_base
ECO_PATCH_RUN = python3 scripts/eco_patch.py $(addprefix --liberty ,$(ECO_LIBERTY)) --macro-lib $(ECO_PART_LIB)

.PHONY: eco-synth eco-synth-same eco-patch eco-patch-no-reuse eco-patch-cases

eco-synth: $(ECO_SYNTH_DIR)/fdeq_top.v

# $(1) RTL folder, $(2) output folder
define eco_synth
	mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(abspath $(2)) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(call eco_top_rtl,$(1)))" SDC_FILE=$(abspath $(TOP_SDC)) TOP_DONT_USE="$(TOP_DONT_USE)" \
	PART_LIB=$(abspath $(PART_VIEWS)/fdeq_part_slow.lib) PART_LEF=$(abspath $(PART_VIEWS)/fdeq_part.lef) \
	gatesyn tools/synth_top.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	@grep -h 'FLOW-040' $(2)/synth.log
	@cat $(2)/counts.txt
endef

$(ECO_SYNTH_DIR)/fdeq_top.v: $(ECO_TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(PART_VIEWS)/fdeq_part_slow.lib $(PART_VIEWS)/fdeq_part.lef
	$(call eco_synth,$(ECO_RTL_DIR),$(@D))

# Cones are compared by structure, which holds only while synthesis gives
# the same netlist from the same RTL. The base RTL is synthesized again and
# must match the base netlist line for line.
eco-synth-same: $(ECO_BASE_NETLIST)
	$(call eco_synth,rtl,$(ECO_SAME_DIR))
	diff -q $(ECO_BASE_NETLIST) $(ECO_SAME_DIR)/fdeq_top.v

# PATCH
eco-patch: $(ECO_PATCH_DIR)/patch.json

$(ECO_PATCH_DIR)/patch.json: $(ECO_SYNTH_DIR)/fdeq_top.v $(ECO_BASE_NETLIST) $(ECO_BASE_DEF) scripts/eco_patch.py
	$(ECO_PATCH_RUN) --base $(ECO_BASE_NETLIST) --new $(ECO_SYNTH_DIR)/fdeq_top.v --routed $(ECO_BASE_DEF) \
	  --patch $(ECO_PATCH_DIR)/patch.json --report $(ECO_PATCH_DIR)/patch.txt --work $(ECO_PATCH_DIR)/miter
	@sed -n '/^SUMMARY/,/^$$/p' $(ECO_PATCH_DIR)/patch.txt

eco-patch-no-reuse: $(ECO_SYNTH_DIR)/fdeq_top.v $(ECO_BASE_NETLIST) $(ECO_BASE_DEF)
	$(ECO_PATCH_RUN) --no-reuse --base $(ECO_BASE_NETLIST) --new $(ECO_SYNTH_DIR)/fdeq_top.v --routed $(ECO_BASE_DEF) \
	  --patch $(ECO_PATCH_DIR)/patch_no_reuse.json --report $(ECO_PATCH_DIR)/patch_no_reuse.txt \
	  --work $(ECO_PATCH_DIR)/miter_no_reuse
	@sed -n '/^SUMMARY/,/^$$/p' $(ECO_PATCH_DIR)/patch_no_reuse.txt

# CASES
# The base netlist against itself must give an empty patch. A copy with one
# register renamed must give that register as removed and the new name as
# new. A copy in which only the kind suffix of a register changes must give
# an empty patch again.
ECO_CASE_DIR := $(ECO_PATCH_DIR)/cases
ECO_CASE_OLD := part_inv_ft[0]$$_DFF_P_
ECO_CASE_NEW := part_inv_ft_renamed[0]$$_DFF_P_
ECO_CASE_SUFFIX := part_inv_ft[0]$$_SDFF_PP0_
eco_case_escape = $(subst [,\[,$(subst ],\],$(1)))
ECO_CASE_RUN = $(ECO_PATCH_RUN) --base $(ECO_BASE_NETLIST) --routed $(ECO_BASE_DEF)
ECO_CASE_CHECK = python3 tests/cases/eco_patch_expect.py

eco-patch-cases: $(ECO_BASE_NETLIST) $(ECO_BASE_DEF)
	mkdir -p $(ECO_CASE_DIR)
	$(ECO_CASE_RUN) --new $(ECO_BASE_NETLIST) --patch $(ECO_CASE_DIR)/null.json --report $(ECO_CASE_DIR)/null.txt
	$(ECO_CASE_CHECK) $(ECO_CASE_DIR)/null.json
	sed 's/\\$(subst [,\[,$(subst ],\],$(ECO_CASE_OLD))) /\\$(subst [,\[,$(subst ],\],$(ECO_CASE_NEW))) /' \
	  $(ECO_BASE_NETLIST) > $(ECO_CASE_DIR)/renamed.v
	$(ECO_CASE_RUN) --new $(ECO_CASE_DIR)/renamed.v --patch $(ECO_CASE_DIR)/renamed.json --report $(ECO_CASE_DIR)/renamed.txt
	if $(ECO_CASE_CHECK) $(ECO_CASE_DIR)/renamed.json > $(ECO_CASE_DIR)/renamed_as_null.log; then \
	  echo "error: the renamed register passed as an empty patch"; exit 1; \
	fi
	$(ECO_CASE_CHECK) $(ECO_CASE_DIR)/renamed.json --removed '$(subst [,\[,$(subst ],\],$(ECO_CASE_OLD)))' \
	  --new '$(subst [,\[,$(subst ],\],$(ECO_CASE_NEW)))'
	sed 's/\\$(call eco_case_escape,$(ECO_CASE_OLD)) /\\$(call eco_case_escape,$(ECO_CASE_SUFFIX)) /' \
	  $(ECO_BASE_NETLIST) > $(ECO_CASE_DIR)/suffix.v
	grep -qF '$(ECO_CASE_SUFFIX) ' $(ECO_CASE_DIR)/suffix.v
	$(ECO_CASE_RUN) --new $(ECO_CASE_DIR)/suffix.v --patch $(ECO_CASE_DIR)/suffix.json --report $(ECO_CASE_DIR)/suffix.txt
	$(ECO_CASE_CHECK) $(ECO_CASE_DIR)/suffix.json
	grep -qF '$(call eco_case_escape,$(ECO_CASE_OLD))  new $(call eco_case_escape,$(ECO_CASE_SUFFIX))' $(ECO_CASE_DIR)/suffix.txt
