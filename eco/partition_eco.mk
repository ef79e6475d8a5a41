# RELEASE 1.2 SOURCES
# Release 1.2 changes the partition's alignment buffer on top of release
# 1.1. Its RTL and bench are the 1.1 copy with the patches of both releases
# applied, in a folder of their own, so that the 1.1 copy stays as it was.
ECO12_SRC := $(BUILD)/eco/src_1_2
ECO12_PATCHES := $(ECO_PATCHES) eco/read_enable.patch
ECO12_SOURCES := $(addprefix $(ECO12_SRC)/,$(shell git ls-files $(ECO_COPIED) 2>/dev/null))

.PHONY: eco-src-1-2

eco-src-1-2: $(ECO12_SRC)/.applied

$(ECO12_SRC)/.applied: $(ECO12_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null)
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SRC)
	cp -r $(ECO_COPIED) $(ECO12_SRC)/
	for patch in $(ECO12_PATCHES); do patch -s -p1 -d $(ECO12_SRC) < $$patch || exit 1; done
	touch $@

$(ECO12_SOURCES): $(ECO12_SRC)/.applied ;

# PARTITION ECO
# The functional ECO of release 1.2 starts from the routed partition of
# releases 1.0 and 1.1. Its DEF must be the one that the release run of 1.1
# signed off, byte for byte.
ECO12_DIR := $(BUILD)/fdeq_part_eco
ECO12_RTL_DIR := $(ECO12_SRC)/rtl
ECO12_BASE_DEF := $(PART_FINAL)/fdeq_part.def

.PHONY: eco-part-base-check

eco-part-base-check: $(ECO12_DIR)/base.ok

$(ECO12_DIR)/base.ok: $(ECO12_BASE_DEF) runs/release_1.1_part_def.sha256
	mkdir -p $(@D)
	sha256sum -c runs/release_1.1_part_def.sha256
	touch $@

$(ECO12_DIR)/patch.json: $(ECO12_DIR)/base.ok

# Settings of the apply step. The partition's hold is repaired to the same
# margin as the top's patch, and setup to 0.
PART_FUNCTIONAL_ECO_DIR := $(ECO12_DIR)/layout
PART_FUNCTIONAL_ECO_PATCH := $(ECO12_DIR)/patch.json
PART_FUNCTIONAL_ECO_HOLD_MARGIN := 6
PART_FUNCTIONAL_ECO_VARIANT := read_enable
PART_FUNCTIONAL_ECO_RESULTS := $(PART_FUNCTIONAL_ECO_DIR)/orfs/results/asap7/fdeq_part/$(PART_FUNCTIONAL_ECO_VARIANT)
PART_FUNCTIONAL_ECO_REPORT := $(PART_FUNCTIONAL_ECO_DIR)/orfs/reports/asap7/fdeq_part/$(PART_FUNCTIONAL_ECO_VARIANT)/6_functional_eco.tsv

# FINAL COPIES
ECO12_FINAL := $(ECO12_DIR)/final
ECO12_VIEWS := $(ECO12_DIR)/views

.PHONY: eco-part-final

eco-part-final: $(addprefix $(ECO12_FINAL)/fdeq_part.,gds def v spef sdc)

