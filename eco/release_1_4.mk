# RELEASE 1.4
# The three port faults of release 1.3 are mended in the RTL by the patches
# of RELEASE_PATCHES and carried into both routed levels by functional ECOs.
# The partition's starts from its routed base of releases 1.0 and 1.1, as
# release 1.2's did, and takes the read-enable change with the new one. The
# top's starts from the routed top of release 1.3, which stays built around
# the partition of release 1.2, and is timed around the new partition.
PART14_DIR := $(BUILD)/fdeq_part_1_4
PART14_FINAL := $(PART14_DIR)/final
PART14_VIEWS := $(PART14_DIR)/views
PART14_SIGNOFF := $(BUILD)/signoff/fdeq_part_1_4
TOP14_DIR := $(BUILD)/fdeq_top_1_4
TOP14_FINAL := $(TOP14_DIR)/final
TOP14_VIEWS := $(TOP14_DIR)/views
TOP14_SIGNOFF := $(BUILD)/signoff/fdeq_top_1_4
RELEASE14_VARIANT := release_1_4

.PHONY: part-1-4-final part-1-4-views top-1-4-final top-1-4-views top-base-check

# PARTITION PATCH
$(eval $(call eco_patch_level,part,fdeq_part,$(RELEASE_SRC)/rtl,$(PART14_DIR),$(PART_DIR)/synth/fdeq_part.v,$(ECO12_BASE_DEF),$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib,-part-1-4))

$(PART14_DIR)/patch.json: $(ECO12_DIR)/base.ok

# PARTITION ECO
# The same margins as release 1.2's ECO.
PART14_FUNCTIONAL_ECO_HOLD_MARGIN := 6
PART14_RESULTS := $(call eco_level_results,$(PART14_DIR)/layout,fdeq_part,$(RELEASE14_VARIANT))
PART14_REPORT := $(call eco_level_report,$(PART14_DIR)/layout,fdeq_part,$(RELEASE14_VARIANT))

$(eval $(call functional_eco_level_stage,$(PART14_DIR)/layout,$(PART14_DIR)/patch.json,$$(ORFS_PART),fdeq_part,$(RELEASE14_VARIANT),$(PART_ECO_RESULTS),eco/release_1_4.mk,PART14_FUNCTIONAL_ECO))

part-1-4-final: $(addprefix $(PART14_FINAL)/fdeq_part.,gds def v spef sdc)

