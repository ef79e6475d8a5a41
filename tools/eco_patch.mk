# FUNCTIONAL ECO PATCH
# The changed RTL is synthesized with the level's own script and settings,
# and the cones of its registers, macro pins and ports are compared with the
# base netlist's by name.
BUILD ?= build
NUM_CORES ?= 4
PLATFORM_DIR ?= $(abspath build/platform/asap7)
TOP_DIR ?= $(BUILD)/fdeq_top
PART_VIEWS ?= $(BUILD)/fdeq_part/views
TOP_SDC ?= constraints/fdeq_top.sdc
TOP_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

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

# SYNTHESIS
# $(1) RTL folder, $(2) output folder
define eco_synth_top
	mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(abspath $(2)) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(call eco_top_rtl,$(1)))" SDC_FILE=$(abspath $(TOP_SDC)) TOP_DONT_USE="$(TOP_DONT_USE)" \
	PART_LIB=$(abspath $(PART_VIEWS)/fdeq_part_slow.lib) PART_LEF=$(abspath $(PART_VIEWS)/fdeq_part.lef) \
	gatesyn tools/synth_top.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	@grep -h 'FLOW-040' $(2)/synth.log
	@cat $(2)/counts.txt
endef

# The partition's recipe is the one of its flow netlist, with SPAN from the
# package.
eco_part_rtl = $(patsubst rtl/%,$(1)/%,rtl/fdeq_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) \
	$(sort $(wildcard rtl/part/*.sv)))

define eco_synth_part
	mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(abspath $(2)) NUM_CORES=$(NUM_CORES) \
	DESIGN_NAME=fdeq_part SPAN= SDC_FILE=$(abspath $(PART_SDC)) VERILOG_FILES="$(abspath $(call eco_part_rtl,$(1)))" \
	gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	@grep -h 'FLOW-040' $(2)/synth.log
endef

ECO_PATCH_RUN = python3 scripts/eco_patch.py $(addprefix --liberty ,$(ECO_LIBERTY))

# PATCH OF ONE LEVEL
# $(1) level (top or part), $(2) design, $(3) RTL folder of the change,
# $(4) patch folder, $(5) base netlist, $(6) routed base DEF, $(7) Liberty of
# the level's macros, $(8) target suffix. The patch is computed against the
# routed database of the base, which the apply step then edits.
define eco_patch_level
.PHONY: eco-synth$(8) eco-synth-same$(8) eco-patch$(8) eco-patch-no-reuse$(8)

eco-synth$(8): $(4)/synth/$(2).v

$(4)/synth/$(2).v: $$(call eco_$(1)_rtl,$(3)) $(ECO_SYNTH_INPUTS_$(1))
	$$(call eco_synth_$(1),$(3),$$(@D))

# Cones are compared by structure, which holds only while synthesis gives
# the same netlist from the same RTL. The base RTL is synthesized again and
# must match the base netlist line for line.
eco-synth-same$(8): $(5)
	$$(call eco_synth_$(1),rtl,$(4)/synth_base)
	diff -q $(5) $(4)/synth_base/$(2).v

eco-patch$(8): $(4)/patch.json

$(4)/patch.json: $(4)/synth/$(2).v $(5) $(6) scripts/eco_patch.py
	$$(ECO_PATCH_RUN) --macro-lib $(7) --base $(5) --new $(4)/synth/$(2).v --routed $(6) \
	  --patch $(4)/patch.json --report $(4)/patch.txt --work $(4)/miter
	@sed -n '/^SUMMARY/,/^$$$$/p' $(4)/patch.txt

eco-patch-no-reuse$(8): $(4)/synth/$(2).v $(5) $(6)
	$$(ECO_PATCH_RUN) --macro-lib $(7) --no-reuse --base $(5) --new $(4)/synth/$(2).v --routed $(6) \
	  --patch $(4)/patch_no_reuse.json --report $(4)/patch_no_reuse.txt --work $(4)/miter_no_reuse
	@sed -n '/^SUMMARY/,/^$$$$/p' $(4)/patch_no_reuse.txt
endef

ECO_SYNTH_INPUTS_top = $(TOP_SDC) tools/synth_top.tcl $(PLATFORM_DIR)/.inputs.sha256 $(PART_VIEWS)/fdeq_part_slow.lib $(PART_VIEWS)/fdeq_part.lef
ECO_SYNTH_INPUTS_part = $(PART_SDC) tools/synth.tcl $(PLATFORM_DIR)/.inputs.sha256

# CASES
# The patch is computed on the top's synthesized netlist and routed DEF,
# whose registers have the names below. The base netlist against itself
# must give an empty patch. A copy with one
# register renamed must give that register as removed and the new name as
# new. A copy in which only the kind suffix of a register changes must give
# an empty patch again.
ECO_CASE_DIR := $(ECO_PATCH_DIR)/cases
ECO_CASE_OLD := part_inv_ft[0]$$_DFF_P_
ECO_CASE_NEW := part_inv_ft_renamed[0]$$_DFF_P_
ECO_CASE_SUFFIX := part_inv_ft[0]$$_SDFF_PP0_
eco_case_escape = $(subst [,\[,$(subst ],\],$(1)))
ECO_CASE_RUN = $(ECO_PATCH_RUN) --macro-lib $(ECO_PART_LIB) --base $(ECO_BASE_NETLIST) --routed $(ECO_BASE_DEF)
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

# PATCH OF THE PARTITION
$(eval $(call eco_patch_level,part,fdeq_part,$(ECO12_RTL_DIR),$(ECO12_DIR),$(PART_DIR)/synth/fdeq_part.v,$(ECO12_BASE_DEF),$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib,-part))
