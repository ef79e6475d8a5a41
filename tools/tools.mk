# SYNTHESIS
# The flow's netlist takes SPAN from the package. The counts build both spans.
$(PART_DIR)/synth/fdeq_part.v: $(PART_STAMPS)/synth.sha256
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(@D) NUM_CORES=$(NUM_CORES) \
	DESIGN_NAME=fdeq_part SPAN= SDC_FILE=$(PART_SDC) VERILOG_FILES="$(PART_RTL)" \
	gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

$(PART_DIR)/synth_span%/fdeq_part.v: $(PART_STAMPS)/synth_span%.sha256
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(@D) NUM_CORES=$(NUM_CORES) \
	DESIGN_NAME=fdeq_part SPAN=$* SDC_FILE=$(PART_SDC) VERILOG_FILES="$(PART_RTL)" \
	gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# The estimate of the layout and the ideal-clock slack of each span.
synth-slack-%: $(PART_DIR)/synth_span%/fdeq_part.v
	@grep -h 'FLOW-040' $(<D)/synth.log | sed 's/^/SPAN=$* /'
	@grep -h '^worst slack' $(<D)/results.txt | sed 's/^/SPAN=$* ideal clock, /'

# PLACE AND ROUTE
# The flow runs on the router's own binary. The copied netlist and SDC are
# passed with -o, so that the flow does not run its own synthesis again.
# The hooks are passed with -o as well, because the stage stamps decide
# when a step is redone and the hooks' dates say nothing after a checkout.
ORFS_PART = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/fdeq_part/config.mk) \
	WORK_HOME=$(abspath $(PART_DIR)/orfs) \
	OPENROAD_EXE=$(shell command -v laypnr) \
	NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(PART_DIR)/synth/fdeq_part.v) \
	-o $(abspath $(PART_RESULTS)/1_2_yosys.v) -o $(abspath $(PART_RESULTS)/1_2_yosys.sdc) \
	$(addprefix -o ,$(abspath $(PART_FLOW_FILES)))

# Because of -o, a new copy also drops the flow's first database.
$(PART_RESULTS)/1_2_yosys.v: $(PART_DIR)/synth/fdeq_part.v
	mkdir -p $(@D)
	cp $< $@
	rm -f $(@D)/1_synth.odb

$(PART_RESULTS)/1_2_yosys.sdc: $(PART_STAMPS)/1_synth.sha256
	mkdir -p $(@D)
	cp $(PART_SDC) $@
	rm -f $(@D)/1_synth.odb

$(PART_RESULTS)/3_place.odb: $(PART_RESULTS)/1_2_yosys.v $(PART_RESULTS)/1_2_yosys.sdc $(PART_STAMPS)/3_4_place_resized.sha256
	$(PART_DROP_STALE)
	$(ORFS_PART) $(abspath $@) > $(PART_DIR)/place.log 2>&1 || (tail -30 $(PART_DIR)/place.log; exit 1)

# Clock tree, routing, fill and the merged GDS, in one call of the flow.
$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/3_place.odb $(PART_STAMPS)/4_1_cts.sha256
	$(PART_DROP_STALE)
	$(ORFS_PART) $(abspath $@) > $(PART_DIR)/final.log 2>&1 || (tail -30 $(PART_DIR)/final.log; exit 1)

# The flow writes these before the GDS, in the same call. They only wait
# for it, because a normal prerequisite that is always newer would make
# every dry run list their users. Their users depend on the GDS instead.
$(PART_RESULTS)/6_final.def $(PART_RESULTS)/6_final.v $(PART_RESULTS)/6_final.spef: | $(PART_RESULTS)/6_final.gds ;

$(PART_RESULTS)/6_final.sdc: $(PART_RESULTS)/6_final.gds
	$(ORFS_PART) $(abspath $@) >> $(PART_DIR)/final.log 2>&1 || (tail -30 $(PART_DIR)/final.log; exit 1)

# HAND-OFF
$(PART_FINAL)/fdeq_part.%: $(PART_ECO_RESULTS)/6_final.% $(PART_ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Setup at the slow corner, with the worst endpoints and their cell counts.
$(PART_DIR)/3_place.timing.txt: $(PART_RESULTS)/3_place.odb $(PART_STAMPS)/timing.sha256
	PART_ODB=$< PART_SDC=$(PART_SDC) PATH_COUNT=40 \
	laypnr -exit -no_init -threads $(NUM_CORES) flow/scripts/fdeq_part_timing.tcl > $@ 2>&1

# The router's database is not readable by openroad, so the checks and
# pictures take DEF.
$(PART_DIR)/%.def: $(PART_RESULTS)/%.odb $(PART_STAMPS)/def.sha256
	DB_FILE=$< DEF_FILE=$@ laypnr -exit -no_init flow/scripts/write_def.tcl > $@.log 2>&1

# The placement call writes the floorplan database too, so its DEF follows
# that call.
$(PART_RESULTS)/2_floorplan.odb: | $(PART_RESULTS)/3_place.odb ;

$(PART_DIR)/2_floorplan.def: $(PART_RESULTS)/3_place.odb

# TIMING VIEWS
# From the routed partition and its extracted parasitics, one session for
# each corner, with the SDC's drivers left out.
$(PART_DIR)/views/fdeq_part_%.lib $(PART_DIR)/views/fdeq_part_clock_%.txt: $(PART_ECO_RESULTS)/6_final.gds $(PART_STAMPS)/views_%.sha256
	mkdir -p $(@D)
	TIMING_VIEW=1 VIEW_CORNER=$* VIEW_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	PART_SDC=$(PART_SDC) PART_ODB=$(PART_ECO_RESULTS)/6_final.odb PART_SPEF=$(PART_ECO_RESULTS)/6_final.spef \
	laypnr -exit -no_init -threads $(NUM_CORES) flow/scripts/fdeq_part_views.tcl > $(@D)/$*.log 2>&1

$(PART_DIR)/views/fdeq_part.lef: $(PART_ECO_RESULTS)/6_final.gds $(PART_STAMPS)/views_lef.sha256
	mkdir -p $(@D)
	VIEW_DIR=$(@D) PART_ODB=$(PART_ECO_RESULTS)/6_final.odb laypnr -exit -no_init flow/scripts/fdeq_part_views.tcl > $(@D)/lef.log 2>&1
