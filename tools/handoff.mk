# HAND-OFF VIEWS
# The views that chip integration takes, for both levels, from the final
# copies and the timing views. HANDOFF_WORK holds the sessions' logs and is
# not part of the set.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
# The top of the release, which is the ECO'd layout from release 1.1 on.
HANDOFF_TOP_FINAL ?= $(ECO_DIR)/final
HANDOFF_TOP_VIEWS ?= $(ECO_DIR)/views
# Every call that writes a file of the set must name its run, for example
# HANDOFF_RUN="run 23". make signoff gives its own label.
HANDOFF_RUN ?=
HANDOFF_THREADS ?= $(NUM_CORES)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_CHECK_CORNERS := slow fast
HANDOFF_UNANNOTATED_LIMIT ?= 10

# Each level's files: $(1) level.
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))

HANDOFF_FILES := $(call handoff_files,fdeq_part) $(call handoff_files,fdeq_top)

.PHONY: handoff handoff-check handoff-check-bad handoff-manifest-bad

handoff: $(HANDOFF_DIR)/MANIFEST.rst

# RUN RECORD
# Each file's commit and run label go beside it into HANDOFF_WORK, for the
# manifest. A commit marked + had uncommitted changes. Make expands the
# whole recipe before its first line runs, so a missing label stops the
# rule before anything is copied.
HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD 2>/dev/null || echo unknown)$(if $(shell git status --porcelain 2>/dev/null),+)
handoff_run_given = $(if $(filter-out unrecorded,$(strip $(HANDOFF_RUN))),,$(error HANDOFF_RUN names no run. Give the run that writes the hand-off set))
handoff_stamp = $(handoff_run_given)mkdir -p $(HANDOFF_WORK)/runs/$(notdir $(@D)) && \
	printf '%s\t%s\n' "$(HANDOFF_COMMIT)" "$(HANDOFF_RUN)" > $(HANDOFF_WORK)/runs/$(notdir $(@D))/$(@F)

handoff_copy = mkdir -p $(@D) && cp $< $@ && $(handoff_stamp)

# PARTITION
$(HANDOFF_DIR)/fdeq_part/fdeq_part.gds: $(PART_FINAL)/fdeq_part.gds
	$(handoff_copy)

$(HANDOFF_DIR)/fdeq_part/fdeq_part.v: $(PART_FINAL)/fdeq_part.v
	$(handoff_copy)

$(HANDOFF_DIR)/fdeq_part/fdeq_part.lef: $(PART_DIR)/views/fdeq_part.lef
	$(handoff_copy)

$(HANDOFF_DIR)/fdeq_part/fdeq_part_%.lib: $(PART_DIR)/views/fdeq_part_%.lib
	$(handoff_copy)

# The kit has one set of extraction rules, so every corner gets the same
# extraction. The manifest says so and checks it.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fdeq_part/fdeq_part_$(corner).spef): $(PART_FINAL)/fdeq_part.spef
	$(handoff_copy)

# TOP
$(HANDOFF_DIR)/fdeq_top/fdeq_top.gds: $(HANDOFF_TOP_FINAL)/fdeq_top.gds
	$(handoff_copy)

$(HANDOFF_DIR)/fdeq_top/fdeq_top.v: $(HANDOFF_TOP_FINAL)/fdeq_top.v
	$(handoff_copy)

$(HANDOFF_DIR)/fdeq_top/fdeq_top.lef: $(HANDOFF_TOP_VIEWS)/fdeq_top.lef
	$(handoff_copy)

$(HANDOFF_DIR)/fdeq_top/fdeq_top_%.lib: $(HANDOFF_TOP_VIEWS)/fdeq_top_%.lib
	$(handoff_copy)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fdeq_top/fdeq_top_$(corner).spef): $(HANDOFF_TOP_FINAL)/fdeq_top.spef
	$(handoff_copy)

# SDC OF EACH MODE AND CORNER
# The router times the set's netlist and parasitics with the project SDC and
# writes the constraints as resolved, and a second session must give the
# same worst slacks from the written file. The port budgets count from the
# mean clock arrival, which the SDC resolves to a reference register at each
# corner, so every corner has its own file. The stem is MODE_CORNER.
# $(1) level, $(2) project SDC, $(3) Liberty beside the kit's, $(4) step.
handoff_sdc_session = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DESIGN=$(1) \
	HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	HANDOFF_LIBERTY="$(3)" HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(lastword $(subst _, ,$*)).spef \
	PROJECT_SDC=$(2) HANDOFF_SDC=$(HANDOFF_WORK)/sdc/$(1)_$*.sdc HANDOFF_RECORD=$(HANDOFF_WORK)/sdc/$(1)_$*.slack \
	HANDOFF_STEP=$(4) laypnr -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl \
	> $(HANDOFF_WORK)/sdc/$(1)_$*_$(4).log 2>&1 || (tail -20 $(HANDOFF_WORK)/sdc/$(1)_$*_$(4).log; exit 1)

define handoff_sdc
mkdir -p $(HANDOFF_WORK)/sdc $(@D)
$(call handoff_sdc_session,$(1),$(2),$(3),write)
$(call handoff_sdc_session,$(1),$(2),$(3),compare)
grep -h '^$(1) ' $(HANDOFF_WORK)/sdc/$(1)_$*_compare.log
cp $(HANDOFF_WORK)/sdc/$(1)_$*.sdc $@
$(handoff_stamp)
endef

