# MUTANT PROOFS
MUTANT_DIR := $(BUILD)/mutant_proofs
MUTANT_SPAN := $(shell sed -n 's/^ *localparam int SPAN = \([0-9]*\);.*/\1/p' rtl/fdeq_pkg.sv)
MUTANT_RUN := $(MUTANT_DIR)/span$(MUTANT_SPAN)
MUTANT_CASES := tests/cases/mutants
MUTANT_TOOLS := tools/mutant_proofs

# Every tool runs on the same four processors, so that runs side by side under
# make -j share them.
MUTANT_CPUS ?= 0-3
MUTANT_THREADS := 4
MUTANT_PIN = taskset -c $(MUTANT_CPUS)

MUTANT_SECONDS := 600
MUTANT_EQUIV_SECONDS := 120
MUTANT_STEPS := 12
MUTANT_TRACE_STEPS := 24

MUTANT_EQUAL := mutant_91 mutant_101 mutant_107
MUTANT_RESULTS := $(foreach name,$(MUTANT_EQUAL) mutant_109 rounding_constant,$(MUTANT_RUN)/$(name)/result.txt) \
	$(MUTANT_DIR)/apply_on_level/result.txt

MUTANT_FACTORS_RTL := rtl/fdeq_pkg.sv rtl/lib/fdeq_clock_gate.sv rtl/part/fdeq_part_factors.sv
MUTANT_MITER_INPUTS := $(MUTANT_TOOLS)/factors_miter.sv $(MUTANT_TOOLS)/miter_model.tcl $(MUTANT_TOOLS)/miter_proof.sh \
	$(MUTANT_TOOLS)/product_map.v $(MUTANT_TOOLS)/product_cells.v $(MUTANT_TOOLS)/product.tpl sim/ICGx1_ASAP7_75t_L.sv

.PHONY: mutant-proofs
.PRECIOUS: $(MUTANT_RUN)/%/fdeq_part_factors.sv $(MUTANT_RUN)/%/mutant.sv $(MUTANT_RUN)/%/equiv/in/net.v \
	$(MUTANT_RUN)/%/equiv/verdict.txt

mutant-proofs: $(MUTANT_RESULTS)
	@cat $^

# MUTATED COPIES
$(MUTANT_RUN)/%/fdeq_part_factors.sv: $(MUTANT_CASES)/%.patch rtl/part/fdeq_part_factors.sv
	mkdir -p $(@D)
	patch -s -o - rtl/part/fdeq_part_factors.sv $< > $@

# The miter holds the design and the mutant side by side, so the mutant's
# module takes another name.
$(MUTANT_RUN)/%/mutant.sv: $(MUTANT_RUN)/%/fdeq_part_factors.sv
	sed 's/^module fdeq_part_factors /module fdeq_part_factors_mutant /' $< > $@
	grep -q '^module fdeq_part_factors_mutant ' $@

# EQUIVALENCE CHECK
# The reference is the module as written. The check refuses a path through a
# symbolic link, and build/ is one, so it runs from the folder's real path.
MUTANT_LIBERTY = $$(realpath $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_LVT_SS_nldm_*)

$(MUTANT_RUN)/reference/ref.v: $(MUTANT_FACTORS_RTL) $(PLATFORM_STAMP)
	mkdir -p $(@D)
	gatesyn ref --top fdeq_part_factors -G SPAN=$(MUTANT_SPAN) $$(printf -- '--lib %s ' $(MUTANT_LIBERTY)) \
	  --findings $(@D)/ref.findings -o $@ $(MUTANT_FACTORS_RTL) > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)

$(MUTANT_RUN)/%/equiv/in/net.v: $(MUTANT_RUN)/%/fdeq_part_factors.sv $(PLATFORM_STAMP)
	mkdir -p $(@D)
	$(MUTANT_PIN) gatesyn --top fdeq_part_factors -G SPAN=$(MUTANT_SPAN) $$(printf -- '--lib %s ' $(MUTANT_LIBERTY)) \
	  --same-polarity --registers keep --threads $(MUTANT_THREADS) --stages $(@D)/st -o $@ \
	  rtl/fdeq_pkg.sv rtl/lib/fdeq_clock_gate.sv $< > $(@D)/../synth.log 2>&1 || (tail -20 $(@D)/../synth.log; exit 1)

