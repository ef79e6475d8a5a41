# BUFFER READ AND WRITE PROOFS
FORMAL_DIR := $(BUILD)/formal
FORMAL_NETLIST ?= $(RELEASE_PART_FINAL)/fdeq_part.v
FORMAL_1_1_NETLIST := $(PART_FINAL)/fdeq_part.v
FORMAL_BAD_DEPTH := 65

# The solver and the netlist's reading share four processors, so that runs
# side by side under make -j stay within them.
FORMAL_CPUS ?= 0-3
FORMAL_SECONDS := 1200

FORMAL_BUFFER_INPUTS := formal/buffer.sby formal/buffer_read_write.sv formal/fakeregfile_64x64.sv formal/counterexample.py
FORMAL_NETLIST_INPUTS := formal/partition.sby formal/partition_read_write.sv formal/fakeregfile_64x64.sv \
	formal/counterexample.py sim/ICGx1_ASAP7_75t_L.sv $(PLATFORM_STAMP)

.PHONY: formal-buffer formal-buffer-1-1 formal-buffer-1-1-other
.PHONY: formal-buffer-netlist formal-buffer-netlist-1-1 formal-buffer-netlist-1-1-other

# Runs task $(3) of $(2) in folder $(1) with the settings $(4), and leaves
# the exit code in status and the verdict in verdict.
formal_run = mkdir -p $(FORMAL_DIR) && \
	$(4) taskset -c $(FORMAL_CPUS) timeout $(FORMAL_SECONDS) sby -f --link -d $(FORMAL_DIR)/$(1) $(2) $(3) \
	  > $(FORMAL_DIR)/$(1).log 2>&1; \
	status=$$?; \
	verdict=$$(cut -d ' ' -f 1 $(FORMAL_DIR)/$(1)/status 2>/dev/null)

# Passes only on a proof by induction, and prints its k and the time.
# $(1) to $(4) as for formal_run, $(5) the label of the last line
formal_proved = $(call formal_run,$(1),$(2),$(3),$(4)); \
	if [[ $$status -ne 0 || $$verdict != PASS ]] || ! grep -q 'successful proof by k-induction' $(FORMAL_DIR)/$(1).log; then \
	  grep -h 'summary:\|DONE\|ERROR' $(FORMAL_DIR)/$(1).log | tail -6; \
	  echo "$(5): FAIL (not proved: $${verdict:-no verdict}, exit $$status)"; exit 1; \
	fi; \
	first=$$(sed -n 's/.*Trying induction in step \([0-9]*\)\.\..*/\1/p' $(FORMAL_DIR)/$(1)/engine_0/logfile_induction.txt | head -1); \
	last=$$(sed -n 's/.*Trying induction in step \([0-9]*\)\.\..*/\1/p' $(FORMAL_DIR)/$(1)/engine_0/logfile_induction.txt | tail -1); \
	seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $(FORMAL_DIR)/$(1).log); \
	echo "$(5): PASS (proved, k = $$((first - last)), $$seconds s)"

# Passes only when the solver refutes the check and the trace reads and
# writes one row of a macro at depth FORMAL_BAD_DEPTH.
# $(1) to $(4) as for formal_run, $(5) the label, $(6) options of the trace reader
formal_refuted = $(call formal_run,$(1),$(2),$(3),$(4)); \
	if [[ $$status -ne 2 || $$verdict != FAIL ]] || ! grep -q 'failed assertion .*one_row_one_edge' $(FORMAL_DIR)/$(1).log; then \
	  grep -h 'summary:\|DONE\|ERROR' $(FORMAL_DIR)/$(1).log | tail -6; \
	  echo "$(5): FAIL (no counterexample: $${verdict:-no verdict}, exit $$status)"; exit 1; \
	fi; \
	sed -n 's/^.*failed assertion \(.*\) at [^ ]* step \([0-9]*\)$$/solver: \1 failed at step \2/p' $(FORMAL_DIR)/$(1).log; \
	found=$$(python3 formal/counterexample.py $(6) $(FORMAL_DIR)/$(1)/engine_0/trace.vcd) || \
	  { echo "$(5): FAIL (the trace shows no read and write of one row)"; exit 1; }; \
	read -r _ depth _ step _ rows <<< "$$found"; \
	if [[ $$depth != $(FORMAL_BAD_DEPTH) ]]; then \
	  echo "$(5): FAIL (counterexample at depth $$depth, expected $(FORMAL_BAD_DEPTH))"; exit 1; \
	fi; \
	echo "$(5): FAIL as required, counterexample at depth $$depth, step $$step ($$(sed 's/[^,]*u_buffer\.//g; s/:/ row /g; s/,/, /g' <<< "$$rows"))"

# RTL
formal-buffer: $(RELEASE_SRC)/.applied $(FORMAL_BUFFER_INPUTS)
	@$(call formal_proved,buffer,formal/buffer.sby,all,FORMAL_SRC=$(RELEASE_SRC),formal buffer)

formal-buffer-1-1: $(FORMAL_BUFFER_INPUTS)
	@$(call formal_refuted,buffer_1_1,formal/buffer.sby,all,FORMAL_SRC=$(BASE_SRC),formal buffer 1.1,--depth buffer_read_write.depth)

formal-buffer-1-1-other: $(FORMAL_BUFFER_INPUTS)
	@$(call formal_proved,buffer_1_1_other,formal/buffer.sby,other,FORMAL_SRC=$(BASE_SRC),formal buffer 1.1 without D = 65)

# NETLISTS
formal-buffer-netlist: $(FORMAL_NETLIST) $(FORMAL_NETLIST_INPUTS)
	@$(call formal_proved,netlist,formal/partition.sby,all,FORMAL_NETLIST=$(FORMAL_NETLIST),formal buffer netlist)

formal-buffer-netlist-1-1: $(FORMAL_1_1_NETLIST) $(FORMAL_NETLIST_INPUTS)
	@$(call formal_refuted,netlist_1_1,formal/partition.sby,all,FORMAL_NETLIST=$(FORMAL_1_1_NETLIST),formal buffer netlist 1.1,--multiclock --depth partition_read_write.depth)

formal-buffer-netlist-1-1-other: $(FORMAL_1_1_NETLIST) $(FORMAL_NETLIST_INPUTS)
	@$(call formal_proved,netlist_1_1_other,formal/partition.sby,other,FORMAL_NETLIST=$(FORMAL_1_1_NETLIST),formal buffer netlist 1.1 without D = 65)
