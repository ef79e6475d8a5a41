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