# The first line keeps the exit code, which the results below read: 0 proves,
# 1 refutes and 2 gives no answer.
$(MUTANT_RUN)/%/equiv/verdict.txt: $(MUTANT_RUN)/%/equiv/in/net.v $(MUTANT_RUN)/reference/ref.v $(MUTANT_TOOLS)/eqcheck_job.yaml
	cp $(MUTANT_RUN)/reference/ref.v $(MUTANT_RUN)/reference/ref.v.boxes $(@D)/in
	libraries=$$(printf "'%s', " $(MUTANT_LIBERTY)) && \
	sed -e "s|@LIBERTY_FILES@|$${libraries%, }|" -e "s|@THREADS@|$(MUTANT_THREADS)|" -e "s|@BUDGET@|$(MUTANT_EQUIV_SECONDS)|" \
	  $(MUTANT_TOOLS)/eqcheck_job.yaml > $(@D)/job.yaml
	mkdir -p $(@D)/out
	(cd -P $(@D) && $(MUTANT_PIN) timeout $(MUTANT_SECONDS) eqcheck --config job.yaml > out/eqcheck.txt 2>&1); \
	echo "exit $$?" > $@
	grep -h 'Verdict' $(@D)/out/eqcheck.txt >> $@ || true

# MITER
# Runs the miter of folder $(1) with the read options $(2) to $(3) steps.
# Prints the proof's line and returns its exit code: 0 proved, 1 refuted, 2
# undecided. A refutation runs with OUTPUTS_ONLY, so that its trace ends where
# an output differs.
mutant_miter = mkdir -p $(1) && \
	MITER_TOP=factors_miter MITER_OPTIONS="-G SPAN=$(MUTANT_SPAN) $(2)" \
	MITER_FILES="$(abspath rtl/fdeq_pkg.sv rtl/lib/fdeq_clock_gate.sv sim/ICGx1_ASAP7_75t_L.sv rtl/part/fdeq_part_factors.sv $(dir $(1))mutant.sv $(MUTANT_TOOLS)/factors_miter.sv)" \
	$(MUTANT_PIN) $(MUTANT_TOOLS)/miter_proof.sh $(1) $(3) $(MUTANT_SECONDS) | tee $(1)/result.txt