$(PART14_FINAL)/fdeq_part.%: $(PART14_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(eval $(call part_eco_views,$(PART14_VIEWS),$(PART14_RESULTS)))

part-1-4-views: $(PART14_VIEWS)/fdeq_part.lef $(foreach corner,slow typical fast,$(PART14_VIEWS)/fdeq_part_$(corner).lib)

# TOP BASE
# The top's ECO starts from the routed top of release 1.3, whose DEF must
# be the one that its release run signed off, byte for byte.
TOP14_BASE_DEF := $(TOP_FINAL)/fdeq_top.def

top-base-check: $(TOP14_DIR)/base.ok

$(TOP14_DIR)/base.ok: $(TOP14_BASE_DEF) runs/release_1.3_top_def.sha256
	mkdir -p $(@D)
	sha256sum -c runs/release_1.3_top_def.sha256
	touch $@

# TOP PATCH
# Synthesized around the partition views that the base top was built with,
# so that its unchanged cones come out as the base's.
$(eval $(call eco_patch_level,top,fdeq_top,$(RELEASE_SRC)/rtl,$(TOP14_DIR),$(TOP_DIR)/synth/fdeq_top.v,$(TOP14_BASE_DEF),$(PART_VIEWS)/fdeq_part_slow.lib,-top-1-4))

$(TOP14_DIR)/patch.json: $(TOP14_DIR)/base.ok

# TOP ECO
# The top's flow call with the partition of release 1.4. The hold margin is
# release 1.1's on the top, where the router read hold about 3 ps better
# than sign-off at the fast corner.
ORFS_TOP14 = $(ORFS_TOP) PART_LEF=$(abspath $(PART14_VIEWS)/fdeq_part.lef) \
	PART_SLOW_LIB=$(abspath $(PART14_VIEWS)/fdeq_part_slow.lib) PART_FAST_LIB=$(abspath $(PART14_VIEWS)/fdeq_part_fast.lib) \
	PART_CLOCK_FILE=$(abspath $(PART14_VIEWS)/fdeq_part_clock_slow.txt) PART_FAST_CLOCK_FILE=$(abspath $(PART14_VIEWS)/fdeq_part_clock_fast.txt) \
	PART_GDS=$(abspath $(PART14_FINAL)/fdeq_part.gds)
TOP14_FUNCTIONAL_ECO_HOLD_MARGIN := 6
TOP14_RESULTS := $(call eco_level_results,$(TOP14_DIR)/layout,fdeq_top,$(RELEASE14_VARIANT))
TOP14_REPORT := $(call eco_level_report,$(TOP14_DIR)/layout,fdeq_top,$(RELEASE14_VARIANT))
TOP14_PART_INPUTS := $(PART14_VIEWS)/fdeq_part.lef $(foreach corner,slow fast,$(PART14_VIEWS)/fdeq_part_$(corner).lib \
	$(PART14_VIEWS)/fdeq_part_clock_$(corner).txt) $(PART14_FINAL)/fdeq_part.gds

$(eval $(call functional_eco_level_stage,$(TOP14_DIR)/layout,$(TOP14_DIR)/patch.json,$$(ORFS_TOP14),fdeq_top,$(RELEASE14_VARIANT),$(TOP_CLOSURE_RESULTS),eco/release_1_4.mk $(TOP14_PART_INPUTS),TOP14_FUNCTIONAL_ECO))

top-1-4-final: $(addprefix $(TOP14_FINAL)/fdeq_top.,gds def v spef sdc)

$(TOP14_FINAL)/fdeq_top.%: $(TOP14_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(eval $(call top_eco_views,$(TOP14_VIEWS),$(TOP14_RESULTS),$(PART14_VIEWS)))

top-1-4-views: $(TOP14_VIEWS)/fdeq_top.lef $(foreach corner,slow typical fast,$(TOP14_VIEWS)/fdeq_top_$(corner).lib)

# FROZEN TABLES
# Written from each ECO's change report. The committed table must equal the
# one that this build writes, and a report with one removed cell less must
# give another table.
PART14_FROZEN_TABLE := signoff/fdeq_part_1_4.frozen.toml
PART14_FROZEN_REASON := release 1.4 functional ECO on the routed partition of release 1.0: the removed cells are the four tie cells of the register files' read enables (release 1.2) and the gates of the changed valid registers' old cones that the patch left without a load
TOP14_FROZEN_TABLE := signoff/fdeq_top_1_4.frozen.toml
TOP14_FROZEN_REASON := release 1.4 functional ECO on the routed top of release 1.3: the removed cells are the gates of the changed registers' old cones that the patch left without a load, and the added registers are the new registers of the 1.4 RTL on existing leaf nets of the clock tree

# $(1) target prefix, $(2) change report, $(3) start DEF, $(4) reason,
# $(5) committed table, $(6) work folder, $(7) final DEF
define frozen_rules
.PHONY: $(1) $(1)-check $(1)-bad

$(1): $(7)
	python3 scripts/frozen_except.py $(2) --start $(3) --reason "$(4)" --source "the 1.4 RTL" --out $(5)

$(1)-check: $(7)
	mkdir -p $(6)
	python3 scripts/frozen_except.py $(2) --start $(3) --reason "$(4)" --source "the 1.4 RTL" --out $(6)/frozen.toml
	diff $(5) $(6)/frozen.toml

$(1)-bad: $(7)
	mkdir -p $(6)
	awk '$$$$1 == "removed" && !dropped {dropped = 1; next} {print}' $(2) > $(6)/one_less.tsv
	python3 scripts/frozen_except.py $(6)/one_less.tsv --start $(3) --reason "$(4)" --source "the 1.4 RTL" --out $(6)/one_less.toml
	if diff -q $(5) $(6)/one_less.toml; then \
	  echo "error: the frozen table did not change with one removed cell less"; exit 1; \
	fi
endef

$(eval $(call frozen_rules,frozen-except-part-1-4,$(PART14_REPORT),$(ECO12_BASE_DEF),$(PART14_FROZEN_REASON),$(PART14_FROZEN_TABLE),$(PART14_DIR)/frozen,$(PART14_FINAL)/fdeq_part.def))
$(eval $(call frozen_rules,frozen-except-top-1-4,$(TOP14_REPORT),$(TOP14_BASE_DEF),$(TOP14_FROZEN_REASON),$(TOP14_FROZEN_TABLE),$(TOP14_DIR)/frozen,$(TOP14_FINAL)/fdeq_top.def))

# PARTITION ABSTRACT
# The ECO must leave the partition's pins, outline and abstract as they
# were, so its LEF must equal the base's byte for byte.
.PHONY: part-1-4-lef-check

part-1-4-lef-check: $(PART14_VIEWS)/fdeq_part.lef $(PART_DIR)/views/fdeq_part.lef
	cmp $(PART_DIR)/views/fdeq_part.lef $(PART14_VIEWS)/fdeq_part.lef
	@echo "fdeq_part.lef of release 1.4 equals the base's"
