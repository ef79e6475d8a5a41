# TOP LEVEL
BUILD ?= build
NUM_CORES ?= 4
PLATFORM_DIR ?= $(abspath build/platform/asap7)
TOP_DIR ?= $(BUILD)/fdeq_top
PART_VIEWS ?= $(BUILD)/fdeq_part/views
PART_GDS ?= $(BUILD)/fdeq_part/final/fdeq_part.gds
TOP_FINAL := $(TOP_DIR)/final

TOP_RTL := rtl/fdeq_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/est/*.sv)) \
	$(sort $(wildcard rtl/top/*.sv)) rtl/part/fdeq_part.sv
TOP_SDC := constraints/fdeq_top.sdc
TOP_VIEWS := $(PART_VIEWS)/fdeq_part.lef $(PART_VIEWS)/fdeq_part_slow.lib $(PART_VIEWS)/fdeq_part_fast.lib
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
TOP_RESULTS := $(TOP_DIR)/orfs/results/asap7/fdeq_top/base
TOP_ECO_RESULTS := $(TOP_DIR)/orfs/results/asap7/fdeq_top/$(ECO_VARIANT)
TOP_CLOSURE_VARIANT := closure
TOP_CLOSURE_RESULTS := $(TOP_DIR)/orfs/results/asap7/fdeq_top/$(TOP_CLOSURE_VARIANT)
TOP_CLOSURE_REPORT := $(TOP_DIR)/orfs/reports/asap7/fdeq_top/$(TOP_CLOSURE_VARIANT)/6_eco.tsv
TOP_CLOSURE_SPEF := $(TOP_DIR)/closure/6_eco_final.spef
TOP_STAMPS := $(TOP_DIR)/stamps

.PHONY: synth-top floorplan-top place-top final-top views-top image-top image-top-final

synth-top: $(TOP_DIR)/synth/fdeq_top.v
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb
final-top: $(TOP_FINAL)/fdeq_top.gds $(TOP_FINAL)/fdeq_top.def $(TOP_FINAL)/fdeq_top.v \
	$(TOP_FINAL)/fdeq_top.spef $(TOP_FINAL)/fdeq_top.sdc
image-top: $(TOP_DIR)/fdeq_top_placed.png
image-top-final: $(TOP_DIR)/fdeq_top_routed.png

# SYNTHESIS
# The partition is a box, timed by the slow view of the placed partition.
$(TOP_DIR)/synth/fdeq_top.v: $(TOP_STAMPS)/synth.sha256 $(TOP_VIEWS)
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(abspath $(@D)) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(TOP_RTL))" SDC_FILE=$(abspath $(TOP_SDC)) TOP_DONT_USE="$(TOP_DONT_USE)" \
	PART_LIB=$(abspath $(PART_VIEWS)/fdeq_part_slow.lib) PART_LEF=$(abspath $(PART_VIEWS)/fdeq_part.lef) \
	gatesyn tools/synth_top.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h 'FLOW-040' $(@D)/synth.log
	@cat $(@D)/counts.txt

# PLACE AND ROUTE
# The flow runs on the router's own binary and takes the netlist as it
# stands. make is told not to rebuild from the netlist, so a new netlist
# clears every later stage. The hooks are named with -o too, because the
# stage stamps decide when a stage is redone. The platform sets
# DONT_USE_CELLS itself, so the list goes on the command line.
ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/fdeq_top/config.mk) \
	WORK_HOME=$(abspath $(TOP_DIR)/orfs) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	OPENROAD_EXE=$(shell command -v laypnr) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(TOP_RTL))" \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	PART_LEF=$(abspath $(PART_VIEWS)/fdeq_part.lef) \
	PART_SLOW_LIB=$(abspath $(PART_VIEWS)/fdeq_part_slow.lib) \
	PART_FAST_LIB=$(abspath $(PART_VIEWS)/fdeq_part_fast.lib) \
	PART_CLOCK_FILE=$(abspath $(PART_VIEWS)/fdeq_part_clock_slow.txt) \
	PART_FAST_CLOCK_FILE=$(abspath $(PART_VIEWS)/fdeq_part_clock_fast.txt) \
	PART_GDS=$(abspath $(PART_GDS)) \
	ROUTE_REPAIR_TCL=$(abspath tools/route_repair.tcl) \
	-o $(abspath $(TOP_RESULTS)/1_2_yosys.v) -o $(abspath $(TOP_RESULTS)/1_2_yosys.sdc) \
	$(addprefix -o ,$(abspath $(TOP_FLOW_FILES)))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_DIR)/synth/fdeq_top.v
	mkdir -p $(@D)
	rm -f $(@D)/[1-6]_*
	cp $< $@
	cp $(TOP_SDC) $(@D)/1_2_yosys.sdc

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_STAMPS)/floorplan.sha256
	rm -f $(@D)/2_*
	$(ORFS_TOP) $(abspath $@)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sha256
	rm -f $(@D)/3_*
	$(ORFS_TOP) $(abspath $@)

# Clock trunk and trees, routing, fill and the merged GDS with the
# partitions' own.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/final.sha256 $(PART_VIEWS)/fdeq_part_clock_slow.txt $(PART_VIEWS)/fdeq_part_clock_fast.txt $(PART_GDS)
	rm -f $(@D)/[456]_*
	$(ORFS_TOP) $(abspath $@) $(abspath $(@D)/6_final.sdc) > $(TOP_DIR)/final.log 2>&1 || (tail -30 $(TOP_DIR)/final.log; exit 1)

# The same call writes these. They only wait for the GDS, and their users
# depend on the GDS, as for the partition.
$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.sdc: | $(TOP_RESULTS)/6_final.gds ;

# CLOSURE ROUND
# The last ECO round on the routed top: hold at the fast corner, repaired
# where it misses as in the ECO stage, in a session of that corner alone,
# on wires extracted by openroad from the ECO stage's DEF as sign-off
# extracts them, with the constraints read again once the wires are
# annotated (flow/scripts/top_route_layers.tcl says why). It runs the ECO
# stage's script with the same options and margins.
.PHONY: closure-top

closure-top: $(TOP_CLOSURE_RESULTS)/6_final.gds
	@cat $(TOP_CLOSURE_REPORT)

$(TOP_CLOSURE_SPEF): $(TOP_ECO_RESULTS)/6_final.gds flow/scripts/top_extract.tcl $(PART_VIEWS)/fdeq_part.lef
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) PART_LEF=$(abspath $(PART_VIEWS)/fdeq_part.lef) DEF_FILE=$(abspath $(TOP_ECO_RESULTS)/6_final.def) \
	SPEF_FILE=$(abspath $@).new openroad -exit -no_init flow/scripts/top_extract.tcl > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; exit 1)
	mv $@.new $@

$(TOP_CLOSURE_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.gds $(TOP_CLOSURE_SPEF) $(TOP_STAMPS)/closure.sha256
	rm -rf $(TOP_CLOSURE_RESULTS) $(TOP_CLOSURE_REPORT) && mkdir -p $(TOP_CLOSURE_RESULTS) $(dir $(TOP_CLOSURE_REPORT))
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_CLOSURE_RESULTS)/6_1_fill.sdc
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_CLOSURE_RESULTS)/6_final.sdc
	($(ORFS_TOP) CORNERS=fast FLOW_VARIANT=$(TOP_CLOSURE_VARIANT) TOP_CLOSURE=1 \
	  ECO_ODB=$(abspath $(TOP_ECO_RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(TOP_CLOSURE_SPEF)) \
	  ECO_REPORT=$(abspath $(TOP_CLOSURE_REPORT)) ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
	  RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run && \
	 $(ORFS_TOP) FLOW_VARIANT=$(TOP_CLOSURE_VARIANT) do-6_report do-gds) > $(TOP_DIR)/closure.log 2>&1 || (tail -30 $(TOP_DIR)/closure.log; exit 1)

$(addprefix $(TOP_CLOSURE_RESULTS)/6_final.,odb def v spef sdc): | $(TOP_CLOSURE_RESULTS)/6_final.gds ;

# HAND-OFF
# The closure round's results are the top's.
$(TOP_FINAL)/fdeq_top.%: $(TOP_CLOSURE_RESULTS)/6_final.% $(TOP_CLOSURE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# TIMING VIEWS
# From the routed block and its extracted parasitics, one session for each
# corner, with the SDC's drivers left out.
TOP_VIEW_DIR := $(TOP_DIR)/views

views-top: $(TOP_VIEW_DIR)/fdeq_top.lef $(foreach corner,slow typical fast,$(TOP_VIEW_DIR)/fdeq_top_$(corner).lib)

$(TOP_VIEW_DIR)/fdeq_top_%.lib: $(TOP_CLOSURE_RESULTS)/6_final.gds $(TOP_STAMPS)/views_%.sha256 $(PART_VIEWS)/fdeq_part_%.lib
	mkdir -p $(@D)
	TIMING_VIEW=1 VIEW_CORNER=$* VIEW_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS=$(PART_VIEWS) \
	TOP_SDC=$(TOP_SDC) TOP_ODB=$(TOP_CLOSURE_RESULTS)/6_final.odb TOP_SPEF=$(TOP_CLOSURE_RESULTS)/6_final.spef \
	laypnr -exit -no_init -threads $(NUM_CORES) flow/scripts/top_views.tcl > $(@D)/$*.log 2>&1

$(TOP_VIEW_DIR)/fdeq_top.lef: $(TOP_CLOSURE_RESULTS)/6_final.gds $(TOP_STAMPS)/views_lef.sha256
	mkdir -p $(@D)
	VIEW_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) TOP_ODB=$(TOP_CLOSURE_RESULTS)/6_final.odb \
	laypnr -exit -no_init flow/scripts/top_views.tcl > $(@D)/lef.log 2>&1

# PICTURE
# openroad cannot read the router's database, so it draws from a DEF.
$(TOP_DIR)/3_place.def: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/def.sha256
	DB_FILE=$< DEF_FILE=$@ laypnr -exit -no_init flow/scripts/write_def.tcl > $@.log 2>&1

$(TOP_DIR)/fdeq_top_placed.png: $(TOP_DIR)/3_place.def flow/scripts/top_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PART_LEF=$(abspath $(PART_VIEWS)/fdeq_part.lef) DEF=$< IMAGE=$@ IMAGE_RESOLUTION=0.25 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/top_image.tcl > $@.log 2>&1

$(TOP_DIR)/fdeq_top_routed.png: $(TOP_FINAL)/fdeq_top.def flow/scripts/top_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PART_LEF=$(abspath $(PART_VIEWS)/fdeq_part.lef) DEF=$< IMAGE=$@ IMAGE_RESOLUTION=0.5 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/top_image.tcl > $@.log 2>&1