HANDOFF_PART_SDCS := $(filter %.sdc,$(call handoff_files,fdeq_part))
HANDOFF_TOP_SDCS := $(filter %.sdc,$(call handoff_files,fdeq_top))

$(HANDOFF_PART_SDCS): $(HANDOFF_DIR)/fdeq_part/fdeq_part_%.sdc: $(PART_SDC) scripts/handoff_sdc.tcl \
	$(HANDOFF_DIR)/fdeq_part/fdeq_part.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fdeq_part/fdeq_part_$(corner).spef)
	$(call handoff_sdc,fdeq_part,$(PART_SDC),$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib)

$(HANDOFF_TOP_SDCS): $(HANDOFF_DIR)/fdeq_top/fdeq_top_%.sdc: $(TOP_SDC) scripts/handoff_sdc.tcl \
	$(HANDOFF_DIR)/fdeq_top/fdeq_top.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fdeq_top/fdeq_top_$(corner).spef \
	  $(HANDOFF_DIR)/fdeq_part/fdeq_part_$(corner).lib)
	$(call handoff_sdc,fdeq_top,$(TOP_SDC),$(HANDOFF_DIR)/fdeq_part/fdeq_part_$(lastword $(subst _, ,$*)).lib)

# MANIFEST
# Written on every call, because the commit and the run label change
# without the files.
$(HANDOFF_DIR)/MANIFEST.rst: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --views $(HANDOFF_DIR) --runs $(HANDOFF_WORK)/runs --run "$(HANDOFF_RUN)" \
	  --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	  --extraction-rules "$(wildcard $(PLATFORM_DIR)/*.rules)" --out $@

# READ-BACK
# The top's set, read by openroad as chip integration reads it, in every
# mode at the slow and fast corners. Every session runs, and the target
# fails at the end if one of them failed. $(1) set, $(2) mode, $(3) corner,
# $(4) log.
handoff_check_session = HANDOFF_SET=$(1) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	HANDOFF_UNANNOTATED_LIMIT=$(HANDOFF_UNANNOTATED_LIMIT) \
	openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_check.tcl > $(4) 2>&1

handoff-check: $(HANDOFF_DIR)/MANIFEST.rst scripts/handoff_check.tcl
	mkdir -p $(HANDOFF_WORK)/check
	@status=0; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
	  log=$(HANDOFF_WORK)/check/$(mode)_$(corner).log; \
	  $(call handoff_check_session,$(HANDOFF_DIR),$(mode),$(corner),$$log) || status=1; \
	  grep -h '^read back\|^PASS\|^FAIL' $$log || { echo "FAIL $(mode) $(corner): no result in $$log"; status=1; };)) \
	exit $$status

# The read-back must fail on a copy of the set without the partition's slow
# Liberty view, and on that file. The copy is made of hard links, so that it
# takes no space.
HANDOFF_BAD_SET := $(HANDOFF_WORK)/missing_view

handoff-check-bad: $(HANDOFF_FILES) scripts/handoff_check.tcl
	rm -rf $(HANDOFF_BAD_SET)
	mkdir -p $(HANDOFF_BAD_SET)
	cp -al $(HANDOFF_DIR)/fdeq_part $(HANDOFF_DIR)/fdeq_top $(HANDOFF_DIR)/MANIFEST.rst $(HANDOFF_BAD_SET)/
	rm $(HANDOFF_BAD_SET)/fdeq_part/fdeq_part_slow.lib
	if $(call handoff_check_session,$(HANDOFF_BAD_SET),func,slow,$(HANDOFF_BAD_SET).log); then \
	  echo "error: the read-back passed a set without fdeq_part/fdeq_part_slow.lib"; exit 1; \
	fi
	grep '^FAIL missing fdeq_part/fdeq_part_slow.lib$$' $(HANDOFF_BAD_SET).log

# The read-back must also fail on a set whose manifest names no run, once
# with the label removed and once with the old placeholder. The read-back
# takes the manifest before any view, so the copy holds the manifest alone.
HANDOFF_NO_RUN_SET := $(HANDOFF_WORK)/no_run

handoff-manifest-bad: $(HANDOFF_DIR)/MANIFEST.rst scripts/handoff_check.tcl
	rm -rf $(HANDOFF_NO_RUN_SET)
	mkdir -p $(HANDOFF_NO_RUN_SET)
	grep -q '^:Run: ..*' $<
	for label in "" unrecorded; do \
	  sed "s/^:Run: .*/:Run: $$label/" $< > $(HANDOFF_NO_RUN_SET)/MANIFEST.rst; \
	  log=$(HANDOFF_NO_RUN_SET)/label_$${label:-removed}.log; \
	  if $(call handoff_check_session,$(HANDOFF_NO_RUN_SET),func,slow,$$log); then \
	    echo "error: the read-back passed a manifest with the run label '$$label'"; exit 1; \
	  fi; \
	  grep '^FAIL MANIFEST.rst has no run label' $$log || exit 1; \
	done
