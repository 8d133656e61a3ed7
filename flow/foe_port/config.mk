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
# with the tree's mean arrival (post_cts.tcl). Hold keeps 5 ps, because hold
# inside a block reads 4 to 6 ps worse in flat timing than alone. A larger
# margin does not fit the tap: its minimum delay is 0 from the mean arrival
# and its maximum 673 ps, so at 15 ps the hold buffers on all 577 tap bits
# broke setup by 41 ps (run p2-cts).
export FOE_FLOW_SDC           = $(FOE_ROOT)/constraints/foe_port.flow.sdc
export PRE_CTS_TCL            = $(FOE_COMMON)/pre_cts.tcl
export POST_CTS_TCL           = $(FOE_COMMON)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 5

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS = 1
