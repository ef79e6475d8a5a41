# RELEASE 1.1 FUNCTIONAL ECO
# The 1.0 RTL and scripts stay as they are, so that the base layout is
# rebuilt from them. The ECO's RTL and bench are patches in eco/, applied to
# a copy under ECO_SRC, and its layout is made from the routed 1.0 top by a
# scripted patch of that database.
ECO_DIR := $(BUILD)/fdeq_top_eco
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/fabric_reset.patch
ECO_COPIED := rtl tb sim

# Settings of the patch and apply steps
ECO_RTL_DIR := $(ECO_SRC)/rtl
ECO_PATCH_DIR := $(ECO_DIR)
FUNCTIONAL_ECO_PATCH := $(ECO_DIR)/patch.json
FUNCTIONAL_ECO_DIR := $(ECO_DIR)/layout
# The router reads hold at the fast corner about 3 ps better than sign-off
# (11.6 against 8.2 ps on the 1.0 top), so the patch is repaired to a 6 ps
# margin. Setup is repaired to 0, where the base already has 55 ps.
FUNCTIONAL_ECO_HOLD_MARGIN := 6

# The ECO'd top of release 1.1.
ECO_TOP_FINAL := $(ECO_DIR)/final
ECO_TOP_SIGNOFF := $(BUILD)/signoff/fdeq_top_eco
RELEASE_TOP_RTL := $(patsubst rtl/top/%,$(ECO_SRC)/rtl/top/%,$(sort $(wildcard rtl/top/*.sv)))
ECO_SOURCES := $(addprefix $(ECO_SRC)/,$(shell git ls-files $(ECO_COPIED) 2>/dev/null))

.PHONY: eco-src eco-base-check eco-final

eco-src: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(ECO_SOURCES): $(ECO_SRC)/.applied ;

# BASE
# The ECO starts from the routed 1.0 top. Its DEF must be the one that the
# release run of 1.0 signed off, byte for byte.
ECO_BASE_DEF := $(TOP_FINAL)/fdeq_top.def

eco-base-check: $(ECO_DIR)/base.ok

$(ECO_DIR)/base.ok: $(ECO_BASE_DEF) runs/release_1.0_top_def.sha256
	mkdir -p $(@D)
	sha256sum -c runs/release_1.0_top_def.sha256
	touch $@

$(FUNCTIONAL_ECO_PATCH): $(ECO_DIR)/base.ok

# FROZEN TABLE
# The sign-off configuration's [frozen] table lists the ECO's removed cells
# and new registers. It is committed, and must equal the one written from
# this build's change report.
FUNCTIONAL_ECO_CHANGES = $(FUNCTIONAL_ECO_DIR)/orfs/reports/asap7/fdeq_top/fabric_reset/6_functional_eco.tsv
FROZEN_TABLE := signoff/fdeq_top_eco.frozen.toml
FROZEN_WORK := $(ECO_DIR)/frozen

.PHONY: frozen-except frozen-except-check frozen-except-bad

frozen-except: $(ECO_TOP_FINAL)/fdeq_top.def
	python3 scripts/frozen_except.py $(FUNCTIONAL_ECO_CHANGES) --start $(ECO_BASE_DEF) --out $(FROZEN_TABLE)

frozen-except-check: $(ECO_TOP_FINAL)/fdeq_top.def
	mkdir -p $(FROZEN_WORK)
	python3 scripts/frozen_except.py $(FUNCTIONAL_ECO_CHANGES) --start $(ECO_BASE_DEF) --out $(FROZEN_WORK)/frozen.toml
	diff $(FROZEN_TABLE) $(FROZEN_WORK)/frozen.toml

# A report with one removed cell less must give another table.
frozen-except-bad: $(ECO_TOP_FINAL)/fdeq_top.def
	mkdir -p $(FROZEN_WORK)
	awk '$$1 == "removed" && !dropped {dropped = 1; next} {print}' $(FUNCTIONAL_ECO_CHANGES) > $(FROZEN_WORK)/one_less.tsv
	python3 scripts/frozen_except.py $(FROZEN_WORK)/one_less.tsv --start $(ECO_BASE_DEF) --out $(FROZEN_WORK)/one_less.toml
	if diff -q $(FROZEN_TABLE) $(FROZEN_WORK)/one_less.toml; then \
	  echo "error: the frozen table did not change with one removed cell less"; exit 1; \
	fi
	if python3 scripts/frozen_except.py $(FROZEN_WORK)/missing.tsv --start $(ECO_BASE_DEF) --out $(FROZEN_WORK)/missing.toml; then \
	  echo "error: the frozen table was written without a change report"; exit 1; \
	fi

# FINAL COPIES
eco-final: $(addprefix $(ECO_TOP_FINAL)/fdeq_top.,gds def v spef sdc)

$(ECO_TOP_FINAL)/fdeq_top.%: $(FUNCTIONAL_ECO_DIR)/orfs/results/asap7/fdeq_top/fabric_reset/6_final.%
	mkdir -p $(@D)
	cp $< $@
