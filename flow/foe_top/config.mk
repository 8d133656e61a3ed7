# ============================================================================
# config.mk : ORFS settings of the top level foe_top
# ============================================================================

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FOE_ROOT   := $(abspath $(TOP_FLOW)/../..)
export FOE_COMMON := $(FOE_ROOT)/flow/common

export DESIGN_NAME     = foe_top
export DESIGN_NICKNAME = foe_top
export PLATFORM        = asap7

# ============================================================================
# Partition and bank views
# ============================================================================

# foe_port comes hardened from the partition flow, one Liberty view per corner.
PORT_VIEWS    ?= $(FOE_ROOT)/build/port_flow/views_final
PORT_LEF       ?= $(PORT_VIEWS)/foe_port.lef
PORT_SLOW_LIB  ?= $(PORT_VIEWS)/foe_port_slow.lib
PORT_FAST_LIB  ?= $(PORT_VIEWS)/foe_port_fast.lib
PORT_GDS       ?= $(PORT_VIEWS)/6_final.gds

BANK_LEF        = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
BANK_LIB        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS  = $(BANK_LEF) $(PORT_LEF)
export ADDITIONAL_LIBS  = $(BANK_LIB) $(PORT_SLOW_LIB)
export ADDITIONAL_GDS   = $(PORT_GDS)
export GDS_ALLOW_EMPTY  = fakeregfile.*

# ============================================================================
# Corners
# ============================================================================

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(BANK_LIB) $(PORT_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(BANK_LIB) $(PORT_FAST_LIB)

# ============================================================================
# Synthesis
# ============================================================================

# The partition's RTL stays in the list for simulation and is read as a black
# box here, so the top's netlist holds only the four instances.
export VERILOG_FILES        = $(sort $(wildcard $(FOE_ROOT)/rtl/*.v))
export VERILOG_INCLUDE_DIRS = $(FOE_ROOT)/rtl
export SYNTH_BLACKBOXES     = foe_port
export SDC_FILE            ?= $(FOE_ROOT)/constraints/foe_top.flow.sdc

export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0
export ABC_CLOCK_PERIOD_IN_PS = 888

# ============================================================================
# Floorplan
# ============================================================================

# The outline is 3:1 and sized from the placed area at R = 2: partitions,
# banks and the top's own cells took 36,912 um2 after global placement and
# its repair (run t4), and 52% of that is a core of about 71,000 um2. With 570
# rows the core is 462.888 by 153.9 um (51.8%). The row of partitions keeps
# channels of just under 12 um and is centred, so the rest of the width goes
# to the two ends of the row, and the north band is about 63 um tall.
export DIE_AREA        = 0 0 463.32 154.44
export CORE_AREA       = 0.216 0.27 463.104 154.17

export STRIP_ROWS      = 12
export CHANNEL         = 11.8
export CHANNEL_MAX     = 12.0
export BANK_COLUMN     = 6.48

export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.27

export POST_FLOORPLAN_TCL   = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(TOP_FLOW)/pdn_columns.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/place.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW)/legalize.tcl

# Seven chains on the clk_core tree from scan_in[32] and one on the clk_mac
# tree, stitched by location once the cells have their places. A
# synchronizer's first stage travels with its second, so no chain ends on it.
export SCAN_GROUPS           = clk_core 32 7 clk_mac 39 1
export SCAN_SYNC_FIRST       = *.stage1_q*
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FOE_COMMON)/scan_stitch.tcl

# ============================================================================
# Clock tree
# ============================================================================

# As in the partition, timing is repaired once the tree is built and the SDC
# has been read again with the tree's mean arrival. clock.tcl first balances
# the partitions' clock pins and the root against the register leaves.
export FOE_FLOW_SDC           = $(FOE_ROOT)/constraints/foe_top.flow.sdc
export PORT_CLOCK_FILE        = $(PORT_VIEWS)/foe_port_clock_slow.tcl
export PRE_CTS_TCL            = $(FOE_COMMON)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export CLOCK_SPLIT_SLEW       = 55
export CLOCK_AIM              = 580
export CLOCK_TOP_LEAD         = 10

# Shift is timed and repaired for hold in a session of its own after the
# tree, because an input delay on a reference pin can't be replaced within
# one session.
export FOE_SHIFT_SDC          = $(FOE_ROOT)/constraints/foe_top.shift.sdc
export SETUP_SLACK_MARGIN     = 5

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The clock rules are cleared in route.tcl, because with overflow the router
# dropped them one net at a time, each with a full round of iterations
# (t2-grt-7). Any overflow left goes on to the detailed router and is listed.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl

# A bound on the detailed router, so that a pass that cannot converge ends
# with its violations counted.
export DETAILED_ROUTE_END_ITERATION = 40

export SKIP_REPORT_METRICS = 1
