# DEPTH SWEEP
DEPTH_SWEEP_DIR := $(BUILD)/depth_sweep
DEPTH_SWEEP_FIRST := 16
DEPTH_SWEEP_LAST := 128
DEPTH_SWEEP_SEED ?= 3
DEPTH_SWEEP_JOBS ?= 2
DEPTH_SWEEP_TIMEOUT ?= 600
DEPTH_SWEEP_NETLIST ?= $(RELEASE_PART_FINAL)/fdeq_part.v
DEPTH_SWEEP_1_1_NETLIST := $(PART_FINAL)/fdeq_part.v

# The partition of releases 1.0 and 1.1 leaves both banks read on every
# edge, and at D = 65 the model of the register file stops the run there
# (design review, row U1). Its RTL is the checkout's own.
DEPTH_SWEEP_1_1_FAILS := 65
DEPTH_SWEEP_1_1_MESSAGE := read and written at the same clock edge

# SOURCES
# A release tree holds the checkout's rtl, tb and sim with its patches, so
# the checkout's file list names its files.
DEPTH_SWEEP_RTL := $(filter %.sv,$(shell git ls-files rtl 2>/dev/null))
depth_sweep_rtl = $(1)/rtl/fdeq_pkg.sv $(addprefix $(1)/,$(sort $(filter-out rtl/fdeq_pkg.sv,$(DEPTH_SWEEP_RTL))))
depth_sweep_top_rtl = $(1)/rtl/fdeq_pkg.sv $(addprefix $(1)/,$(sort $(filter rtl/lib/% rtl/est/% rtl/top/%,$(DEPTH_SWEEP_RTL))))
depth_sweep_bench = $(addprefix $(1)/,sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_L.sv tb/fdeq_tb_pkg.sv tb/fdeq_tb.sv)

# CELL MODELS
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# differ from them in timing alone, so their models are copies under their
# own suffix. The project's model of ICGx1_ASAP7_75t_L replaces its copy.
DEPTH_SWEEP_STDCELL = $(PLATFORM_DIR)/verilog/stdcell
DEPTH_SWEEP_CELLS := $(foreach vt,R L SL,$(DEPTH_SWEEP_DIR)/cells/cells_$(vt).v)

$(DEPTH_SWEEP_DIR)/cells/cells_%.v: $(PLATFORM_DIR)/.inputs.sha256 tools/depth_sweep.mk
	mkdir -p $(@D)
	cat $(DEPTH_SWEEP_STDCELL)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v $(DEPTH_SWEEP_STDCELL)/empty.v \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  | awk '/^module ICGx1_ASAP7_75t_L /{skip = 1} !skip {print} /^endmodule/{skip = 0}' > $@

# RUNS
# Runs the latency test at every depth in the folder $(1) on the files $(2),
# with the simulator's options $(3) and the summary's options $(4). Each run
# leaves DEPTH.log and DEPTH.status, which holds its exit status and its start
# and end times. The first run compiles the image into the cache alone, and
# the others load it side by side. A netlist run keeps about two cores busy,
# although it is given one thread. The cache is removed after the runs,
# because a netlist's image takes about 700 MB.
depth_sweep_run = rm -rf $(1) && mkdir -p $(1)/runs && \
	printf '%s\n' $(2) > $(1)/sources.f && \
	run_depth() { \
	  local begin=$$EPOCHREALTIME; \
	  timeout $(DEPTH_SWEEP_TIMEOUT) poppy sim --timescale 1ns/1ps --top fdeq_tb --threads 1 --build-threads 1 \
	    --cache $(1)/cache $(3) -f $(1)/sources.f +test=latency +depth=$$1 +seed=$(DEPTH_SWEEP_SEED) \
	    > $(1)/runs/$$1.log 2>&1; \
	  echo "$$? $$begin $$EPOCHREALTIME" > $(1)/runs/$$1.status; \
	}; \
	export -f run_depth; \
	started=$$EPOCHREALTIME; \
	run_depth $(DEPTH_SWEEP_FIRST); \
	seq $$(($(DEPTH_SWEEP_FIRST) + 1)) $(DEPTH_SWEEP_LAST) | xargs -P $(DEPTH_SWEEP_JOBS) -I{} bash -c 'run_depth {}'; \
	rm -rf $(1)/cache; \
	python3 scripts/depth_sweep_summary.py $(1)/runs --first $(DEPTH_SWEEP_FIRST) --last $(DEPTH_SWEEP_LAST) \
	  --out $(1)/summary.txt --started $$started --jobs $(DEPTH_SWEEP_JOBS) \
	  --error '^(ERROR|FATAL): ' --error '^poppy: (error|fatal)' --error '^\S+:[0-9]+: error: ' $(4)

DEPTH_SWEEP_EXPECT_1_1 := --expect-fail $(DEPTH_SWEEP_1_1_FAILS) --expect-message '$(DEPTH_SWEEP_1_1_MESSAGE)'

.PHONY: depth-sweep depth-sweep-rtl depth-sweep-rtl-1-1 depth-sweep-netlist depth-sweep-netlist-1-1

depth-sweep: depth-sweep-rtl depth-sweep-rtl-1-1 depth-sweep-netlist depth-sweep-netlist-1-1

# RTL
depth-sweep-rtl: $(RELEASE_SRC)/.applied scripts/depth_sweep_summary.py
	$(call depth_sweep_run,$(DEPTH_SWEEP_DIR)/rtl,$(call depth_sweep_rtl,$(RELEASE_SRC)) $(call depth_sweep_bench,$(RELEASE_SRC)),,)

# The sweep of release 1.1 passes only when exactly the depths of row U1
# fail, each with the model's message.
depth-sweep-rtl-1-1: scripts/depth_sweep_summary.py
	$(call depth_sweep_run,$(DEPTH_SWEEP_DIR)/rtl_1_1,$(call depth_sweep_rtl,$(BASE_SRC)) $(call depth_sweep_bench,$(BASE_SRC)),,$(DEPTH_SWEEP_EXPECT_1_1))

# NETLISTS
# The top's RTL of the release with the partition netlist for all eight
# partitions, in four states from X.
depth-sweep-netlist: $(RELEASE_SRC)/.applied $(DEPTH_SWEEP_NETLIST) $(DEPTH_SWEEP_CELLS) scripts/depth_sweep_summary.py
	$(call depth_sweep_run,$(DEPTH_SWEEP_DIR)/netlist,$(call depth_sweep_top_rtl,$(RELEASE_SRC)) \
	  $(call depth_sweep_bench,$(RELEASE_SRC)) $(DEPTH_SWEEP_CELLS) $(DEPTH_SWEEP_NETLIST),-nospecify,)

depth-sweep-netlist-1-1: $(DEPTH_SWEEP_1_1_NETLIST) $(DEPTH_SWEEP_CELLS) scripts/depth_sweep_summary.py
	$(call depth_sweep_run,$(DEPTH_SWEEP_DIR)/netlist_1_1,$(call depth_sweep_top_rtl,$(BASE_SRC)) \
	  $(call depth_sweep_bench,$(BASE_SRC)) $(DEPTH_SWEEP_CELLS) $(DEPTH_SWEEP_1_1_NETLIST),-nospecify,$(DEPTH_SWEEP_EXPECT_1_1))