$(ECO12_FINAL)/fdeq_part.%: $(PART_FUNCTIONAL_ECO_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

# FROZEN TABLE
# As release 1.1's, from the partition ECO's change report.
PART_FROZEN_TABLE := signoff/fdeq_part_eco.frozen.toml
PART_FROZEN_WORK := $(ECO12_DIR)/frozen
PART_FROZEN_REASON := release 1.2 functional ECO: the removed cells are the four tie cells that held the register files' read enables high, left without a load when the enables took the bank bit of the read address
PART_FROZEN_RUN = python3 scripts/frozen_except.py $(PART_FUNCTIONAL_ECO_REPORT) --start $(ECO12_BASE_DEF) --reason "$(PART_FROZEN_REASON)"

.PHONY: frozen-except-part frozen-except-part-check

frozen-except-part: $(ECO12_FINAL)/fdeq_part.def
	$(PART_FROZEN_RUN) --out $(PART_FROZEN_TABLE)

frozen-except-part-check: $(ECO12_FINAL)/fdeq_part.def
	mkdir -p $(PART_FROZEN_WORK)
	$(PART_FROZEN_RUN) --out $(PART_FROZEN_WORK)/frozen.toml
	diff $(PART_FROZEN_TABLE) $(PART_FROZEN_WORK)/frozen.toml

# TOP OF RELEASE 1.2
# The 1.1 top's routed layout, unchanged, with the 1.2 partition. Only its
# GDS is merged again, with the partition's new GDS, and its timing views
# are written again from the partition's new views.
TOP12_DIR := $(BUILD)/fdeq_top_1_2
TOP12_FINAL := $(TOP12_DIR)/final
TOP12_VIEWS := $(TOP12_DIR)/views
TOP12_SIGNOFF := $(BUILD)/signoff/fdeq_top_1_2
PART12_SIGNOFF := $(BUILD)/signoff/fdeq_part_eco

.PHONY: top-1-2-final

top-1-2-final: $(addprefix $(TOP12_FINAL)/fdeq_top.,gds def v spef sdc)

$(addprefix $(TOP12_FINAL)/fdeq_top.,def v spef sdc): $(TOP12_FINAL)/fdeq_top.%: $(ECO_TOP_FINAL)/fdeq_top.%
	mkdir -p $(@D)
	cp $< $@

# RELEASE
# The levels of release 1.2, which the project's own checks and the
# hand-off take: the 1.2 partition and the 1.1 top around it.
RELEASE_PART_FINAL := $(ECO12_FINAL)
RELEASE_PART_VIEWS := $(ECO12_VIEWS)
RELEASE_PART_SIGNOFF := $(PART12_SIGNOFF)
RELEASE_PART_RTL := $(patsubst rtl/%,$(ECO12_SRC)/rtl/%,$(sort $(wildcard rtl/lib/*.sv rtl/mem/*.sv rtl/part/*.sv)))
RELEASE_TOP_FINAL := $(TOP12_FINAL)
RELEASE_TOP_VIEWS := $(TOP12_VIEWS)
RELEASE_TOP_SIGNOFF := $(TOP12_SIGNOFF)
PART_NETLIST := $(RELEASE_PART_FINAL)/fdeq_part.v

# PARTITION ABSTRACT
# The ECO must leave the partition's pins, outline and abstract as they
# were, so its LEF must equal the base's byte for byte. A copy with one pin
# shape moved must fail.
PART_LEF_WORK := $(ECO12_DIR)/lef

.PHONY: part-lef-check part-lef-check-bad

part-lef-check: $(ECO12_VIEWS)/fdeq_part.lef $(PART_DIR)/views/fdeq_part.lef
	cmp $(PART_DIR)/views/fdeq_part.lef $(ECO12_VIEWS)/fdeq_part.lef
	@echo "fdeq_part.lef of release 1.2 equals the base's"

part-lef-check-bad: $(ECO12_VIEWS)/fdeq_part.lef $(PART_DIR)/views/fdeq_part.lef
	mkdir -p $(PART_LEF_WORK)
	awk '/^ *RECT / && !moved { $$2 = $$2 + 0.036; $$4 = $$4 + 0.036; moved = 1 } { print }' $(ECO12_VIEWS)/fdeq_part.lef > $(PART_LEF_WORK)/moved_pin.lef
	if cmp -s $(PART_DIR)/views/fdeq_part.lef $(PART_LEF_WORK)/moved_pin.lef; then \
	  echo "error: the abstract check passed a LEF with a moved pin shape"; exit 1; \
	fi

# THE TOP'S LAYOUT
# The sign-off command does not take the final layout itself as the start of
# its frozen check, so the 1.2 top's DEF and netlist are held to release
# 1.1's here, byte for byte. A copy with one cell moved must fail.
TOP12_CHECK_WORK := $(TOP12_DIR)/check

.PHONY: top-1-2-def-check top-1-2-def-check-bad

top-1-2-def-check: $(TOP12_FINAL)/fdeq_top.def $(TOP12_FINAL)/fdeq_top.v runs/release_1.1_top.sha256
	cd $(TOP12_FINAL) && sha256sum -c $(abspath runs/release_1.1_top.sha256)

top-1-2-def-check-bad: $(TOP12_FINAL)/fdeq_top.def $(TOP12_FINAL)/fdeq_top.v runs/release_1.1_top.sha256
	rm -rf $(TOP12_CHECK_WORK)
	mkdir -p $(TOP12_CHECK_WORK)
	awk '/^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ && !moved { sub(/\( [0-9]+ /, "( 270 "); moved = 1 } { print }' \
	  $(TOP12_FINAL)/fdeq_top.def > $(TOP12_CHECK_WORK)/fdeq_top.def
	cp $(TOP12_FINAL)/fdeq_top.v $(TOP12_CHECK_WORK)/
	if (cd $(TOP12_CHECK_WORK) && sha256sum -c $(abspath runs/release_1.1_top.sha256)); then \
	  echo "error: the top's layout check passed a DEF with a moved cell"; exit 1; \
	fi
