# FLAT TIMING
# The block with every partition's own netlist and parasitics, timed by the
# router in one session for each mode and corner. The inputs default to the
# sign-off runs of both levels.
FLAT_DIR ?= $(BUILD)/flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_THREADS ?= $(NUM_CORES)
FLAT_SDC ?= constraints/fdeq_top.sdc
FLAT_PART_NETLIST ?= $(RELEASE_PART_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST ?= $(RELEASE_TOP_SIGNOFF)/layout/final.v
FLAT_PART_SPEF_slow ?= $(RELEASE_PART_SIGNOFF)/parasitics/SS.spef
FLAT_PART_SPEF_fast ?= $(RELEASE_PART_SIGNOFF)/parasitics/FF.spef
FLAT_TOP_SPEF_slow ?= $(RELEASE_TOP_SIGNOFF)/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(RELEASE_TOP_SIGNOFF)/parasitics/FF.spef

# Drivers that carry loads but no parasitics, at most, over both levels.
FLAT_UNANNOTATED_LIMIT ?= 10

# For development only: FLAT_PARASITICS = none times without SPEF, and
# FLAT_CLOCKS = ideal leaves the clocks ideal on a layout without a tree.
# Either makes the run fail, with the checks it left out marked skipped.
FLAT_PARASITICS ?= spef
FLAT_CLOCKS ?= propagated

# One session: $(1) folder, $(2) mode, $(3) corner, $(4) SDC files read
# after the block's own, $(5) another top netlist.
flat_session = rm -f $(1)/$(2)_$(3).tsv $(1)/$(2)_$(3)_setup.rpt $(1)/$(2)_$(3)_hold.rpt && echo "flat timing $(2) $(3)" && \
	PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$(2) FLAT_CORNER=$(3) \
	FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_TOP_NETLIST=$(or $(5),$(FLAT_TOP_NETLIST)) \
	FLAT_PART_SPEF=$(FLAT_PART_SPEF_$(3)) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) \
	FLAT_SDC=$(FLAT_SDC) FLAT_SDC_OVERLAY="$(4)" FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_RESULT=$(1)/$(2)_$(3).tsv FLAT_REPORT=$(1)/$(2)_$(3) \
	laypnr -exit -no_init -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(1)/$(2)_$(3).log 2>&1

.PHONY: flat-timing flat-timing-bad flat-timing-port-bad flat-timing-balance-bad

# Every session runs, even after one has failed, so that the table is whole.
flat-timing:
	mkdir -p $(FLAT_DIR)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),($(call flat_session,$(FLAT_DIR),$(mode),$(corner),)) || status=1;)) \
	python3 scripts/flat_summary.py --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" $(FLAT_DIR) || status=1; \
	exit $$status

# The check must fail with the DSP clock at 400 ps, and on setup, not on a
# missing input.
FLAT_TIGHT_DIR := $(FLAT_DIR)/tight_clock

flat-timing-bad:
	mkdir -p $(FLAT_TIGHT_DIR)
	if $(call flat_session,$(FLAT_TIGHT_DIR),func,slow,tests/cases/flat_tight_clock.sdc); then \
	  echo "error: flat timing passed with the DSP clock at 400 ps"; exit 1; \
	fi
	if python3 scripts/flat_summary.py --modes func --corners slow $(FLAT_TIGHT_DIR); then \
	  echo "error: the flat timing summary passed with the DSP clock at 400 ps"; exit 1; \
	fi
	grep -P '^func\tslow\tsetup_wns\tall\t[^\t]+\t[^\t]*\tFAIL\t' $(FLAT_TIGHT_DIR)/func_slow.tsv

# The check must also fail on a top netlist in which ahb_hwdata[0] drives
# ahb_hresp through the port buffer, and on the port-to-port row.
FLAT_PORT_DIR := $(FLAT_DIR)/port_path

flat-timing-port-bad:
	mkdir -p $(FLAT_PORT_DIR)
	python3 tests/cases/port_path_netlist.py $(FLAT_TOP_NETLIST) $(FLAT_PORT_DIR)/fdeq_top.v
	if $(call flat_session,$(FLAT_PORT_DIR),func,slow,,$(FLAT_PORT_DIR)/fdeq_top.v); then \
	  echo "error: flat timing passed a netlist with a path from port to port"; exit 1; \
	fi
	grep -P '^func\tslow\tport_to_port\tall\t1\.0\t0\tFAIL\tahb_hwdata\[0\] -> ahb_hresp' $(FLAT_PORT_DIR)/func_slow.tsv

# The check must also fail at the fast corner, on the balance row, when the
# top's own registers take the clock 30 ps later than the layout gives. Hold
# from the partitions into the top's registers may fail with it.
FLAT_BALANCE_DIR := $(FLAT_DIR)/top_clock_late

flat-timing-balance-bad:
	mkdir -p $(FLAT_BALANCE_DIR)
	if $(call flat_session,$(FLAT_BALANCE_DIR),func,fast,tests/cases/flat_top_clock_late.tcl); then \
	  echo "error: flat timing passed with the top's registers 30 ps late"; exit 1; \
	fi
	grep -q 'clock of [0-9]* top registers moved by 30 ps' $(FLAT_BALANCE_DIR)/func_fast.log
	if python3 scripts/flat_summary.py --modes func --corners fast $(FLAT_BALANCE_DIR); then \
	  echo "error: the flat timing summary passed with the top's registers 30 ps late"; exit 1; \
	fi
	grep -P '^func\tfast\tclock_balance\tclk\t[^\t]+\t[^\t]*\tFAIL\t' $(FLAT_BALANCE_DIR)/func_fast.tsv
