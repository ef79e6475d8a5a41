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
