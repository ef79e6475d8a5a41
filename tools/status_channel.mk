# STATUS CHANNEL RESTART
# The unit bench of the status channel takes reset pulses of every length
# at random phases and judges each load of the hclk copy from inside the
# block. It must pass on the release's RTL, and fail on the checkout's RTL,
# whose channel of release 1.3 restarts out of step after short pulses.
STATUS_CHANNEL_DIR := $(BUILD)/status_channel
STATUS_CHANNEL_SEED ?= 1
status_channel_files = $(1)/rtl/fdeq_pkg.sv $(addprefix $(1)/,$(sort $(filter-out rtl/fdeq_pkg.sv,$(filter %.sv,$(shell git ls-files rtl 2>/dev/null))))) \
	sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_L.sv tb/status_channel_tb.sv
status_channel_run = mkdir -p $(1) && \
	poppy sim --timescale 1ns/1ps --top status_channel_tb --seed $(STATUS_CHANNEL_SEED) --threads $(NUM_CORES) \
	  $(call status_channel_files,$(2)) +seed=$(STATUS_CHANNEL_SEED) > $(1)/sim.log 2>&1

.PHONY: status-channel status-channel-bad

status-channel: $(RELEASE_SRC)/.applied
	$(call status_channel_run,$(STATUS_CHANNEL_DIR)/release,$(RELEASE_SRC)) || (tail -20 $(STATUS_CHANNEL_DIR)/release/sim.log; exit 1)
	grep '^status channel' $(STATUS_CHANNEL_DIR)/release/sim.log
	grep -x 'STATUS CHANNEL PASS seed=$(STATUS_CHANNEL_SEED)' $(STATUS_CHANNEL_DIR)/release/sim.log

status-channel-bad:
	if $(call status_channel_run,$(STATUS_CHANNEL_DIR)/base,$(BASE_SRC)); then \
	  echo "error: the status channel bench passed the RTL of release 1.3"; exit 1; \
	fi
	grep '^status channel hresetn_300: 2000 pulse groups, [1-9][0-9]* left the channel out of step' $(STATUS_CHANNEL_DIR)/base/sim.log
	grep '^status channel rst_n_1ns: 2000 pulse groups, [1-9][0-9]* left the channel out of step' $(STATUS_CHANNEL_DIR)/base/sim.log
