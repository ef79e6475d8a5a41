# FOUR-STATE RESET CHECK
FOURSTATE_DIR := $(BUILD)/fourstate
FOURSTATE_SEED ?= 1
PART_NETLIST ?= $(BUILD)/fdeq_part/final/fdeq_part.v
TOP_NETLIST ?= $(RELEASE_TOP_FINAL)/fdeq_top.v

FOURSTATE_BENCH := rtl/fdeq_pkg.sv tb/fourstate_tb.sv
FOURSTATE_MODELS := sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_L.sv
FOURSTATE_RTL := $(RELEASE_PART_RTL) $(sort $(wildcard rtl/est/*.sv)) $(RELEASE_TOP_RTL)
FOURSTATE_CELLS := $(foreach vt,R L SL,$(FOURSTATE_DIR)/cells/cells_$(vt).v)

.PHONY: fourstate fourstate-rtl fourstate-netlist fourstate-placed fourstate-bad

fourstate: fourstate-rtl fourstate-netlist fourstate-bad

# Runs the bench on the files $(2) with the log $(1) and prints the result
# of each output. The call fails when the simulator exits with an error,
# which a failed bench also causes.
fourstate_sim = mkdir -p $(dir $(1)) && \
	poppy sim --timescale 1ns/1ps --top fourstate_tb --seed $(FOURSTATE_SEED) --threads $(NUM_CORES) $(3) \
	  $(FOURSTATE_BENCH) $(FOURSTATE_MODELS) $(2) > $(1) 2>&1; \
	status=$$?; \
	grep -hE '^(KNOWN|UNKNOWN|UNTESTED|STUCK|SUMMARY)|FOURSTATE' $(1); \
	[[ $$status -eq 0 ]] || { tail -5 $(1); false; }

fourstate_pass = $(call fourstate_sim,$(1),$(2),$(3)) && grep -q '^FOURSTATE PASS' $(1)

# CELL MODELS
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# differ from them in timing alone, so their models are copies under their
# own suffix. The project's model of ICGx1_ASAP7_75t_L replaces its copy, as
# in every other simulation of the design.
FOURSTATE_STDCELL = $(PLATFORM_DIR)/verilog/stdcell

$(FOURSTATE_DIR)/cells/cells_%.v: $(PLATFORM_DIR)/.inputs.sha256 tools/fourstate.mk
	mkdir -p $(@D)
	cat $(FOURSTATE_STDCELL)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v $(FOURSTATE_STDCELL)/empty.v \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  | awk '/^module ICGx1_ASAP7_75t_L /{skip = 1} !skip {print} /^endmodule/{skip = 0}' > $@

# RTL
fourstate-rtl: $(FOURSTATE_BENCH) $(FOURSTATE_MODELS) $(FOURSTATE_RTL)
	$(call fourstate_pass,$(FOURSTATE_DIR)/rtl/sim.log,$(FOURSTATE_RTL))

# ROUTED NETLISTS
# The top netlist instantiates fdeq_part eight times, and the partition
# netlist supplies them.
fourstate-netlist: $(FOURSTATE_BENCH) $(FOURSTATE_MODELS) $(FOURSTATE_CELLS) $(PART_NETLIST) $(TOP_NETLIST)
	$(call fourstate_pass,$(FOURSTATE_DIR)/netlist/sim.log,$(FOURSTATE_CELLS) $(PART_NETLIST) $(TOP_NETLIST),-nospecify)

# PLACED NETLISTS
# The same check before routing, on netlists written from the placed
# databases.
fourstate_write = laypnr -exit -no_init <(printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2)) > $(2).log 2>&1 \
	|| (tail -20 $(2).log; exit 1)

$(FOURSTATE_DIR)/placed/fdeq_part.v: $(PART_RESULTS)/3_place.odb
	mkdir -p $(@D)
	$(call fourstate_write,$<,$@)

$(FOURSTATE_DIR)/placed/fdeq_top.v: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(@D)
	$(call fourstate_write,$<,$@)

FOURSTATE_PLACED := $(FOURSTATE_DIR)/placed/fdeq_part.v $(FOURSTATE_DIR)/placed/fdeq_top.v

fourstate-placed: $(FOURSTATE_BENCH) $(FOURSTATE_MODELS) $(FOURSTATE_CELLS) $(FOURSTATE_PLACED)
	$(call fourstate_pass,$(FOURSTATE_DIR)/placed/sim.log,$(FOURSTATE_CELLS) $(FOURSTATE_PLACED),-nospecify)

# LOST RESET
# The check must fail on a copy of the partition netlist in which one flop
# of the fill counter has lost its reset, and it must fail on ifft_valid.
FOURSTATE_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_* \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The copy is written on every call, because PART_NETLIST may name another
# netlist than the last call's.
fourstate-bad: $(FOURSTATE_BENCH) $(FOURSTATE_MODELS) $(FOURSTATE_CELLS) $(PART_NETLIST) $(TOP_NETLIST) \
	tests/cases/lost_fill_reset.py
	mkdir -p $(FOURSTATE_DIR)/bad
	python3 tests/cases/lost_fill_reset.py $(PART_NETLIST) $(FOURSTATE_DIR)/bad/fdeq_part.v \
	  $$(printf -- '--lib %s ' $(FOURSTATE_LIBERTY))
	$(call fourstate_sim,$(FOURSTATE_DIR)/bad/sim.log,$(FOURSTATE_CELLS) $(FOURSTATE_DIR)/bad/fdeq_part.v $(TOP_NETLIST),-nospecify); \
	status=$$?; \
	if [[ $$status -eq 0 ]]; then \
	  echo "error: the four-state check passed a partition with a lost reset"; exit 1; \
	fi; \
	grep -q 'FOURSTATE FAIL' $(FOURSTATE_DIR)/bad/sim.log && grep -q '^UNKNOWN ifft_valid' $(FOURSTATE_DIR)/bad/sim.log \
	  || { echo "error: the four-state check failed on the lost reset without finding ifft_valid unknown"; exit 1; }
