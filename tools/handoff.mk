# HAND-OFF VIEWS
# The views that chip integration takes, for both levels, from the final
# copies and the timing views. HANDOFF_WORK holds the sessions' logs and is
# not part of the set.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
# The levels of the release. Earlier releases' sets are written from their
# own release commits.
HANDOFF_PART_FINAL ?= $(RELEASE_PART_FINAL)
HANDOFF_PART_VIEWS ?= $(RELEASE_PART_VIEWS)
HANDOFF_TOP_FINAL ?= $(RELEASE_TOP_FINAL)
HANDOFF_TOP_VIEWS ?= $(RELEASE_TOP_VIEWS)
HANDOFF_RELEASE ?= 1.4
HANDOFF_PART_RELEASE ?= 1.4
HANDOFF_TOP_RELEASE ?= 1.4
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

# The release's source tree, which the set carries in src/ because the
# partition's alignment buffer in the checkout's rtl/ stays as frozen, with
# its change as a patch. Its files are the checkout's and those that the
# patches add.
HANDOFF_SRC ?= $(RELEASE_SRC)
HANDOFF_SRC_PATCHES ?= $(RELEASE_PATCHES)
HANDOFF_SOURCE_NAMES := $(sort $(shell git ls-files $(ECO_COPIED) 2>/dev/null) \
	$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(HANDOFF_SRC_PATCHES) /dev/null))
HANDOFF_SOURCES := $(addprefix $(HANDOFF_DIR)/src/,$(HANDOFF_SOURCE_NAMES))

.PHONY: handoff handoff-check handoff-check-bad handoff-manifest-bad handoff-sources-bad

handoff: $(HANDOFF_DIR)/MANIFEST.rst

# RUN RECORD
# Each file's commit and run label go beside it into HANDOFF_WORK, for the
# manifest. A commit marked + had uncommitted changes. Make expands the
# whole recipe before its first line runs, so a missing label stops the
# rule before anything is copied.
HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD 2>/dev/null || echo unknown)$(if $(shell git status --porcelain 2>/dev/null),+)
handoff_run_given = $(if $(filter-out unrecorded,$(strip $(HANDOFF_RUN))),,$(error HANDOFF_RUN names no run. Give the run that writes the hand-off set))
handoff_stamp = $(handoff_run_given)mkdir -p $(dir $(HANDOFF_WORK)/runs/$(patsubst $(HANDOFF_DIR)/%,%,$@)) && \
	printf '%s\t%s\n' "$(HANDOFF_COMMIT)" "$(HANDOFF_RUN)" > $(HANDOFF_WORK)/runs/$(patsubst $(HANDOFF_DIR)/%,%,$@)

handoff_copy = mkdir -p $(@D) && cp $< $@ && $(handoff_stamp)

# PARTITION
$(HANDOFF_DIR)/fdeq_part/fdeq_part.gds: $(HANDOFF_PART_FINAL)/fdeq_part.gds
	$(handoff_copy)

$(HANDOFF_DIR)/fdeq_part/fdeq_part.v: $(HANDOFF_PART_FINAL)/fdeq_part.v
	$(handoff_copy)

$(HANDOFF_DIR)/fdeq_part/fdeq_part.lef: $(HANDOFF_PART_VIEWS)/fdeq_part.lef
	$(handoff_copy)

$(HANDOFF_DIR)/fdeq_part/fdeq_part_%.lib: $(HANDOFF_PART_VIEWS)/fdeq_part_%.lib
	$(handoff_copy)

# The kit has one set of extraction rules, so every corner gets the same
# extraction. The manifest says so and checks it.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fdeq_part/fdeq_part_$(corner).spef): $(HANDOFF_PART_FINAL)/fdeq_part.spef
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

# SOURCES
# A file that a patch adds exists only once the tree is patched.
HANDOFF_SRC_APPLIED := $(if $(strip $(HANDOFF_SRC_PATCHES)),$(HANDOFF_SRC)/.applied)

$(addprefix $(HANDOFF_SRC)/,$(HANDOFF_SOURCE_NAMES)): $(HANDOFF_SRC_APPLIED)

$(HANDOFF_SOURCES): $(HANDOFF_DIR)/src/%: $(HANDOFF_SRC)/%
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
HANDOFF_MANIFEST_RELEASE = --release $(HANDOFF_RELEASE) --part-release $(HANDOFF_PART_RELEASE) --top-release $(HANDOFF_TOP_RELEASE)
HANDOFF_MANIFEST_SOURCES = --sources "$(HANDOFF_SOURCE_NAMES)" --patches "$(HANDOFF_SRC_PATCHES)"

