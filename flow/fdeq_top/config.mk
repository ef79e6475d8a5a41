TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS := $(TOP_ROOT)/flow/scripts

# DESIGN
export DESIGN_NAME = fdeq_top
export PLATFORM = asap7
export PLATFORM_DIR ?= $(TOP_ROOT)/build/platform/asap7
export ASAP7_USE_VT = LVT RVT SLVT
export SDC_FILE = $(TOP_ROOT)/constraints/fdeq_top.sdc

# PARTITION VIEWS
# PART_LEF, PART_SLOW_LIB and PART_FAST_LIB name the placed partition's
# abstract and timing views.
$(foreach view,PART_LEF PART_SLOW_LIB PART_FAST_LIB,$(if $(wildcard $($(view))),,$(error $(view) does not name a file)))
export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_SLOW_LIB)
export ADDITIONAL_GDS = $(PART_GDS)
export GDS_ALLOW_EMPTY = fakeregfile_64x64

# CORNERS
# Steps of one corner take the slow one, not the platform's default.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_FAST_LIB)

# FLOORPLAN
# The outline follows the partition's: eight partitions in one row over the
# strip, in a core whose rows and margins are on the 2.16 um grid of the
# partition placement, and a die twice as wide as it is high. The channels
# take what width is left. Bands of rows along the north edge and beside
# the end partitions, and along the south edge of the strip, hold the port
# buffers next to their pins.
export TOP_CORE_MARGIN = 2.16
export TOP_STRIP_HEIGHT = 15.12
export TOP_PORT_BAND = 1.62
export TOP_SIDE_BAND = 2.16
export TOP_CHANNEL_MIN = 6
export TOP_CHANNEL_MAX = 12
PART_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PART_LEF))
TOP_OUTLINE := $(shell echo $(PART_SIZE) | awk -v margin=$(TOP_CORE_MARGIN) -v strip=$(TOP_STRIP_HEIGHT) -v band=$(TOP_PORT_BAND) \
  '{ rows = int((strip + $$2 + band) / 0.27 + 0.999); height = 0.27 * rows + 2 * margin; \
     width = 0.432 * int(2 * height / 0.432 + 0.5); \
     printf "%.3f %.3f %.3f %.3f", width, height, width - margin, height - margin }')
export DIE_AREA = 0 0 $(word 1,$(TOP_OUTLINE)) $(word 2,$(TOP_OUTLINE))
export CORE_AREA = $(TOP_CORE_MARGIN) $(TOP_CORE_MARGIN) $(word 3,$(TOP_OUTLINE)) $(word 4,$(TOP_OUTLINE))

export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PORT_BUFFER = BUFx3_ASAP7_75t_SL
export BROADCAST_BUFFER = BUFx12f_ASAP7_75t_L
export BROADCAST_ROWS = 24
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_broadcast.tcl
export POST_RESIZE_TCL = $(TOP_SCRIPTS)/top_repair.tcl

# SCAN CHAINS
# Chains 0 to 15 belong to the partitions and pass through the top's ports
# to their pins. The top's own flops take the last three.
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_post_global_place.tcl
# The scan enable's tree of clusters is built after global placement.
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 24
export SCAN_CHAINS = clk:16,17 hclk:18

# REPORTS
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report.
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_layer_rc.tcl

# CLOCK TREE
# The trunk from the clock port to the partitions' clock pins is built by
# script from BUFx12f repeaters, at most 80 um apart. The tree builder makes
# only the trees of the top's own registers, from a tap at the trunk's
# root, and of hclk, both of SLVT buffers. The top's tree is then delayed to
# the mean register latency inside the partitions at both corners, which
# the partition's timing view sessions write, with a chain of the balance
# buffers chosen by trial. The views take an ideal edge at the clock pin,
# and sign-off extracts the top again: flat timing of run 33 put the top's
# registers 7.8 ps (SS) and 5.9 ps (FF) before the partitions', where the
# flow's own measure with the views and an offset of 5 ps had 0.9 and
# 1.3 ps. PART_CLOCK_OFFSET takes 12 ps.
export TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TRUNK_REPEATER_DISTANCE = 80
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export BALANCE_BUFFERS = BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R
export BALANCE_TOLERANCE = 2
export PART_CLOCK_OFFSET = 12
$(foreach file,PART_CLOCK_FILE PART_FAST_CLOCK_FILE,$(if $(wildcard $($(file))),,$(error $(file) does not name a file)))
export PART_CLOCK_LATENCY := $(shell cat $(PART_CLOCK_FILE))
export PART_CLOCK_LATENCY_FAST := $(shell cat $(PART_FAST_CLOCK_FILE))
# The top's clock nets are routed on M6 and M7, so the tree is sized, and
# the balance measured, against M6.
export CLOCK_WIRE_LAYER = M6
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
# Hold is repaired once, after global routing, on the router's wires.
export POST_CTS_REPAIR = setup
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 15
export SKIP_VT_SWAP = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_route_layers.tcl
export SKIP_REPORT_METRICS = 1
