SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
# Flow runs repeat exactly only at one thread count, so it is fixed.
NUM_CORES := 8
PYTHON_EXE ?= python3
PLATFORM_DIR := $(abspath build/platform/asap7)
export PLATFORM_DIR

# STAGE STAMPS
# A stage's targets depend on its stamp, not on its scripts, so that the
# new file dates of a checkout start nothing. The stamp holds the digest of
# the stage's input files and settings, and it is written only when that
# digest changes. The digest is compared while make reads this file, so that
# make -n lists a changed stage without writing its stamp.
# $(1) stamp, $(2) input files, $(3) settings that change the result
PLATFORM_STAMP := $(PLATFORM_DIR)/.inputs.sha256
STAGE_STAMPS :=

define stage_stamp
$(1): $(filter %.sha256,$(2)) $(if $(filter same,$(shell scripts/stage_stamp.sh --check $(1) $(2) -- $(3))),,FORCE)
	scripts/stage_stamp.sh $$@ $(2) -- $(3)

STAGE_STAMPS += $(1)
endef

FLOW_SETTINGS = FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)

# PARTITION
PART_DIR := $(BUILD)/fdeq_part
PART_RTL := rtl/fdeq_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) $(sort $(wildcard rtl/part/*.sv))
PART_SDC := constraints/fdeq_part.sdc
PART_RESULTS := $(PART_DIR)/orfs/results/asap7/fdeq_part/base
# The ECO stage writes the routed database again as a flow variant of its
# own, whose results every later step takes.
ECO_VARIANT := eco
ECO_EXTRA_SDC ?=
ECO_SETTINGS = $(FLOW_SETTINGS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
PART_ECO_RESULTS := $(PART_DIR)/orfs/results/asap7/fdeq_part/$(ECO_VARIANT)
PART_FINAL := $(PART_DIR)/final
PART_STAMPS := $(PART_DIR)/stamps

# PARTITION SYNTHESIS
PART_SYNTH_INPUTS := $(PART_RTL) $(PART_SDC) tools/synth.tcl $(PLATFORM_STAMP)

$(eval $(call stage_stamp,$(PART_STAMPS)/synth.sha256,$(PART_SYNTH_INPUTS),NUM_CORES=$(NUM_CORES)))
$(foreach span,1 2,$(eval $(call stage_stamp,$(PART_STAMPS)/synth_span$(span).sha256,$(PART_SYNTH_INPUTS),NUM_CORES=$(NUM_CORES) SPAN=$(span))))

# PARTITION FLOW STAGES
# The flow's steps that take our hooks, in order, each with its own inputs
# and the stamp of the step before it. Placement ends with 3_4 and the final
# stage starts with 4_1.
PART_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_3_place_gp 3_4_place_resized 4_1_cts
PART_INPUTS_1_synth := $(PART_STAMPS)/synth.sha256 flow/fdeq_part/config.mk $(PART_SDC)
PART_INPUTS_2_1_floorplan := $(PART_STAMPS)/1_synth.sha256 flow/scripts/scan_swap.tcl flow/scripts/clock_root.tcl
PART_INPUTS_2_2_floorplan_macro := $(PART_STAMPS)/2_1_floorplan.sha256 flow/scripts/fdeq_part_macros.tcl flow/scripts/fdeq_part_pins.tcl
PART_INPUTS_2_4_floorplan_pdn := $(PART_STAMPS)/2_2_floorplan_macro.sha256 flow/scripts/fdeq_part_pdn.tcl
PART_INPUTS_3_3_place_gp := $(PART_STAMPS)/2_4_floorplan_pdn.sha256 flow/scripts/scan_stitch.tcl flow/scripts/clock_root.tcl
PART_INPUTS_3_4_place_resized := $(PART_STAMPS)/3_3_place_gp.sha256 flow/scripts/fdeq_part_repair.tcl flow/scripts/port_buffers.tcl
PART_INPUTS_4_1_cts := $(PART_STAMPS)/3_4_place_resized.sha256 flow/scripts/pre_cts.tcl flow/scripts/post_cts_repair.tcl

$(foreach stage,$(PART_STAGES),$(eval $(call stage_stamp,$(PART_STAMPS)/$(stage).sha256,$(PART_INPUTS_$(stage)),$(FLOW_SETTINGS))))

PART_FLOW_FILES := $(sort $(filter-out $(PART_STAMPS)/%,$(foreach stage,$(PART_STAGES),$(PART_INPUTS_$(stage)))))

# The flow reuses every database it finds, so the database of each step
# whose stamp is newer is dropped, and the flow then redoes that step and
# the ones after it.
PART_DROP_STALE = for stage in $(PART_STAGES); do \
	  database=$(PART_RESULTS)/$$stage.odb; \
	  if [[ -f $$database && $(PART_STAMPS)/$$stage.sha256 -nt $$database ]]; then rm -f $$database; fi; \
	done

# PARTITION VIEWS AND REPORTS
$(eval $(call stage_stamp,$(PART_STAMPS)/eco.sha256,$(PART_STAMPS)/4_1_cts.sha256 flow/scripts/eco.tcl tools/eco.mk $(PART_SDC) $(ECO_EXTRA_SDC),$(ECO_SETTINGS)))

PART_VIEW_INPUTS := $(PART_STAMPS)/eco.sha256 flow/scripts/fdeq_part_views.tcl $(PART_SDC) $(PLATFORM_STAMP)

$(eval $(call stage_stamp,$(PART_STAMPS)/views_lef.sha256,$(PART_VIEW_INPUTS),VIEW=lef))
$(foreach corner,slow typical fast,$(eval $(call stage_stamp,$(PART_STAMPS)/views_$(corner).sha256,$(PART_VIEW_INPUTS),VIEW_CORNER=$(corner) NUM_CORES=$(NUM_CORES))))
$(eval $(call stage_stamp,$(PART_STAMPS)/timing.sha256,flow/scripts/fdeq_part_timing.tcl $(PART_SDC) $(PLATFORM_STAMP),NUM_CORES=$(NUM_CORES)))
$(eval $(call stage_stamp,$(PART_STAMPS)/def.sha256,flow/scripts/write_def.tcl,))

.PHONY: platform synth-part place-part final-part counts views-part image-part timing-part

platform:
	flow/kit/make_platform.sh $(PLATFORM_DIR)

# Runs every time, but the copy's stamp only changes with its inputs' content.
# The recipe runs under make -n as well, and so rebuilds a stale copy even
# then, because a dry run would otherwise list every stage after it.
$(PLATFORM_STAMP): FORCE
	+flow/kit/make_platform.sh $(PLATFORM_DIR)

synth-part: $(PART_DIR)/synth/fdeq_part.v

place-part: $(PART_DIR)/3_place.def

final-part: $(PART_FINAL)/fdeq_part.gds $(PART_FINAL)/fdeq_part.def $(PART_FINAL)/fdeq_part.v \
	$(PART_FINAL)/fdeq_part.spef $(PART_FINAL)/fdeq_part.sdc

timing-part: $(PART_DIR)/3_place.timing.txt

image-part: $(PART_DIR)/fdeq_part_placed.png

$(PART_DIR)/fdeq_part_placed.png: $(PART_DIR)/3_place.def flow/scripts/fdeq_part_image.tcl
	QT_QPA_PLATFORM=offscreen PART_DEF=$< IMAGE_FILE=$(abspath $@) \
	openroad -exit -no_init flow/scripts/fdeq_part_image.tcl > $@.log 2>&1

# COUNTS
LIBERTY_SLOW := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))

counts: $(PART_DIR)/synth_span1/fdeq_part.v $(PART_DIR)/synth_span2/fdeq_part.v synth-slack-1 synth-slack-2
	@for span in 1 2; do \
	  python3 scripts/cell_counts.py $(PART_DIR)/synth_span$$span/fdeq_part.v --label "SPAN=$$span " \
	    $(addprefix --lib ,$(LIBERTY_SLOW) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib) \
	    --macro fakeregfile_64x64; \
	done

views-part: $(PART_DIR)/views/fdeq_part.lef $(PART_DIR)/views/fdeq_part_slow.lib \
	$(PART_DIR)/views/fdeq_part_typical.lib $(PART_DIR)/views/fdeq_part_fast.lib

include tools/tools.mk
include tools/checks.mk
include eco/partition_eco.mk

# The top is built around the partition of release 1.2.
PART_VIEWS := $(ECO12_VIEWS)
PART_GDS := $(ECO12_FINAL)/fdeq_part.gds
include tools/top.mk
include tools/eco.mk

include tools/eco_patch.mk
include tools/eco_apply.mk
include tools/eco_views.mk
include eco/release_1_4.mk

# RELEASE
# The levels of release 1.4, which the project's own checks and the
# hand-off take: the ECO'd partition and the ECO'd top around it.
RELEASE_PART_FINAL := $(PART14_FINAL)
RELEASE_PART_VIEWS := $(PART14_VIEWS)
RELEASE_PART_SIGNOFF := $(PART14_SIGNOFF)
RELEASE_PART_RTL := $(patsubst rtl/%,$(RELEASE_SRC)/rtl/%,$(sort $(wildcard rtl/lib/*.sv rtl/mem/*.sv rtl/part/*.sv)))
RELEASE_TOP_RTL := $(patsubst rtl/%,$(RELEASE_SRC)/rtl/%,$(sort $(wildcard rtl/top/*.sv)))
RELEASE_TOP_FINAL := $(TOP14_FINAL)
RELEASE_TOP_VIEWS := $(TOP14_VIEWS)
RELEASE_TOP_SIGNOFF := $(TOP14_SIGNOFF)
PART_NETLIST := $(RELEASE_PART_FINAL)/fdeq_part.v

include tools/depth_sweep.mk
include formal/formal.mk
include scripts/drc_windows.mk
include tools/equiv.mk
include tools/scan_shift.mk
include tools/fourstate.mk
include tools/flat.mk
include tools/handoff.mk
include tools/added_cells.mk
include tools/mutant_proofs.mk
include tools/status_channel.mk
include tools/parity_reset.mk

# TOP STAGES
# The floorplan's scripts source each other, and so do the others, so every
# script that a stage reads is listed, not only the hook that the flow names.
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(PLATFORM_STAMP) $(TOP_VIEWS)
TOP_INPUTS_floorplan := $(TOP_STAMPS)/synth.sha256 flow/fdeq_top/config.mk \
	$(addprefix flow/scripts/,top_floorplan.tcl top_pins.tcl top_regions.tcl top_pdn.tcl scan_swap.tcl clock_root.tcl)
TOP_INPUTS_place := $(TOP_STAMPS)/floorplan.sha256 \
	$(addprefix flow/scripts/,top_broadcast.tcl top_post_global_place.tcl top_scan_enable.tcl scan_stitch.tcl clock_root.tcl top_repair.tcl port_buffers.tcl \
	top_valid_tree.tcl buffer_tree.tcl)
TOP_INPUTS_final := $(TOP_STAMPS)/place.sha256 \
	$(addprefix flow/scripts/,top_pre_cts.tcl pre_cts.tcl top_clock_trunk.tcl top_post_cts.tcl top_clock_balance.tcl top_scan_order.tcl \
	post_cts_repair.tcl top_route_layers.tcl buffer_tree.tcl top_layer_rc.tcl) tools/route_repair.tcl
TOP_ECO_INPUTS := $(TOP_STAMPS)/final.sha256 flow/scripts/eco.tcl tools/eco.mk $(TOP_SDC) $(ECO_EXTRA_SDC)
TOP_CLOSURE_INPUTS := $(TOP_STAMPS)/eco.sha256 flow/scripts/eco.tcl flow/scripts/top_route_layers.tcl flow/scripts/top_extract.tcl \
	tools/top.mk $(TOP_SDC) $(ECO_EXTRA_SDC)
TOP_VIEW_INPUTS := $(TOP_STAMPS)/closure.sha256 flow/scripts/top_views.tcl $(TOP_SDC) $(PLATFORM_STAMP)

$(eval $(call stage_stamp,$(TOP_STAMPS)/synth.sha256,$(TOP_SYNTH_INPUTS),NUM_CORES=$(NUM_CORES) 'TOP_DONT_USE=$(TOP_DONT_USE)'))

# The partition's views are made by this build, so they come before the
# stamp that reads them.
$(TOP_STAMPS)/synth.sha256: $(TOP_VIEWS)
$(foreach stage,floorplan place final,$(eval $(call stage_stamp,$(TOP_STAMPS)/$(stage).sha256,$(TOP_INPUTS_$(stage)),$(FLOW_SETTINGS))))
$(eval $(call stage_stamp,$(TOP_STAMPS)/eco.sha256,$(TOP_ECO_INPUTS),$(ECO_SETTINGS)))
$(eval $(call stage_stamp,$(TOP_STAMPS)/closure.sha256,$(TOP_CLOSURE_INPUTS),$(ECO_SETTINGS)))
$(eval $(call stage_stamp,$(TOP_STAMPS)/views_lef.sha256,$(TOP_VIEW_INPUTS),VIEW=lef))
$(foreach corner,slow typical fast,$(eval $(call stage_stamp,$(TOP_STAMPS)/views_$(corner).sha256,$(TOP_VIEW_INPUTS),VIEW_CORNER=$(corner) NUM_CORES=$(NUM_CORES))))
$(eval $(call stage_stamp,$(TOP_STAMPS)/def.sha256,flow/scripts/write_def.tcl,))

TOP_FLOW_FILES := $(sort $(filter-out $(TOP_STAMPS)/%,$(TOP_INPUTS_floorplan) $(TOP_INPUTS_place) $(TOP_INPUTS_final)))

# ADOPTING A BUILD
# stamps-adopt writes the stamp of every stage from the checkout as it
# stands, and dates these stamps and the platform stamp 1970, so that every
# result already in build/ counts as newer. It must only be used once, on a
# build/ whose results are known to come from exactly these inputs (one kept
# from before the stamps existed), because it checks nothing and runs no
# stage.
.PHONY: stamps-adopt

stamps-adopt: $(STAGE_STAMPS)
	touch -d @0 $(PLATFORM_STAMP) $^

# CONTINUOUS INTEGRATION
# The reference model, the function checks of sign-off on both levels of the
# release, the partition's flow through placement with its floorplan and
# equivalence checks, the early constraint checks of both levels on their
# placed layouts (the top's around the routed partition of release 1.2, whose
# views it needs), the buffer's depth
# sweeps and proofs on the RTL of the release and of the base partition,
# and the bad inputs of the own checks that need no layout.
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-model ci-function ci-flow early-part early-top check-withdrawn

ci: ci-model ci-function ci-flow

ci-model:
	python3 -m pytest -q model
	python3 model/make_cases.py --check

ci-function: $(PLATFORM_DIR)/.inputs.sha256 $(RELEASE_SRC)/.applied
	signoff run signoff/fdeq_top_1_4.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top_function
	signoff run signoff/fdeq_part_1_4.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_part_function

ci-flow: check-floorplan check-floorplan-bad check-withdrawn check-withdrawn-bad ir-total-cases check-level-pass-cases verdict-cone-cases slvt-share-bad equiv-part early-part early-top \
	depth-sweep-rtl depth-sweep-rtl-1-1 formal-buffer formal-buffer-1-1 formal-buffer-1-1-other status-channel status-channel-bad parity-reset parity-reset-bad

# The withdrawn macro in no netlist; the check must also refuse a netlist
# that names it.
check-withdrawn: $(PART_DIR)/synth/fdeq_part.v $(PART_DIR)/3_place.def $(TOP_DIR)/synth/fdeq_top.v
	scripts/check_withdrawn_macro.sh $^
	! scripts/check_withdrawn_macro.sh tests/cases/withdrawn_macro.v

early-part: $(PART_DIR)/3_place.def
	signoff run signoff/fdeq_part.toml --early $< --out $(SIGNOFF_OUT)/ci_part_early

early-top: $(TOP_DIR)/3_place.def $(ECO12_VIEWS)/fdeq_part_typical.lib
	signoff run signoff/fdeq_top_1_3.toml --early $< --out $(SIGNOFF_OUT)/ci_top_early

.PHONY: FORCE
FORCE:

# SIGN-OFF
# The partition from a clean checkout to GDS through the ECO stage, the
# functional ECO of release 1.2 on it, the top of release 1.3 around that,
# the functional ECOs of release 1.4 on the routed partition and top, their
# hand-off views, the sign-off command on both levels of release 1.4, the
# partition first because the top needs its verdict, the hand-off set, and
# then the project's own checks. Every step runs even after another has
# failed, and the target fails at the end, but for the level check. The
# target stops there when the partition's report does not pass on the GDS
# that the top reads, because the top's power and IR drop would then count
# the partitions at 0 mW without failing. Releases 1.0 to 1.3 are rebuilt
# from their own release commits.
# SIGNOFF_FLAGS = --record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# One label for the whole call, given to the hand-off manifest.
ifndef RUN_LABEL
RUN_LABEL := make signoff of $(HANDOFF_COMMIT), $(shell date -u '+%Y-%m-%d %H:%M:%S UTC')
endif

.PHONY: signoff signoff-part signoff-part-eco signoff-part-1-4 signoff-top signoff-top-1-4 check-level-pass check-level-pass-cases own-checks \
	slvt-share slvt-share-bad ir-total ir-total-cases ir-spread ir-spread-bad check-withdrawn-final check-withdrawn-bad

signoff: final-part views-part eco-part-final eco-part-views final-top views-top part-1-4-final part-1-4-views top-1-4-final top-1-4-views
	@failed=""; \
	$(MAKE) --no-print-directory signoff-part-1-4 || failed="$$failed fdeq_part_1_4"; \
	$(MAKE) --no-print-directory check-level-pass || { echo "make signoff stopped before the top's sign-off:$$failed"; exit 1; }; \
	$(MAKE) --no-print-directory signoff-top-1-4 || failed="$$failed fdeq_top_1_4"; \
	$(MAKE) --no-print-directory handoff HANDOFF_RUN="$(RUN_LABEL)" || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory own-checks HANDOFF_RUN="$(RUN_LABEL)" || failed="$$failed own-checks"; \
	if [[ -n $$failed ]]; then echo "make signoff failed:$$failed"; exit 1; fi

# The 1.0 partition alone, which is the base of the partition's ECOs.
signoff-part: final-part views-part
	signoff run signoff/fdeq_part.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fdeq_part

# The levels of release 1.3, around which release 1.4's ECOs start.
signoff-part-eco: eco-part-final eco-part-views frozen-except-part-check
	signoff run signoff/fdeq_part_eco.toml $(SIGNOFF_FLAGS) --out $(PART12_SIGNOFF)

signoff-top: final-top views-top
	signoff run signoff/fdeq_top_1_3.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fdeq_top_1_3

# The levels of release 1.4.
signoff-part-1-4: part-1-4-final part-1-4-views frozen-except-part-1-4-check
	signoff run signoff/fdeq_part_1_4.toml $(SIGNOFF_FLAGS) --out $(PART14_SIGNOFF)

signoff-top-1-4: top-1-4-final top-1-4-views frozen-except-top-1-4-check check-level-pass
	signoff run signoff/fdeq_top_1_4.toml $(SIGNOFF_FLAGS) --out $(TOP14_SIGNOFF)

# The partition's own report must say PASS on the GDS that the top reads.
LEVEL_TOP_CONFIG ?= signoff/fdeq_top_1_4.toml
LEVEL_PART_REPORT ?= $(RELEASE_PART_SIGNOFF)/report.json

check-level-pass:
	python3 scripts/check_level_pass.py $(LEVEL_PART_REPORT) $(LEVEL_TOP_CONFIG)

# The level check must pass a report on the GDS that the top names, and
# refuse a failed report and a report on another GDS.
LEVEL_CASE_LOGS := $(BUILD)/level_pass

check-level-pass-cases:
	mkdir -p $(LEVEL_CASE_LOGS)
	python3 scripts/check_level_pass.py tests/cases/level_pass_good.json tests/cases/level_pass_top.toml
	for case in fail other_gds; do \
	  if python3 scripts/check_level_pass.py tests/cases/level_pass_$$case.json tests/cases/level_pass_top.toml \
	    > $(LEVEL_CASE_LOGS)/$$case.log 2>&1; then \
	    echo "error: the level check passed tests/cases/level_pass_$$case.json"; exit 1; \
	  fi; \
	done
	grep -x 'error: tests/cases/level_pass_fail.json says FAIL, not PASS' $(LEVEL_CASE_LOGS)/fail.log
	grep '^error: tests/cases/level_pass_gds.txt differs from the one that tests/cases/level_pass_other_gds.json passed ' $(LEVEL_CASE_LOGS)/other_gds.log

# Every check runs, and the target fails if any of them failed.
OWN_CHECKS := scan-shift fourstate flat-timing flat-timing-bad flat-timing-port-bad flat-timing-balance-bad \
	ir-total ir-total-cases ir-spread ir-spread-bad slvt-share slvt-share-bad \
	check-withdrawn-final check-withdrawn-bad check-floorplan check-floorplan-bad handoff-check handoff-check-bad handoff-manifest-bad \
	check-level-pass-cases verdict-cone verdict-cone-cases frozen-except-part-1-4-bad frozen-except-top-1-4-bad mutant-proofs \
	handoff-sources-bad status-channel status-channel-bad parity-reset parity-reset-bad depth-sweep part-1-4-lef-check part-lef-check-bad eco-synth-same-part eco-synth-same-top-1-4 \
	formal-buffer formal-buffer-1-1 formal-buffer-1-1-other formal-buffer-netlist formal-buffer-netlist-1-1 formal-buffer-netlist-1-1-other

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [[ -n $$failed ]]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# SLVT share of the cells of each level, at most 28%. The check must refuse
# a layout with half its cells in SLVT.
slvt-share: $(RELEASE_PART_FINAL)/fdeq_part.def $(RELEASE_TOP_FINAL)/fdeq_top.def
	python3 scripts/slvt_share.py $^

slvt-share-bad:
	! python3 scripts/slvt_share.py tests/cases/slvt_over.def

# The withdrawn macro in no netlist and no GDS of either level.
check-withdrawn-final: $(RELEASE_PART_FINAL)/fdeq_part.v $(RELEASE_PART_FINAL)/fdeq_part.gds $(RELEASE_TOP_FINAL)/fdeq_top.v $(RELEASE_TOP_FINAL)/fdeq_top.gds
	scripts/check_withdrawn_macro.sh $^

# A GDS cannot be committed, so the bad layout is written here.
check-withdrawn-bad:
	mkdir -p $(BUILD)/withdrawn
	$(PYTHON_EXE) tests/cases/withdrawn_macro_gds.py $(BUILD)/withdrawn/withdrawn_macro.gds.gz
	! scripts/check_withdrawn_macro.sh $(BUILD)/withdrawn/withdrawn_macro.gds.gz
	! scripts/check_withdrawn_macro.sh tests/cases/withdrawn_macro.v

# IR DROP OF BOTH LEVELS
IR_CASE_LOGS := $(BUILD)/ir_total

ir-total:
	python3 scripts/ir_total.py $(RELEASE_PART_SIGNOFF)/report.json $(RELEASE_TOP_SIGNOFF)/report.json

# The sum must pass a good pair, and refuse a pair over 3%, a report
# without its ir check and a rail that was not measured.
ir-total-cases:
	mkdir -p $(IR_CASE_LOGS)
	python3 scripts/ir_total.py tests/cases/ir_part.json tests/cases/ir_top_good.json
	for case in over no_ir rail_error; do \
	  if python3 scripts/ir_total.py tests/cases/ir_part.json tests/cases/ir_top_$$case.json \
	    > $(IR_CASE_LOGS)/$$case.log 2>&1; then \
	    echo "error: the IR sum passed tests/cases/ir_top_$$case.json"; exit 1; \
	  fi; \
	done
	grep -x 'VSS .* FAIL' $(IR_CASE_LOGS)/over.log
	grep 'the ir check did not run' $(IR_CASE_LOGS)/no_ir.log
	grep 'no drop was measured on VSS' $(IR_CASE_LOGS)/rail_error.log

# READ VERDICT
# The register port's read verdict takes only hclk registers without
# asynchronous set or clear, AHB inputs and constants. The register port of
# release 1.0, whose verdict took the DSP reset synchronizer's output and
# hresetn, is the bad case.
VERDICT_CELLS = --liberty '$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*'
VERDICT_CONE = timeout 600 $(PYTHON_EXE) scripts/verdict_cone.py $(VERDICT_CELLS)
VERDICT_TOP_CONE = $(VERDICT_CONE) --liberty $(RELEASE_PART_VIEWS)/fdeq_part_slow.lib
VERDICT_DIR := $(BUILD)/verdict_cone

.PHONY: verdict-cone verdict-cone-cases

verdict-cone: $(TOP14_DIR)/synth/fdeq_top.v $(RELEASE_TOP_FINAL)/fdeq_top.v
	for netlist in $^; do $(VERDICT_TOP_CONE) $$netlist || exit 1; done

verdict-cone-cases:
	mkdir -p $(VERDICT_DIR)
	$(VERDICT_CONE) tests/cases/verdict_cone_good.v
	$(VERDICT_CONE) tests/cases/verdict_cone_bad.v > $(VERDICT_DIR)/bad.txt; test $$? -eq 1
	grep -q '^path from flip-flop with asynchronous set or clear: u_dsp_reset_hclk_sync\.' $(VERDICT_DIR)/bad.txt

# TOP IR DROP WITH SPREAD PARTITION CURRENT
# Sign-off draws each partition's current at its centre height. This check draws it
# along the partition's supply straps, where its cells and register files
# take it, and fails above the top's share of the IR drop limit.
IR_SPREAD_TOP ?= $(RELEASE_TOP_SIGNOFF)
IR_SPREAD_PART ?= $(RELEASE_PART_SIGNOFF)
IR_SPREAD_DIR := $(BUILD)/irspread
IR_SPREAD_INPUTS := $(IR_SPREAD_TOP)/layout/final.odb $(IR_SPREAD_TOP)/power/instances.tsv \
	$(IR_SPREAD_PART)/layout/final.odb $(IR_SPREAD_PART)/power/instances.tsv $(IR_SPREAD_PART)/report.json
IR_SPREAD_RUN = TOP_ODB=$(IR_SPREAD_TOP)/layout/final.odb TOP_POWER=$(IR_SPREAD_TOP)/power/instances.tsv \
	PART_ODB=$(IR_SPREAD_PART)/layout/final.odb PART_POWER=$(IR_SPREAD_PART)/power/instances.tsv \
	PART_REPORT=$(IR_SPREAD_PART)/report.json \
	IR_LIMIT_PCT=$$(sed -n 's/^ir_drop_pct *= *//p' signoff/fdeq_top.limits.toml) \
	openroad -exit -no_init -threads $(NUM_CORES) scripts/ir_spread.tcl

ir-spread: $(IR_SPREAD_INPUTS)
	mkdir -p $(IR_SPREAD_DIR)/good
	IR_DIR=$(IR_SPREAD_DIR)/good PART_SCALE=1 $(IR_SPREAD_RUN) 2>&1 | tee $(IR_SPREAD_DIR)/good/ir_spread.log

# Twenty times the partition power must fail on both rails.
ir-spread-bad: $(IR_SPREAD_INPUTS)
	mkdir -p $(IR_SPREAD_DIR)/bad
	if IR_DIR=$(IR_SPREAD_DIR)/bad PART_SCALE=20 $(IR_SPREAD_RUN) > $(IR_SPREAD_DIR)/bad/ir_spread.log 2>&1; then \
	  echo "error: the spread IR check passed twenty times the partition power"; exit 1; \
	fi
	grep '^spread *VDD .* FAIL$$' $(IR_SPREAD_DIR)/bad/ir_spread.log
	grep '^spread *VSS .* FAIL$$' $(IR_SPREAD_DIR)/bad/ir_spread.log

