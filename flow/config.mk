FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = wulfenite_l1d
export DESIGN_NICKNAME = wulfenite_l1d
export PLATFORM        = asap7

export SDC_FILE ?= $(REPO_DIR)/constraints/func.sdc

# libraries, LVT first since flops, clock buffers, taps and fillers come from it
export ASAP7_USE_VT = LVT SLVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# the platform sets its own list after this file and bars the scan flops that
# the swap puts in. The override lets repair size them and keeps DFFHQx4,
# which has no scan twin, out.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# floorplan
# the width holds the data macro row (16 macros and 8 channels of 11 um). The
# height, 662 rows, gives 51% for the routed layout's 6,950 um2 of cells and
# taps beside the macros' 25,472 um2.
export DIE_AREA  = 0 0 359.856 183.060
export CORE_AREA = 2.160 2.160 357.696 180.900
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_TABLE = $(FLOW_DIR)/pins.txt
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers, used by every stage from the floorplan on
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_enable.tcl
export PLACE_DENSITY = 0.55

# spare cells: clusters on a 12 um grid where control registers are, on a
# 24 um grid elsewhere, and a clock gate in each cluster with none in another
# within 48 um
export SPARES_TCL = $(FLOW_DIR)/place_spares.tcl
export SPARE_PITCH = 12
export SPARE_SPARSE_STEP = 2
export SPARE_CONTROL_MIN = 4
export SPARE_ICG_SPACING = 48
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# The production layout's spare rules, which the compact layout keeps:
# control clusters every second bin, as other clusters, and none over the
# core's empty parts (the control patterns are in the placement script).
ifneq ($(filter production compact,$(L1D_LAYOUT)),)
export SPARE_CONTROL_STEP = 2
export SPARE_LOGIC_MIN = 20
endif

# The compact derivative: 6,147 sites by 614 rows, 60.0% for the production
# netlist's 33,013 um2 of cells, taps and macros, with the same 2.16 um margin.
# The pin table's positions are scaled from the base die to this one.
ifeq ($(L1D_LAYOUT),compact)
export DIE_AREA  = 0 0 336.258 170.100
export CORE_AREA = 2.160 2.160 334.098 167.940
export PIN_TABLE_DIE = 359.856 183.060
# The tag cluster stands 12 um above the core's edge, which leaves 27.5 um
# between it and the data row for the read data and store data that pass it
# east and west.
export TAG_CLUSTER_GAP = 12
# the data macros' channel buffers stand in the middle of 8.046 um channels
export DATA_CHANNEL_HALF = 4.0
# tag and reverse-index macros take their clock with the registers at both
# corners
export MACRO_CLOCK_MATCH = 1
# The ECO stage repairs setup to the project's +20 ps for a metal-only fix at
# 1 GHz. Hold keeps the stage's own margin of 3 ps, the most by which the
# flow's extraction reads hold worse than sign-off's: with 5 ps it padded a
# 0.4 ps miss and took 10 ps of setup from the LSU request (run K2).
export ECO_SETUP_MARGIN = 20
endif