$(HANDOFF_DIR)/MANIFEST.rst: $(HANDOFF_FILES) $(HANDOFF_SOURCES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --views $(HANDOFF_DIR) --runs $(HANDOFF_WORK)/runs --run "$(HANDOFF_RUN)" \
	  $(HANDOFF_MANIFEST_RELEASE) $(HANDOFF_MANIFEST_SOURCES) --tree $(HANDOFF_SRC) --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	  --extraction-rules "$(wildcard $(PLATFORM_DIR)/*.rules)" --out $@

# READ-BACK
# Every file of the set must agree with its row of the manifest. The top's
# set is then read by laypnr as chip integration reads it, in every mode
# at the slow and fast corners. Every session runs, and the target fails at
# the end if one of them failed. $(1) set, $(2) mode, $(3) corner, $(4) log.
handoff_check_session = HANDOFF_SET=$(1) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	HANDOFF_UNANNOTATED_LIMIT=$(HANDOFF_UNANNOTATED_LIMIT) \
	laypnr -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_check.tcl > $(4) 2>&1

# The checks read the set that make handoff wrote, and never write it
# again, so they need no run label. A missing set fails.
handoff_set_written = test -f $(HANDOFF_DIR)/MANIFEST.rst || \
	{ echo "FAIL $(HANDOFF_DIR)/MANIFEST.rst is missing: write the set with make handoff HANDOFF_RUN=..."; exit 1; }

handoff-check: scripts/handoff_check.tcl
	@$(handoff_set_written)
	mkdir -p $(HANDOFF_WORK)/check
	@status=0; \
	python3 scripts/handoff_manifest.py --check $(HANDOFF_DIR) || status=1; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
	  log=$(HANDOFF_WORK)/check/$(mode)_$(corner).log; \
	  $(call handoff_check_session,$(HANDOFF_DIR),$(mode),$(corner),$$log) || status=1; \
	  grep -h '^read back\|^PASS\|^FAIL' $$log || { echo "FAIL $(mode) $(corner): no result in $$log"; status=1; };)) \
	exit $$status

# The read-back must fail on a copy of the set without the partition's slow
# Liberty view, and on that file. The copy is made of hard links, so that it
# takes no space.
HANDOFF_BAD_SET := $(HANDOFF_WORK)/missing_view

handoff-check-bad: scripts/handoff_check.tcl
	@$(handoff_set_written)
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

handoff-manifest-bad: scripts/handoff_check.tcl
	@$(handoff_set_written)
	rm -rf $(HANDOFF_NO_RUN_SET)
	mkdir -p $(HANDOFF_NO_RUN_SET)
	grep -q '^:Run: ..*' $(HANDOFF_DIR)/MANIFEST.rst
	for label in "" unrecorded; do \
	  sed "s/^:Run: .*/:Run: $$label/" $(HANDOFF_DIR)/MANIFEST.rst > $(HANDOFF_NO_RUN_SET)/MANIFEST.rst; \
	  log=$(HANDOFF_NO_RUN_SET)/label_$${label:-removed}.log; \
	  if $(call handoff_check_session,$(HANDOFF_NO_RUN_SET),func,slow,$$log); then \
	    echo "error: the read-back passed a manifest with the run label '$$label'"; exit 1; \
	  fi; \
	  grep '^FAIL MANIFEST.rst has no run label' $$log || exit 1; \
	done

# The manifest must refuse a set whose src/ lacks a source of the tree,
# holds one more or holds a changed one, and a tree with a file that the
# source list lacks. The read-back must refuse the same sets and one with a
# changed view. Each set or tree is a hard-linked copy, in which a file is
# copied before it is changed, so that the original stays as it was.
# $(1) set, $(2) expected line, $(3) tree.
HANDOFF_SOURCES_BAD := $(HANDOFF_WORK)/bad_sources
HANDOFF_BAD_SOURCE := rtl/part/fdeq_part_buffer.sv

handoff_bad_copy = rm -rf $(HANDOFF_SOURCES_BAD)/$(1) && mkdir -p $(HANDOFF_SOURCES_BAD)/$(1) && \
	cp -al $(HANDOFF_DIR)/fdeq_part $(HANDOFF_DIR)/fdeq_top $(HANDOFF_DIR)/src $(HANDOFF_DIR)/MANIFEST.rst $(HANDOFF_SOURCES_BAD)/$(1)/

