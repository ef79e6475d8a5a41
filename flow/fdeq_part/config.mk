FDEQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FDEQ_SCRIPTS := $(FDEQ_ROOT)/flow/scripts

# DESIGN
export DESIGN_NAME = fdeq_part
export DESIGN_NICKNAME = fdeq_part
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FDEQ_ROOT)/build/platform/asap7
export SDC_FILE = $(FDEQ_ROOT)/constraints/fdeq_part.sdc

# LIBRARIES
# LVT comes first and gives the tie and hold cells. The register file has a
# typical view only, which serves both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile_64x64

# FLOORPLAN
# Core from the synthesized area at 52%: 3,546.6 um2 of cells after the scan
# swap and 936.3 um2 of macros need 8,621 um2. The block is a 2:1 rectangle
# of eight slices and seven 10 um channels over a strip of about 12 um for
# the top's 2,650 um2, which makes the slice 197.46 um tall and 43.66 um wide.
# Rounded up to whole rows and sites, the core is 809 sites by 732 rows
# (43.686 by 197.64 um), and the die adds 0.54 um all round for the pins.
export DIE_AREA = 0 0 44.766 198.72
export CORE_AREA = 0.54 0.54 44.226 198.18
export POST_FLOORPLAN_TCL = $(FDEQ_SCRIPTS)/scan_swap.tcl

# MACROS AND PINS
# The halo is 2 um on every side: enough to reach the pins on M2 to M4 and
# near enough for the hold buffers that the register file's inputs need.
export MACRO_PLACEMENT_TCL = $(FDEQ_SCRIPTS)/fdeq_part_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_MACRO_PLACE_TCL = $(FDEQ_SCRIPTS)/fdeq_part_pins.tcl

# POWER GRID
export PDN_TCL = $(FDEQ_SCRIPTS)/fdeq_part_pdn.tcl

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FDEQ_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = clk:0,1
export PORT_BUFFER = BUFx3_ASAP7_75t_SL
export POST_RESIZE_TCL = $(FDEQ_SCRIPTS)/fdeq_part_repair.tcl

# CLOCK TREE
# The tree starts at the clock pin, on M4 and M5 where the signal wires of
# the lanes leave room. Repair after the tree is the hook's, so that the
# port delays follow the tree. The hold margin covers the few picoseconds
# by which hold inside the partition reads worse in flat timing at the top.
export CLOCK_WIRE_LAYER = M5
export PRE_CTS_TCL = $(FDEQ_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FDEQ_SCRIPTS)/post_cts_repair.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 15
export SKIP_VT_SWAP = 1

# ROUTING AND FINISH
export SKIP_REPORT_METRICS = 1
