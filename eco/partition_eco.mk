# SOURCES OF THE RELEASE
# The committed RTL is release 1.3's, but for the partition's alignment
# buffer, which stays as frozen for the ECO base. The changes of releases
# 1.2 and 1.4 are patches, applied in order to a copy of the tree, and the
# copy under build/src is the release's source tree. The bench in tb/ is the
# release's own. Release 1.2's tree, with the read-enable patch alone, is
# the RTL of the partition that the top of release 1.3 was laid out around.
ECO_COPIED := rtl tb sim
ECO_COPIED_FILES := $(shell git ls-files $(ECO_COPIED) 2>/dev/null)
ECO12_PATCHES := eco/read_enable.patch
RELEASE_PATCHES := $(ECO12_PATCHES) eco/fabric_flight.patch eco/swap_report.patch eco/status_restart.patch
ECO12_SRC := $(BUILD)/src_1_2
RELEASE_SRC := $(BUILD)/src

# The copies are dated after the tree's stamp, so that make takes them as
# up to date. Release 1.2's tree is needed for its RTL alone.
# $(1) tree, $(2) patches, $(3) folders copied
define source_tree
$(1)/.applied: $(2) $(filter $(addsuffix /%,$(3)),$(ECO_COPIED_FILES))
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(3) $(1)/
	for patch in $(2); do patch -s -p1 -d $(1) < $$$$patch || exit 1; done
	touch $$@
	find $(1) -type f ! -name .applied -exec touch {} +

$(addprefix $(1)/,$(filter $(addsuffix /%,$(3)),$(ECO_COPIED_FILES))): $(1)/.applied ;
endef

$(eval $(call source_tree,$(ECO12_SRC),$(ECO12_PATCHES),rtl))
$(eval $(call source_tree,$(RELEASE_SRC),$(RELEASE_PATCHES),$(ECO_COPIED)))

# The checkout's own tree, with the partition of releases 1.0 and 1.1, is
# the bad input of the buffer's sweeps and proofs.
BASE_SRC := .

.PHONY: release-src

release-src: $(RELEASE_SRC)/.applied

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
PART12_SIGNOFF := $(BUILD)/signoff/fdeq_part_eco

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

.PHONY: frozen-except-part frozen-except-part-check frozen-except-part-bad

frozen-except-part: $(ECO12_FINAL)/fdeq_part.def
	$(PART_FROZEN_RUN) --out $(PART_FROZEN_TABLE)

frozen-except-part-check: $(ECO12_FINAL)/fdeq_part.def
	mkdir -p $(PART_FROZEN_WORK)
	$(PART_FROZEN_RUN) --out $(PART_FROZEN_WORK)/frozen.toml
	diff $(PART_FROZEN_TABLE) $(PART_FROZEN_WORK)/frozen.toml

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

# A report with one removed cell less must give another table, and no
# report must give none.
frozen-except-part-bad: $(ECO12_FINAL)/fdeq_part.def
	mkdir -p $(PART_FROZEN_WORK)
	awk '$$1 == "removed" && !dropped {dropped = 1; next} {print}' $(PART_FUNCTIONAL_ECO_REPORT) > $(PART_FROZEN_WORK)/one_less.tsv
	python3 scripts/frozen_except.py $(PART_FROZEN_WORK)/one_less.tsv --start $(ECO12_BASE_DEF) --reason "$(PART_FROZEN_REASON)" \
	  --out $(PART_FROZEN_WORK)/one_less.toml
	if diff -q $(PART_FROZEN_TABLE) $(PART_FROZEN_WORK)/one_less.toml; then \
	  echo "error: the frozen table did not change with one removed cell less"; exit 1; \
	fi
	if python3 scripts/frozen_except.py $(PART_FROZEN_WORK)/missing.tsv --start $(ECO12_BASE_DEF) --reason "$(PART_FROZEN_REASON)" \
	  --out $(PART_FROZEN_WORK)/missing.toml; then \
	  echo "error: the frozen table was written without a change report"; exit 1; \
	fi

