# TIMING VIEWS OF THE ECO'D TOP
# As the base top's views, from the ECO's routed database and extraction,
# one session for each corner.
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_VIEW_INPUTS := $(addprefix $(FUNCTIONAL_ECO_RESULTS)/6_final.,gds odb spef) flow/scripts/top_views.tcl $(TOP_SDC)

.PHONY: eco-views

eco-views: $(ECO_VIEW_DIR)/fdeq_top.lef $(foreach corner,slow typical fast,$(ECO_VIEW_DIR)/fdeq_top_$(corner).lib)

$(ECO_VIEW_DIR)/fdeq_top_%.lib: $(ECO_VIEW_INPUTS) $(PART_VIEWS)/fdeq_part_%.lib
	mkdir -p $(@D)
	TIMING_VIEW=1 VIEW_CORNER=$* VIEW_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS=$(PART_VIEWS) \
	TOP_SDC=$(TOP_SDC) TOP_ODB=$(FUNCTIONAL_ECO_RESULTS)/6_final.odb TOP_SPEF=$(FUNCTIONAL_ECO_RESULTS)/6_final.spef \
	laypnr -exit -no_init -threads $(NUM_CORES) flow/scripts/top_views.tcl > $(@D)/$*.log 2>&1

$(ECO_VIEW_DIR)/fdeq_top.lef: $(ECO_VIEW_INPUTS)
	mkdir -p $(@D)
	VIEW_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) TOP_ODB=$(FUNCTIONAL_ECO_RESULTS)/6_final.odb \
	laypnr -exit -no_init flow/scripts/top_views.tcl > $(@D)/lef.log 2>&1

# PICTURE
# openroad cannot read the router's database, so it draws from the DEF.
.PHONY: image-eco

image-eco: $(ECO_DIR)/fdeq_top_eco_routed.png

$(ECO_DIR)/fdeq_top_eco_routed.png: $(RELEASE_TOP_FINAL)/fdeq_top.def flow/scripts/top_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PART_LEF=$(abspath $(PART_VIEWS)/fdeq_part.lef) DEF=$< IMAGE=$@ IMAGE_RESOLUTION=0.5 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/top_image.tcl > $@.log 2>&1

# TIMING VIEWS OF THE ECO'D PARTITION
# As the base partition's views, one session for each corner.
PART_ECO_VIEW_INPUTS = $(addprefix $(PART_FUNCTIONAL_ECO_RESULTS)/6_final.,gds odb spef) flow/scripts/fdeq_part_views.tcl $(PART_SDC)

.PHONY: eco-part-views

eco-part-views: $(ECO12_VIEWS)/fdeq_part.lef $(foreach corner,slow typical fast,$(ECO12_VIEWS)/fdeq_part_$(corner).lib)

$(ECO12_VIEWS)/fdeq_part_%.lib $(ECO12_VIEWS)/fdeq_part_clock_%.txt: $(PART_ECO_VIEW_INPUTS)
	mkdir -p $(@D)
	TIMING_VIEW=1 VIEW_CORNER=$* VIEW_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	PART_SDC=$(PART_SDC) PART_ODB=$(PART_FUNCTIONAL_ECO_RESULTS)/6_final.odb PART_SPEF=$(PART_FUNCTIONAL_ECO_RESULTS)/6_final.spef \
	laypnr -exit -no_init -threads $(NUM_CORES) flow/scripts/fdeq_part_views.tcl > $(@D)/$*.log 2>&1

$(ECO12_VIEWS)/fdeq_part.lef: $(PART_ECO_VIEW_INPUTS)
	mkdir -p $(@D)
	VIEW_DIR=$(@D) PART_ODB=$(PART_FUNCTIONAL_ECO_RESULTS)/6_final.odb \
	laypnr -exit -no_init flow/scripts/fdeq_part_views.tcl > $(@D)/lef.log 2>&1

# TOP OF RELEASE 1.2
# The flow's GDS merge, in a work folder of its own, on the 1.1 top's
# routed DEF with the 1.2 partition's GDS.
TOP12_MERGE := $(TOP12_DIR)/orfs
TOP12_MERGE_RESULTS := $(TOP12_MERGE)/results/asap7/fdeq_top/read_enable

$(TOP12_FINAL)/fdeq_top.gds: $(TOP12_FINAL)/fdeq_top.def $(ECO12_FINAL)/fdeq_part.gds $(ECO12_VIEWS)/fdeq_part.lef tools/eco_views.mk
	rm -rf $(TOP12_MERGE)
	mkdir -p $(TOP12_MERGE_RESULTS) $(TOP12_MERGE)/logs/asap7/fdeq_top/read_enable
	cp $(TOP12_FINAL)/fdeq_top.def $(TOP12_MERGE_RESULTS)/6_final.def
	$(ORFS_TOP) WORK_HOME=$(abspath $(TOP12_MERGE)) FLOW_VARIANT=read_enable \
	  PART_GDS=$(abspath $(ECO12_FINAL)/fdeq_part.gds) PART_LEF=$(abspath $(ECO12_VIEWS)/fdeq_part.lef) \
	  do-gds > $(TOP12_DIR)/merge.log 2>&1 || (tail -30 $(TOP12_DIR)/merge.log; exit 1)
	cp $(TOP12_MERGE_RESULTS)/6_final.gds $@

# Timing views of the 1.2 top, as the 1.1 top's, with the 1.2 partition's
# views.
TOP12_VIEW_INPUTS := $(addprefix $(FUNCTIONAL_ECO_RESULTS)/6_final.,gds odb spef) flow/scripts/top_views.tcl $(TOP_SDC)

.PHONY: top-1-2-views

top-1-2-views: $(TOP12_VIEWS)/fdeq_top.lef $(foreach corner,slow typical fast,$(TOP12_VIEWS)/fdeq_top_$(corner).lib)

$(TOP12_VIEWS)/fdeq_top_%.lib: $(TOP12_VIEW_INPUTS) $(ECO12_VIEWS)/fdeq_part_%.lib
	mkdir -p $(@D)
	TIMING_VIEW=1 VIEW_CORNER=$* VIEW_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS=$(ECO12_VIEWS) \
	TOP_SDC=$(TOP_SDC) TOP_ODB=$(FUNCTIONAL_ECO_RESULTS)/6_final.odb TOP_SPEF=$(FUNCTIONAL_ECO_RESULTS)/6_final.spef \
	laypnr -exit -no_init -threads $(NUM_CORES) flow/scripts/top_views.tcl > $(@D)/$*.log 2>&1

$(TOP12_VIEWS)/fdeq_top.lef: $(TOP12_VIEW_INPUTS)
	mkdir -p $(@D)
	VIEW_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) TOP_ODB=$(FUNCTIONAL_ECO_RESULTS)/6_final.odb \
	laypnr -exit -no_init flow/scripts/top_views.tcl > $(@D)/lef.log 2>&1
