# DRC WINDOWS
# The sign-off deck checks a sample of each layout's windows of about 10 um.
# These targets list the windows that the partition ECO changed, or every
# window of a level, and which draws checked them: the sign-off run's own
# draw and the extra seeds below.
DRC_DRAWS := $(BUILD)/drc_draws
DRC_WINDOWS_LEF := $(addprefix --lef ,$(sort $(wildcard $(PLATFORM_DIR)/lef/asap7*.lef)))
DRC_WINDOWS = $(PYTHON_EXE) scripts/drc_windows.py $(DRC_WINDOWS_LEF) -j 4

.PHONY: drc-draws-part drc-windows-part drc-windows-bad
.PHONY: drc-draws-part-all drc-coverage-part drc-draws-top drc-coverage-top drc-coverage-bad

# PARTITION OF RELEASE 1.2
DRC_PART_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12
DRC_PART_DEFAULT ?= $(PART12_SIGNOFF)
DRC_PART_FOLDERS = $(DRC_PART_DEFAULT) $(addprefix $(DRC_DRAWS)/part/seed,$(DRC_PART_SEEDS))
DRC_PART_WINDOWS = $(DRC_WINDOWS) $(ECO12_FINAL)/fdeq_part.def $(PART_FUNCTIONAL_ECO_REPORT) --base $(ECO12_BASE_DEF)

drc-draws-part: $(addsuffix /report.json,$(addprefix $(DRC_DRAWS)/part/seed,$(DRC_PART_SEEDS)))

$(DRC_DRAWS)/part/seed%/report.json:
	signoff run signoff/fdeq_part_eco.toml --only drc --seed $* -j 4 --out $(@D)

drc-windows-part:
	$(DRC_PART_WINDOWS) $(DRC_PART_FOLDERS)

# EVERY WINDOW OF A LEVEL
# The macros' LEF is added so that the cells at a judged marker can be
# named. Set DRC_COVERAGE_FLAGS=--fail-uncovered to fail on a window that
# no draw checked. The sign-off run's own draw is taken once its report is
# written, because a run still in progress holds only some of its windows.
DRC_COVERAGE_FLAGS ?=
DRC_COVERAGE = $(DRC_WINDOWS) --all $(DRC_COVERAGE_FLAGS)

# EVERY WINDOW OF THE PARTITION
# The partition of release 1.3 is the ECO'd partition of release 1.2.
DRC_PART_ALL_SEEDS := $(shell seq 1 39)
DRC_PART_ALL_FOLDERS = $(if $(wildcard $(RELEASE_PART_SIGNOFF)/report.json),$(RELEASE_PART_SIGNOFF)) $(addprefix $(DRC_DRAWS)/part/seed,$(DRC_PART_ALL_SEEDS))
DRC_PART_COVERAGE = $(DRC_COVERAGE) --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(RELEASE_PART_FINAL)/fdeq_part.def

drc-draws-part-all: $(addsuffix /report.json,$(addprefix $(DRC_DRAWS)/part/seed,$(DRC_PART_ALL_SEEDS)))

drc-coverage-part:
	$(DRC_PART_COVERAGE) $(DRC_PART_ALL_FOLDERS)

# EVERY WINDOW OF THE TOP
DRC_TOP_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 19 20 39 40 13 14 15 16 17 18 21 22 25 28 30 31 35 43 45
DRC_TOP_FOLDERS = $(if $(wildcard $(RELEASE_TOP_SIGNOFF)/report.json),$(RELEASE_TOP_SIGNOFF)) $(addprefix $(DRC_DRAWS)/top/seed,$(DRC_TOP_SEEDS))
DRC_TOP_COVERAGE = $(DRC_COVERAGE) --lef $(RELEASE_PART_VIEWS)/fdeq_part.lef $(RELEASE_TOP_FINAL)/fdeq_top.def

drc-draws-top: $(addsuffix /report.json,$(addprefix $(DRC_DRAWS)/top/seed,$(DRC_TOP_SEEDS)))

$(DRC_DRAWS)/top/seed%/report.json:
	signoff run signoff/fdeq_top_1_3.toml --only drc --seed $* -j 4 --out $(@D)

drc-coverage-top:
	$(DRC_TOP_COVERAGE) $(DRC_TOP_FOLDERS)

# BAD INPUTS
drc-windows-bad:
	mkdir -p $(DRC_DRAWS)/empty
	if $(DRC_PART_WINDOWS) $(DRC_DRAWS)/empty; then \
	  echo "error: the window list took a DRC folder without windows"; exit 1; \
	fi
	if $(DRC_WINDOWS) $(ECO12_FINAL)/fdeq_part.def tests/cases/drc_windows_bad_kind.tsv --base $(ECO12_BASE_DEF) $(DRC_PART_FOLDERS); then \
	  echo "error: the window list took a change report with an unknown kind"; exit 1; \
	fi
	if $(DRC_WINDOWS) $(ECO12_FINAL)/missing.def $(PART_FUNCTIONAL_ECO_REPORT) --base $(ECO12_BASE_DEF) $(DRC_PART_FOLDERS); then \
	  echo "error: the window list took a missing DEF"; exit 1; \
	fi

# Each case must fail for its own reason, so the message is checked too.
DRC_BAD_DRAW := $(DRC_DRAWS)/part/seed$(firstword $(DRC_PART_ALL_SEEDS))

drc-coverage-bad: $(DRC_BAD_DRAW)/report.json
	mkdir -p $(DRC_DRAWS)/empty $(DRC_DRAWS)/bad
	if $(DRC_PART_COVERAGE) $(DRC_BAD_DRAW) $(DRC_DRAWS)/empty 2> $(DRC_DRAWS)/bad/empty.txt; then \
	  echo "error: the coverage took a DRC folder without windows"; exit 1; \
	fi
	grep "holds no windows" $(DRC_DRAWS)/bad/empty.txt
	if $(DRC_COVERAGE) $(RELEASE_PART_FINAL)/missing.def $(DRC_BAD_DRAW) 2> $(DRC_DRAWS)/bad/missing.txt; then \
	  echo "error: the coverage took a missing DEF"; exit 1; \
	fi
	grep "missing.def cannot be read" $(DRC_DRAWS)/bad/missing.txt
	$(PYTHON_EXE) tests/cases/drc_bad_draws.py $(DRC_BAD_DRAW) $(DRC_DRAWS)/bad
	if $(DRC_PART_COVERAGE) $(DRC_DRAWS)/bad/garbled 2> $(DRC_DRAWS)/bad/garbled.txt; then \
	  echo "error: the coverage took a markers list that it cannot read"; exit 1; \
	fi
	grep "not a rule and a box" $(DRC_DRAWS)/bad/garbled.txt
	if $(DRC_PART_COVERAGE) $(DRC_DRAWS)/bad/judged > $(DRC_DRAWS)/bad/judged.txt 2>&1; then \
	  echo "error: the coverage took a draw with a judged marker"; exit 1; \
	fi
	grep -A 2 "M2.S.1" $(DRC_DRAWS)/bad/judged.txt
	grep "FAIL judged markers 1 " $(DRC_DRAWS)/bad/judged.txt
	if $(DRC_PART_COVERAGE) --fail-uncovered $(DRC_BAD_DRAW) > $(DRC_DRAWS)/bad/uncovered.txt 2>&1; then \
	  echo "error: the coverage took a window that no draw checked"; exit 1; \
	fi
	grep "windows were never drawn" $(DRC_DRAWS)/bad/uncovered.txt
