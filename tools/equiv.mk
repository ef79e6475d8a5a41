# EQUIVALENCE
EQUIV_DIR := $(PART_DIR)/equiv

# The slow corner's libraries, as synthesis reads them. The shell expands
# the names, because the platform copy appears only after make has started.
# The check refuses a path through a symbolic link, and build/ is one.
EQUIV_LIBERTY = $$(realpath $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_* \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib)

# Writes the job into folder $(1) and runs it from the folder's real path,
# with the inputs one folder below.
run_equiv = libraries=$$(printf "'%s', " $(EQUIV_LIBERTY)) && \
	sed -e "s|@LIBERTY_FILES@|$${libraries%, }|" -e "s|@THREADS@|$(NUM_CORES)|" tools/equiv_part.yaml > $(1)/job.yaml && \
	mkdir -p $(1)/out && \
	(cd -P $(1) && eqcheck --config job.yaml > out/eqcheck.txt 2>&1)

.PHONY: equiv-part equiv-part-broken

$(EQUIV_DIR)/in/ref.v: $(PART_RTL) $(PLATFORM_DIR)/.inputs.sha256 tools/equiv.mk
	mkdir -p $(@D)
	gatesyn ref --top fdeq_part $$(printf -- '--lib %s ' $(EQUIV_LIBERTY)) --blackbox fakeregfile_64x64 \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(PART_RTL) \
	  > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)

$(EQUIV_DIR)/in/fdeq_part.v: $(PART_RESULTS)/3_place.odb tools/equiv_netlist.tcl
	mkdir -p $(@D)
	PART_ODB=$< NETLIST_FILE=$(EQUIV_DIR)/fdeq_part.v COPY_FILE=$@ \
	laypnr -exit -no_init tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/netlist.log; exit 1)

equiv-part: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/fdeq_part.v tools/equiv_part.yaml
	$(call run_equiv,$(EQUIV_DIR)) || (tail -5 $(EQUIV_DIR)/out/eqcheck.txt; exit 1)
	grep -h 'Verdict' $(EQUIV_DIR)/out/eqcheck.txt

# The check must find the difference in a copy with one gate's inputs
# swapped. No answer (exit 2) fails this test as well.
equiv-part-broken: $(EQUIV_DIR)/in/ref.v $(PART_RESULTS)/3_place.odb tools/equiv_netlist.tcl tools/equiv_part.yaml
	mkdir -p $(EQUIV_DIR)/broken/in
	cp $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_DIR)/broken/in
	PART_ODB=$(PART_RESULTS)/3_place.odb COPY_FILE=$(EQUIV_DIR)/broken/in/fdeq_part.v BROKEN_GATE=1 \
	laypnr -exit -no_init tools/equiv_netlist.tcl > $(EQUIV_DIR)/broken/netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/broken/netlist.log; exit 1)
	grep -h '^broken gate' $(EQUIV_DIR)/broken/netlist.log
	$(call run_equiv,$(EQUIV_DIR)/broken); status=$$?; \
	if [[ $$status -ne 1 ]]; then \
	  echo "error: the equivalence check ended with $$status on a netlist with a broken gate"; exit 1; \
	fi
	grep -h 'Verdict' $(EQUIV_DIR)/broken/out/eqcheck.txt
