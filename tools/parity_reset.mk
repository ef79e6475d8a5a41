# PARITY COUNTS ACROSS A DSP RESET
# The bench sweeps the fall of rst_n over the edges around a failing block's
# parity pulse and reads every count after each release. It must pass on the
# release's RTL, and fail on a copy of it whose parity register keeps its
# value through a DSP reset (tests/cases/par_error_lost_reset.patch), at the
# reset that meets the pulse.
PARITY_RESET_DIR := $(BUILD)/parity_reset
PARITY_RESET_SEED ?= 14
parity_reset_files = $(1)/rtl/fdeq_pkg.sv $(addprefix $(1)/,$(sort $(filter-out rtl/fdeq_pkg.sv,$(filter %.sv,$(shell git ls-files rtl 2>/dev/null))))) \
	sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_L.sv tb/parity_reset_tb.sv
parity_reset_run = mkdir -p $(1) && \
	poppy sim --timescale 1ns/1ps --top parity_reset_tb --seed $(PARITY_RESET_SEED) --threads $(NUM_CORES) \
	  $(call parity_reset_files,$(2)) +seed=$(PARITY_RESET_SEED) > $(1)/sim.log 2>&1

.PHONY: parity-reset parity-reset-bad

parity-reset: $(RELEASE_SRC)/.applied
	$(call parity_reset_run,$(PARITY_RESET_DIR)/release,$(RELEASE_SRC)) || (tail -20 $(PARITY_RESET_DIR)/release/sim.log; exit 1)
	grep '^parity reset' $(PARITY_RESET_DIR)/release/sim.log
	test "$$(tail -n 1 $(PARITY_RESET_DIR)/release/sim.log)" = "BENCH PASS"

parity-reset-bad: $(RELEASE_SRC)/.applied tests/cases/par_error_lost_reset.patch
	rm -rf $(PARITY_RESET_DIR)/bad_src
	mkdir -p $(PARITY_RESET_DIR)/bad_src
	cp -r $(RELEASE_SRC)/rtl $(PARITY_RESET_DIR)/bad_src/
	patch -s -p1 -d $(PARITY_RESET_DIR)/bad_src < tests/cases/par_error_lost_reset.patch
	if $(call parity_reset_run,$(PARITY_RESET_DIR)/bad,$(PARITY_RESET_DIR)/bad_src); then \
	  echo "error: the parity reset bench passed RTL whose parity register keeps its value through a DSP reset"; exit 1; \
	fi
	grep '^MISMATCH at [0-9.]* ns: PAR_COUNT 0 is 00000001 after the DSP reset that fell after stream edge 18, expected 0$$' $(PARITY_RESET_DIR)/bad/sim.log
	grep '^BENCH FAIL parity reset seed=$(PARITY_RESET_SEED): 9 errors$$' $(PARITY_RESET_DIR)/bad/sim.log
