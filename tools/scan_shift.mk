# SCAN SHIFT SIMULATION
BUILD ?= build
NUM_CORES ?= 4
PLATFORM_DIR ?= $(abspath build/platform/asap7)
SCAN_DIR := $(BUILD)/scan
PART_NETLIST ?= $(BUILD)/fdeq_part/final/fdeq_part.v
TOP_NETLIST ?= $(RELEASE_TOP_FINAL)/fdeq_top.v

SCAN_BENCH := rtl/fdeq_pkg.sv tb/scan_shift_tb.sv
SCAN_MODELS := sim/ICGx1_ASAP7_75t_L.sv tb/scan_regfile_64x64.sv
SCAN_CELLS := $(foreach vt,R L SL,$(SCAN_DIR)/cells/cells_$(vt).v)

.PHONY: scan-shift scan-shift-part scan-shift-top scan-shift-broken

scan-shift: scan-shift-part scan-shift-top scan-shift-broken

# Runs the bench on the netlists $(2) against the chain table $(1), with the
# log $(3) and the bench's parameters $(4), and prints the line of each chain.
# The call fails when the simulator exits with an error, which a failed chain
# also causes.
scan_sim = mkdir -p $(dir $(3)) && \
	poppy sim --timescale 1ns/1ps --top scan_shift_tb --threads $(NUM_CORES) -nospecify $(4) \
	  $(SCAN_BENCH) $(SCAN_MODELS) $(SCAN_CELLS) $(2) +chains=$(1) > $(3) 2>&1; \
	status=$$?; \
	grep -hE '^scan chain|^scan shift|passed, [0-9]+ failed' $(3); \
	[[ $$status -eq 0 ]] || { grep -hE 'ERROR|FATAL|error' $(3) | head -5; false; }

# Every chain of the table must report PASS.
scan_pass = $(call scan_sim,$(1),$(2),$(3),$(4)) && \
	test $$(grep -c '^scan chain .* PASS$$' $(3)) -eq $$(($$(wc -l < $(1)) - 1))

# CELL MODELS
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# differ from them in timing alone, so their models are copies under their
# own suffix. The project's model of ICGx1_ASAP7_75t_L replaces its copy.
SCAN_STDCELL = $(PLATFORM_DIR)/verilog/stdcell

$(SCAN_DIR)/cells/cells_%.v: $(PLATFORM_DIR)/.inputs.sha256 tools/scan_shift.mk
	mkdir -p $(@D)
	cat $(SCAN_STDCELL)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v $(SCAN_STDCELL)/empty.v \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  | awk '/^module ICGx1_ASAP7_75t_L /{skip = 1} !skip {print} /^endmodule/{skip = 0}' > $@

# CHAIN TABLES
# Length and polarity of each chain come from the netlist's structure, never
# from the simulation. The shell expands the LEF names, because the platform
# copy appears only after make has started.
SCAN_LEF = $$(printf -- '--lef %s ' $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef)

$(SCAN_DIR)/part/chains.txt: $(PART_NETLIST) scripts/scan_chains.py $(PLATFORM_DIR)/.inputs.sha256
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --top fdeq_part $(SCAN_LEF) $(PART_NETLIST) -o $@

$(SCAN_DIR)/top/chains.txt: $(TOP_NETLIST) $(PART_NETLIST) scripts/scan_chains.py $(PLATFORM_DIR)/.inputs.sha256
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --top fdeq_top $(SCAN_LEF) $(TOP_NETLIST) $(PART_NETLIST) -o $@

# PARTITION
scan-shift-part: $(SCAN_DIR)/part/chains.txt $(PART_NETLIST) $(SCAN_BENCH) $(SCAN_MODELS) $(SCAN_CELLS)
	$(call scan_pass,$<,$(PART_NETLIST),$(SCAN_DIR)/part/shift.log,)

# TOP
# The top netlist instantiates fdeq_part eight times, and the partition
# netlist supplies them, so the whole block is simulated flat.
scan-shift-top: $(SCAN_DIR)/top/chains.txt $(PART_NETLIST) $(TOP_NETLIST) $(SCAN_BENCH) $(SCAN_MODELS) $(SCAN_CELLS)
	$(call scan_pass,$<,$(PART_NETLIST) $(TOP_NETLIST),$(SCAN_DIR)/top/shift.log,-GTOP_LEVEL=1)

# BROKEN CHAIN
# The check must fail on a copy of the partition netlist in which one flop
# has been taken off its chain. The copy is simulated against the table of
# the netlist it came from, so the simulation has to find the short chain by
# itself, and the chain script must refuse the copy as well. The copy is
# written on every call, because PART_NETLIST may name another netlist than
# the last call's.
scan-shift-broken: $(SCAN_DIR)/part/chains.txt $(PART_NETLIST) $(SCAN_BENCH) $(SCAN_MODELS) $(SCAN_CELLS) \
	tests/cases/scan_broken_chain.py
	mkdir -p $(SCAN_DIR)/broken
	python3 tests/cases/scan_broken_chain.py $(PART_NETLIST) $(SCAN_DIR)/broken/fdeq_part.v
	if python3 scripts/scan_chains.py --top fdeq_part $(SCAN_LEF) $(SCAN_DIR)/broken/fdeq_part.v \
	  -o $(SCAN_DIR)/broken/chains.txt 2> $(SCAN_DIR)/broken/chains.log; then \
	  echo "error: the chain script accepted a netlist with a flop off its chain"; exit 1; \
	fi
	grep -q 'on no chain' $(SCAN_DIR)/broken/chains.log
	$(call scan_sim,$<,$(SCAN_DIR)/broken/fdeq_part.v,$(SCAN_DIR)/broken/shift.log,); \
	status=$$?; \
	if [[ $$status -eq 0 ]]; then \
	  echo "error: the scan shift check passed a partition with a broken chain"; exit 1; \
	fi; \
	grep -q '^scan chain .* FAIL' $(SCAN_DIR)/broken/shift.log \
	  || { echo "error: the scan shift check failed on the broken chain without a chain failing"; exit 1; }
