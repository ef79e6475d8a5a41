# DRC WINDOWS OF THE ECOS
# The sign-off deck checks a sample of each layout's windows of about 10 um.
# These targets list the windows that an ECO changed and which draws checked
# them, the sign-off run's own draw and the extra seeds below.
DRC_DRAWS := $(BUILD)/drc_draws
DRC_WINDOWS_LEF := $(addprefix --lef ,$(sort $(wildcard $(PLATFORM_DIR)/lef/asap7*.lef)))
DRC_WINDOWS = $(PYTHON_EXE) scripts/drc_windows.py $(DRC_WINDOWS_LEF) -j 4

# TOP OF RELEASE 1.1
# The sign-off run's own draw is the one of seed 0.
DRC_TOP_SEEDS := 1 3 5 10 12 15 18 19
DRC_TOP_DEFAULT ?= $(ECO_TOP_SIGNOFF)
DRC_TOP_FOLDERS = $(DRC_TOP_DEFAULT) $(addprefix $(DRC_DRAWS)/top/seed,$(DRC_TOP_SEEDS))
DRC_TOP_WINDOWS = $(DRC_WINDOWS) $(ECO_TOP_FINAL)/fdeq_top.def $(FUNCTIONAL_ECO_CHANGES) --base $(ECO_BASE_DEF)

.PHONY: drc-draws-top drc-windows-top drc-draws-part drc-windows-part drc-windows-bad

drc-draws-top: $(addsuffix /report.json,$(addprefix $(DRC_DRAWS)/top/seed,$(DRC_TOP_SEEDS)))

$(DRC_DRAWS)/top/seed%/report.json:
	signoff run signoff/fdeq_top_eco.toml --only drc --seed $* -j 4 --out $(@D)

drc-windows-top:
	$(DRC_TOP_WINDOWS) $(DRC_TOP_FOLDERS)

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

# BAD INPUTS
drc-windows-bad:
	mkdir -p $(DRC_DRAWS)/empty
	if $(DRC_TOP_WINDOWS) $(DRC_DRAWS)/empty; then \
	  echo "error: the window list took a DRC folder without windows"; exit 1; \
	fi
	if $(DRC_WINDOWS) $(ECO_TOP_FINAL)/fdeq_top.def tests/cases/drc_windows_bad_kind.tsv --base $(ECO_BASE_DEF) $(DRC_TOP_FOLDERS); then \
	  echo "error: the window list took a change report with an unknown kind"; exit 1; \
	fi
	if $(DRC_WINDOWS) $(ECO_TOP_FINAL)/missing.def $(FUNCTIONAL_ECO_CHANGES) --base $(ECO_BASE_DEF) $(DRC_TOP_FOLDERS); then \
	  echo "error: the window list took a missing DEF"; exit 1; \
	fi
