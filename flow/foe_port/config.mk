# ============================================================================
# config.mk : ORFS settings of the port partition
# ============================================================================

FOE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FOE_ROOT   := $(abspath $(FOE_FLOW)/../..)
export FOE_COMMON := $(FOE_ROOT)/flow/common

export DESIGN_NAME     = foe_port
export DESIGN_NICKNAME = foe_port
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

include $(FOE_FLOW)/modules.mk

export VERILOG_FILES        = $(PORT_SOURCES)
export VERILOG_INCLUDE_DIRS = $(FOE_ROOT)/rtl
export SDC_FILE             = $(FOE_ROOT)/constraints/foe_port.flow.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT. SLVT is left to the
# mapper and the repairs, and its share must stay under the specification's
# 35% of cells.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) gives slow carry chains here. Without it
# ABC maps the adder trees and Booth rows for delay against the period.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 888

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core holds the placed cell area of 3,698 um2 (scan flops, taps and
# port buffers in) at 58%, in the proportions of the first estimate of
# 90 by 76.5 um: 1,606 sites by 272 rows. Margins of 1.08 um keep cells
# clear of the pins.
export DIE_AREA  = 0 0 88.884 75.6
export CORE_AREA = 1.08 1.08 87.804 74.52

export FOOTPRINT_TCL      = $(FOE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(FOE_COMMON)/scan_swap.tcl
export PDN_TCL            = $(FOE_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Eight chains of clk flops from scan_in[0], stitched by location once the
# cells have their places.
export SCAN_GROUPS            = clk 0 8
export SCAN_PORT_BUFFER       = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL  = $(FOE_COMMON)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Timing is repaired once the tree is built and the SDC has been read again
# with the tree's mean arrival (post_cts.tcl). Hold kept 5 ps while hold
# inside a block read 4 to 6 ps worse in flat timing than alone. The SDC now
# gives clk the top's share with its derates, which is that gap, and the
# tap's window can't spare a margin: a hold buffer is some 13 ps at FF and
# 30 ps at SS, and at 5 ps the tap bits failed setup by up to 57 ps with up
# to 38 ps of hold to spare (run p7).
export FOE_FLOW_SDC           = $(FOE_ROOT)/constraints/foe_port.flow.sdc
export FOE_FLOW_DIR           = $(FOE_FLOW)
export PRE_CTS_TCL            = $(FOE_COMMON)/pre_cts.tcl
export POST_CTS_TCL           = $(FOE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 1
export SETUP_SLACK_MARGIN     = 5

# The tap registers' leaf buffers hang at the far end of level nets some 30
# to 45 um long, whose wire delay is the same at every corner. Their clock
# then came 7.4 ps before the budget's reference register at SS and 11.9 ps
# after it at FF (run p6, leaf stages 1.30 times slower at SS than at FF
# against 1.59 at the reference register), and the tap's hold at FF took
# the buffers that its setup at SS needed. Smaller clusters and a buffer
# every 20 um keep the clock's delay in its cells.
export CTS_CLUSTER_SIZE       = 10
export CTS_CLUSTER_DIAMETER   = 20
export CTS_BUF_DISTANCE       = 20

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

# The repair after global routing takes SLVT hold buffers too, and the
# tap's hold buffers are trimmed after it.
export PRE_GLOBAL_ROUTE_TCL  = $(FOE_FLOW)/hold_buffers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FOE_FLOW)/post_grt.tcl

export SKIP_REPORT_METRICS = 1
