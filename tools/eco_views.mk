# TIMING VIEWS OF AN ECO'D PARTITION
# As the base partition's views, one session for each corner.
# $(1) views folder, $(2) results of the ECO's flow variant
define part_eco_views
$(1)/fdeq_part_%.lib $(1)/fdeq_part_clock_%.txt: $(addprefix $(2)/6_final.,gds odb spef) flow/scripts/fdeq_part_views.tcl $(PART_SDC)
	mkdir -p $$(@D)
	TIMING_VIEW=1 VIEW_CORNER=$$* VIEW_DIR=$$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	PART_SDC=$(PART_SDC) PART_ODB=$(2)/6_final.odb PART_SPEF=$(2)/6_final.spef \
	laypnr -exit -no_init -threads $(NUM_CORES) flow/scripts/fdeq_part_views.tcl > $$(@D)/$$*.log 2>&1

$(1)/fdeq_part.lef: $(addprefix $(2)/6_final.,gds odb spef) flow/scripts/fdeq_part_views.tcl $(PART_SDC)
	mkdir -p $$(@D)
	VIEW_DIR=$$(@D) PART_ODB=$(2)/6_final.odb \
	laypnr -exit -no_init flow/scripts/fdeq_part_views.tcl > $$(@D)/lef.log 2>&1
endef

.PHONY: eco-part-views

$(eval $(call part_eco_views,$(ECO12_VIEWS),$(PART_FUNCTIONAL_ECO_RESULTS)))

eco-part-views: $(ECO12_VIEWS)/fdeq_part.lef $(foreach corner,slow typical fast,$(ECO12_VIEWS)/fdeq_part_$(corner).lib)

# TIMING VIEWS OF AN ECO'D TOP
# As the base top's views.
# $(1) views folder, $(2) results of the ECO's flow variant, $(3) partition views
define top_eco_views
$(1)/fdeq_top_%.lib: $(addprefix $(2)/6_final.,gds odb spef) flow/scripts/top_views.tcl $(TOP_SDC) $(3)/fdeq_part_%.lib
	mkdir -p $$(@D)
	TIMING_VIEW=1 VIEW_CORNER=$$* VIEW_DIR=$$(@D) PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS=$(3) \
	TOP_SDC=$(TOP_SDC) TOP_ODB=$(2)/6_final.odb TOP_SPEF=$(2)/6_final.spef \
	laypnr -exit -no_init -threads $(NUM_CORES) flow/scripts/top_views.tcl > $$(@D)/$$*.log 2>&1

$(1)/fdeq_top.lef: $(addprefix $(2)/6_final.,gds odb) flow/scripts/top_views.tcl
	mkdir -p $$(@D)
	VIEW_DIR=$$(@D) PLATFORM_DIR=$(PLATFORM_DIR) TOP_ODB=$(2)/6_final.odb \
	laypnr -exit -no_init flow/scripts/top_views.tcl > $$(@D)/lef.log 2>&1
endef