# PACING AT THE TOP
# Runs the pacing proof in folder $(1) with the write channel's DSP end from
# file $(2). Prints the proof's last line and returns its exit code: 0 proved,
# 2 refuted, others undecided.
MUTANT_CFG_DSP := $(filter %/fdeq_cfg_dsp.sv,$(RELEASE_TOP_RTL))
MUTANT_TOP_RTL = rtl/fdeq_pkg.sv $(patsubst rtl/%,$(RELEASE_SRC)/rtl/%,$(sort $(wildcard rtl/lib/*.sv))) \
	$(sort $(wildcard rtl/mem/*.sv rtl/est/*.sv rtl/part/*.sv)) \
	$(filter-out $(MUTANT_CFG_DSP),$(RELEASE_TOP_RTL)) sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_L.sv \
	$(MUTANT_TOOLS)/inv_ft_pacing.sv

mutant_pacing = mkdir -p $(1) && \
	files="$(abspath $(MUTANT_TOP_RTL)) $(abspath $(2))" && \
	{ sed -e "s|@SOURCES@|$$(for file in $$files; do printf '%s ' $$(basename $$file); done)|" -e '/@FILES@/d' \
	    $(MUTANT_TOOLS)/inv_ft_pacing.sby; printf '%s\n' $$files; } > $(1)/pacing.sby && \
	$(MUTANT_PIN) timeout $(MUTANT_SECONDS) sby -f $(1)/pacing.sby > $(1)/pacing.txt 2>&1; \
	status=$$?; grep -h 'DONE' $(1)/pacing.txt | sed 's/^.*\] //' || tail -3 $(1)/pacing.txt; (exit $$status)

# RESULTS
# Mutants 91, 101 and 107 go to the miter only where the equivalence check
# gives no answer.
$(foreach name,$(MUTANT_EQUAL),$(MUTANT_RUN)/$(name)/result.txt): $(MUTANT_RUN)/%/result.txt: \
	$(MUTANT_RUN)/%/equiv/verdict.txt $(MUTANT_RUN)/%/mutant.sv $(MUTANT_MITER_INPUTS)
	@case "$$(head -1 $<)" in \
	  "exit 0") echo "$*: equivalent, proved by the equivalence check" > $@ ;; \
	  "exit 2") line=$$($(call mutant_miter,$(@D)/miter,,$(MUTANT_STEPS))) && \
	    echo "$*: equivalent, equivalence check undecided, miter $$line" > $@ || \
	    { echo "error: $*: the miter did not prove the mutant: $$line"; exit 1; } ;; \
	  "exit 1") echo "error: $*: the equivalence check found a difference"; cat $<; exit 1 ;; \
	  *) echo "error: $*: the equivalence check did not run"; cat $<; exit 1 ;; \
	esac

# Mutant 109 differs at the module's own outputs when cfg_inv_ft changes on
# two edges in a row. It is equal under the pacing that the top is proved to
# keep, so all three proofs must come out as stated.
$(MUTANT_RUN)/mutant_109/result.txt: $(MUTANT_RUN)/mutant_109/equiv/verdict.txt $(MUTANT_RUN)/mutant_109/mutant.sv \
	$(MUTANT_MITER_INPUTS) $(MUTANT_TOP_RTL) $(MUTANT_CFG_DSP) $(MUTANT_TOOLS)/inv_ft_pacing.sby
	@case "$$(head -1 $<)" in \
	  "exit 1"|"exit 2") ;; \
	  "exit 0") echo "error: mutant_109: the equivalence check calls the free module equal"; exit 1 ;; \
	  *) echo "error: mutant_109: the equivalence check did not run"; cat $<; exit 1 ;; \
	esac
	@free=$$($(call mutant_miter,$(@D)/miter_free,-D OUTPUTS_ONLY,$(MUTANT_TRACE_STEPS))); status=$$?; \
	if [[ $$status -ne 1 ]]; then echo "error: mutant_109: the free miter was not refuted: $$free"; exit 1; fi; \
	paced=$$($(call mutant_miter,$(@D)/miter_paced,-D INV_FT_PACED,$(MUTANT_STEPS))) || \
	  { echo "error: mutant_109: the paced miter was not proved: $$paced"; exit 1; }; \
	pacing=$$($(call mutant_pacing,$(MUTANT_DIR)/pacing,$(MUTANT_CFG_DSP))) || \
	  { echo "error: mutant_109: the pacing at the top was not proved: $$pacing"; exit 1; }; \
	{ echo "mutant_109: equivalent at the top's outputs"; \
	  echo "  equivalence check of the free module: $$(head -1 $<)"; \
	  echo "  free miter $$free"; \
	  echo "  paced miter $$paced"; \
	  echo "  pacing at the top $$pacing"; } > $@

# BAD INPUTS
# Both proofs must refute a rounding constant of 33 for 32.
$(MUTANT_RUN)/rounding_constant/result.txt: $(MUTANT_RUN)/rounding_constant/equiv/verdict.txt \
	$(MUTANT_RUN)/rounding_constant/mutant.sv $(MUTANT_MITER_INPUTS)
	@if [[ "$$(head -1 $<)" != "exit 1" ]]; then \
	  echo "error: rounding_constant: the equivalence check did not refute it"; cat $<; exit 1; \
	fi
	@line=$$($(call mutant_miter,$(@D)/miter,-D OUTPUTS_ONLY,$(MUTANT_TRACE_STEPS))); status=$$?; \
	if [[ $$status -ne 1 ]]; then echo "error: rounding_constant: the miter did not refute it: $$line"; exit 1; fi; \
	echo "rounding_constant: refuted by the equivalence check ($$(head -1 $<)) and the miter, $$line" > $@

# The pacing proof must fail when the DSP end applies a write on every cycle
# that its request is high, instead of once a toggle.
$(MUTANT_DIR)/apply_on_level/fdeq_cfg_dsp.sv: $(MUTANT_CASES)/apply_on_level.patch $(MUTANT_CFG_DSP)
	mkdir -p $(@D)
	patch -s -o - $(MUTANT_CFG_DSP) $< > $@

$(MUTANT_DIR)/apply_on_level/result.txt: $(MUTANT_DIR)/apply_on_level/fdeq_cfg_dsp.sv $(MUTANT_TOP_RTL) \
	$(MUTANT_TOOLS)/inv_ft_pacing.sby
	@line=$$($(call mutant_pacing,$(@D)/pacing,$<)); status=$$?; \
	if [[ $$status -ne 2 ]]; then echo "error: apply_on_level: the pacing proof did not fail: $$line"; exit 1; fi; \
	echo "apply_on_level: pacing at the top refuted, $$line" > $@
