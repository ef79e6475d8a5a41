SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

comma := ,

BUILD ?= build
# Flow runs repeat exactly only at one thread count, so it is fixed.
NUM_CORES := 8
PYTHON_EXE ?= python3
PLATFORM_DIR := $(abspath build/platform/asap7)
export PLATFORM_DIR

# PARTITION
PART_DIR := $(BUILD)/fdeq_part
PART_RTL := rtl/fdeq_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) $(sort $(wildcard rtl/part/*.sv))
PART_SDC := constraints/fdeq_part.sdc
PART_RESULTS := $(PART_DIR)/orfs/results/asap7/fdeq_part/base
PART_FINAL := $(PART_DIR)/final
# Each flow stage starts again when one of its own inputs has changed, and
# the flow then redoes the stages after it. The netlist and SDC count here
# too, because the flow is told to take them as old.
PART_STAGE_SCRIPTS := \
	1_synth:flow/fdeq_part/config.mk,$(PART_RESULTS)/1_2_yosys.v,$(PART_RESULTS)/1_2_yosys.sdc \
	2_1_floorplan:flow/scripts/scan_swap.tcl,flow/scripts/clock_root.tcl \
	2_2_floorplan_macro:flow/scripts/fdeq_part_macros.tcl,flow/scripts/fdeq_part_pins.tcl \
	2_4_floorplan_pdn:flow/scripts/fdeq_part_pdn.tcl \
	3_3_place_gp:flow/scripts/scan_stitch.tcl,flow/scripts/clock_root.tcl \
	3_4_place_resized:flow/scripts/fdeq_part_repair.tcl,flow/scripts/port_buffers.tcl \
	4_1_cts:flow/scripts/pre_cts.tcl,flow/scripts/post_cts_repair.tcl
PART_FLOW_FILES := $(filter-out $(PART_RESULTS)/%,$(foreach entry,$(PART_STAGE_SCRIPTS),$(subst $(comma), ,$(lastword $(subst :, ,$(entry))))))
PART_DROP_STALE = for entry in $(PART_STAGE_SCRIPTS); do \
	  stage=$(PART_RESULTS)/$$(echo $$entry | cut -d: -f1).odb; \
	  for script in $$(echo $$entry | cut -d: -f2 | tr , ' '); do \
	    if [[ -f $$stage && $$script -nt $$stage ]]; then rm -f $$stage; fi; \
	  done; \
	done

.PHONY: platform synth-part place-part final-part counts check-floorplan check-floorplan-bad views-part image-part timing-part

platform:
	flow/kit/make_platform.sh $(PLATFORM_DIR)

# Runs every time, but the copy's stamp only changes with its inputs' content.
$(PLATFORM_DIR)/.inputs.sha256: FORCE
	flow/kit/make_platform.sh $(PLATFORM_DIR)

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

# FLOORPLAN CHECK
CHECK_FLOORPLAN = FLOORPLAN_DEF=$(PART_DIR)/2_floorplan.def PART_CONFIG=flow/fdeq_part/config.mk \
	openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan: $(PART_DIR)/2_floorplan.def $(PART_DIR)/3_place.def
	PLACED_DEF=$(PART_DIR)/3_place.def $(CHECK_FLOORPLAN)

# The check must fail on a copy whose output bin and tap pins traded places.
check-floorplan-bad: $(PART_DIR)/2_floorplan.def $(PART_DIR)/3_place.def
	python3 tests/cases/swap_def_pins.py $(PART_DIR)/3_place.def $(PART_DIR)/3_place_swapped.def
	if PLACED_DEF=$(PART_DIR)/3_place_swapped.def $(CHECK_FLOORPLAN) > $(PART_DIR)/3_place_swapped.log 2>&1; then \
	  echo "error: the floorplan check passed a partition with misplaced pins"; exit 1; \
	fi
	grep '^FAIL' $(PART_DIR)/3_place_swapped.log

views-part: $(PART_DIR)/views/fdeq_part.lef $(PART_DIR)/views/fdeq_part_slow.lib \
	$(PART_DIR)/views/fdeq_part_typical.lib $(PART_DIR)/views/fdeq_part_fast.lib

include tools/tools.mk
include tools/top.mk
include tools/equiv.mk
include tools/scan_shift.mk
include tools/fourstate.mk
include tools/flat.mk

# CONTINUOUS INTEGRATION
# The reference model, the function checks of sign-off, the partition's flow
# through placement with its floorplan and equivalence checks, the early
# constraint checks of both levels on their placed layouts (the top's on the
# routed partition's views), and the bad inputs of the own checks that need
# no layout.
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-model ci-function ci-flow early-part early-top check-withdrawn

ci: ci-model ci-function ci-flow

ci-model:
	python3 -m pytest -q model
	python3 model/make_cases.py --check

ci-function: $(PLATFORM_DIR)/.inputs.sha256
	signoff run signoff/fdeq_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top_function
	signoff run signoff/fdeq_part.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_part_function

ci-flow: check-floorplan check-floorplan-bad check-withdrawn check-withdrawn-bad ir-total-cases slvt-share-bad equiv-part early-part early-top

# The withdrawn macro in no netlist; the check must also refuse a netlist
# that names it.
check-withdrawn: $(PART_DIR)/synth/fdeq_part.v $(PART_DIR)/3_place.def $(TOP_DIR)/synth/fdeq_top.v
	scripts/check_withdrawn_macro.sh $^
	! scripts/check_withdrawn_macro.sh tests/cases/withdrawn_macro.v

early-part: $(PART_DIR)/3_place.def
	signoff run signoff/fdeq_part.toml --early $< --out $(SIGNOFF_OUT)/ci_part_early

early-top: $(TOP_DIR)/3_place.def $(PART_DIR)/views/fdeq_part_typical.lib
	signoff run signoff/fdeq_top.toml --early $< --out $(SIGNOFF_OUT)/ci_top_early

.PHONY: FORCE
FORCE:

# SIGN-OFF
# Both levels from a clean checkout to GDS and their hand-off views, the
# sign-off command at each level, the partition first because the top
# needs its verdict, and then the project's own checks. Every step runs
# even after another has failed, and the target fails at the end.
# SIGNOFF_FLAGS = --record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-part signoff-top own-checks slvt-share slvt-share-bad ir-total ir-total-cases ir-spread ir-spread-bad \
	check-withdrawn-final check-withdrawn-bad

signoff: final-part views-part final-top views-top
	@failed=""; \
	$(MAKE) --no-print-directory signoff-part || failed="$$failed fdeq_part"; \
	$(MAKE) --no-print-directory signoff-top || failed="$$failed fdeq_top"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [[ -n $$failed ]]; then echo "make signoff failed:$$failed"; exit 1; fi

signoff-part: final-part views-part
	signoff run signoff/fdeq_part.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fdeq_part

signoff-top: final-top views-top
	signoff run signoff/fdeq_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fdeq_top

# Every check runs, and the target fails if any of them failed.
OWN_CHECKS := scan-shift fourstate flat-timing flat-timing-bad ir-total ir-total-cases ir-spread ir-spread-bad slvt-share slvt-share-bad \
	check-withdrawn-final check-withdrawn-bad check-floorplan check-floorplan-bad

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
slvt-share: $(PART_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def
	python3 scripts/slvt_share.py $^

slvt-share-bad:
	! python3 scripts/slvt_share.py tests/cases/slvt_over.def

# The withdrawn macro in no netlist and no GDS of either level.
check-withdrawn-final: $(PART_FINAL)/fdeq_part.v $(PART_FINAL)/fdeq_part.gds $(TOP_FINAL)/fdeq_top.v $(TOP_FINAL)/fdeq_top.gds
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
	python3 scripts/ir_total.py $(SIGNOFF_OUT)/fdeq_part/report.json $(SIGNOFF_OUT)/fdeq_top/report.json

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

# TOP IR DROP WITH SPREAD PARTITION CURRENT
# Sign-off draws each partition's current at one node. This check draws it
# along the partition's supply straps, where its cells and register files
# take it, and fails above the top's share of the IR drop limit.
IR_SPREAD_TOP ?= $(SIGNOFF_OUT)/fdeq_top
IR_SPREAD_PART ?= $(SIGNOFF_OUT)/fdeq_part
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