handoff_bad_manifest = if python3 scripts/handoff_manifest.py --views $(HANDOFF_SOURCES_BAD)/$(1) --runs $(HANDOFF_WORK)/runs \
	  --run "$$(sed -n 's/^:Run: //p' $(HANDOFF_DIR)/MANIFEST.rst)" $(HANDOFF_MANIFEST_RELEASE) $(HANDOFF_MANIFEST_SOURCES) --tree $(3) \
	  --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	  --extraction-rules "$(wildcard $(PLATFORM_DIR)/*.rules)" --out $(HANDOFF_SOURCES_BAD)/$(1)_MANIFEST.rst \
	  > $(HANDOFF_SOURCES_BAD)/$(1)_manifest.log 2>&1; then \
	  echo "error: the manifest was written for the set $(1)"; exit 1; \
	fi; \
	grep -xF '$(2)' $(HANDOFF_SOURCES_BAD)/$(1)_manifest.log

handoff_bad_check = if python3 scripts/handoff_manifest.py --check $(HANDOFF_SOURCES_BAD)/$(1) > $(HANDOFF_SOURCES_BAD)/$(1)_check.log 2>&1; then \
	  echo "error: the read-back passed the set $(1)"; exit 1; \
	fi; \
	grep -xF '$(2)' $(HANDOFF_SOURCES_BAD)/$(1)_check.log

handoff-sources-bad: scripts/handoff_manifest.py
	@$(handoff_set_written)
	$(call handoff_bad_copy,missing)
	rm $(HANDOFF_SOURCES_BAD)/missing/src/$(HANDOFF_BAD_SOURCE)
	$(call handoff_bad_manifest,missing,error: src/$(HANDOFF_BAD_SOURCE) is missing,$(HANDOFF_SRC))
	$(call handoff_bad_check,missing,FAIL src/$(HANDOFF_BAD_SOURCE) is missing)
	$(call handoff_bad_copy,extra)
	cp $(HANDOFF_DIR)/src/$(HANDOFF_BAD_SOURCE) $(HANDOFF_SOURCES_BAD)/extra/src/rtl/part/extra.sv
	$(call handoff_bad_manifest,extra,error: src/rtl/part/extra.sv is not a source of the release,$(HANDOFF_SRC))
	$(call handoff_bad_check,extra,FAIL src/rtl/part/extra.sv has no row in MANIFEST.rst)
	$(call handoff_bad_copy,changed)
	cp --remove-destination $(HANDOFF_DIR)/src/$(HANDOFF_BAD_SOURCE) $(HANDOFF_SOURCES_BAD)/changed/src/$(HANDOFF_BAD_SOURCE)
	echo >> $(HANDOFF_SOURCES_BAD)/changed/src/$(HANDOFF_BAD_SOURCE)
	$(call handoff_bad_manifest,changed,error: src/$(HANDOFF_BAD_SOURCE) differs from its file in the tree,$(HANDOFF_SRC))
	$(call handoff_bad_check,changed,FAIL src/$(HANDOFF_BAD_SOURCE) differs from its row in MANIFEST.rst)
	$(call handoff_bad_copy,tree)
	rm -rf $(HANDOFF_SOURCES_BAD)/tree_src
	mkdir -p $(HANDOFF_SOURCES_BAD)/tree_src
	cp -al $(addprefix $(HANDOFF_SRC)/,$(ECO_COPIED)) $(HANDOFF_SOURCES_BAD)/tree_src/
	cp $(HANDOFF_SRC)/$(HANDOFF_BAD_SOURCE) $(HANDOFF_SOURCES_BAD)/tree_src/rtl/part/extra.sv
	$(call handoff_bad_manifest,tree,error: rtl/part/extra.sv is in the source tree but not in the source list,$(HANDOFF_SOURCES_BAD)/tree_src)
	$(call handoff_bad_copy,changed_view)
	cp --remove-destination $(HANDOFF_DIR)/fdeq_part/fdeq_part.lef $(HANDOFF_SOURCES_BAD)/changed_view/fdeq_part/fdeq_part.lef
	echo >> $(HANDOFF_SOURCES_BAD)/changed_view/fdeq_part/fdeq_part.lef
	$(call handoff_bad_check,changed_view,FAIL fdeq_part/fdeq_part.lef differs from its row in MANIFEST.rst)
