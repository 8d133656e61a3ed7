# ============================================================================
# top.mk : top-level flow targets, synthesis to GDS
# ============================================================================

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_GOAL    := $(.DEFAULT_GOAL)
TOP_WORK    ?= $(TOP_ROOT)/build/top_flow
TOP_RESULTS  = $(TOP_WORK)/results/asap7/foe_top/base

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin and is barred, so every flop maps to DFFHQN.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Threads pinned to as many CPUs, so that runs repeat exactly.
TOP_CPUS    ?= 0-7
TOP_THREADS ?= 8

# The partition's final views, unless an early run names others. An early
# run names the placed views, which it writes itself.
PORT_VIEWS        ?= $(TOP_ROOT)/build/port_flow/views_final
PORT_VIEWS_TARGET ?= port-views

# The flow's own make runs one target at a time (see PORT_ORFS).
TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) -j1 -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(TOP_ROOT)/flow/foe_top/config.mk \
           WORK_HOME=$(TOP_WORK) \
           NUM_CORES=$(TOP_THREADS) \
           PORT_VIEWS=$(PORT_VIEWS) \
           DONT_USE_CELLS='$(TOP_DONT_USE)'

# ============================================================================
# Stages
# ============================================================================

# As for the partition, each stage is redone when the digest of its inputs
# changes, and the stages after it follow. The partition's views are inputs
# of the top's floorplan.
TOP_STAMP = $(TOP_ROOT)/scripts/stage_stamp.sh

TOP_SYNTH_INPUTS     = $(sort $(wildcard $(TOP_ROOT)/rtl/*.v $(TOP_ROOT)/rtl/*.vh)) \
                       $(TOP_ROOT)/flow/foe_top/config.mk \
                       $(TOP_ROOT)/flow/foe_top/top.mk \
                       $(TOP_ROOT)/constraints/foe_top.flow.sdc \
                       $(TOP_ROOT)/constraints/foe_top.func.sdc
TOP_FLOORPLAN_INPUTS = $(TOP_ROOT)/flow/foe_top/floorplan.tcl \
                       $(TOP_ROOT)/flow/foe_top/macros.tcl \
                       $(TOP_ROOT)/flow/foe_top/pins.tcl \
                       $(TOP_ROOT)/flow/foe_top/pdn.tcl \
                       $(TOP_ROOT)/flow/foe_top/pdn_columns.tcl \
                       $(TOP_ROOT)/flow/common/scan_swap.tcl \
                       $(PORT_VIEWS)/foe_port.lef \
                       $(PORT_VIEWS)/foe_port_slow.lib \
                       $(PORT_VIEWS)/foe_port_fast.lib
TOP_PLACE_INPUTS     = $(TOP_ROOT)/flow/foe_top/place.tcl \
                       $(TOP_ROOT)/flow/common/scan_stitch.tcl
TOP_CTS_INPUTS       = $(TOP_ROOT)/flow/foe_top/legalize.tcl \
                       $(TOP_ROOT)/flow/foe_top/route.tcl \
                       $(TOP_ROOT)/flow/common/pre_cts.tcl \
                       $(TOP_ROOT)/flow/common/post_cts.tcl \
                       $(TOP_ROOT)/flow/foe_top/clock.tcl \
                       $(TOP_ROOT)/flow/foe_top/clock_groups.tcl \
                       $(TOP_ROOT)/flow/foe_top/shift_clock.tcl \
                       $(TOP_ROOT)/flow/foe_top/shift_hold.tcl \
                       $(TOP_ROOT)/constraints/foe_top.shift.sdc

TOP_TO_FLOORPLAN = $(TOP_SYNTH_INPUTS) $(TOP_FLOORPLAN_INPUTS)
TOP_TO_PLACE     = $(TOP_TO_FLOORPLAN) $(TOP_PLACE_INPUTS)
TOP_TO_CTS       = $(TOP_TO_PLACE) $(TOP_CTS_INPUTS)

.PHONY: top-synth top-floorplan top-place-gp top-cts top-route

top-synth: $(PORT_VIEWS_TARGET)
	$(TOP_STAMP) check $(TOP_WORK)/stamps/synth $(TOP_SYNTH_INPUTS) || $(TOP_ORFS) clean_synth
	$(TOP_STAMP) settle $(TOP_RESULTS) $(TOP_WORK)/logs $(TOP_WORK)/objects
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_STAMP) write $(TOP_WORK)/stamps/synth $(TOP_SYNTH_INPUTS)

top-floorplan: top-synth
	$(TOP_STAMP) check $(TOP_WORK)/stamps/floorplan $(TOP_TO_FLOORPLAN) || $(TOP_ORFS) clean_floorplan
	$(TOP_STAMP) settle $(TOP_RESULTS) $(TOP_WORK)/logs $(TOP_WORK)/objects
	$(TOP_STAMP) check $(TOP_WORK)/stamps/floorplan $(TOP_TO_FLOORPLAN) || rm -f $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_STAMP) write $(TOP_WORK)/stamps/floorplan $(TOP_TO_FLOORPLAN)

top-place-gp: top-floorplan
	$(TOP_STAMP) check $(TOP_WORK)/stamps/place $(TOP_TO_PLACE) || $(TOP_ORFS) clean_place
	$(TOP_STAMP) settle $(TOP_RESULTS) $(TOP_WORK)/logs $(TOP_WORK)/objects
	$(TOP_ORFS) $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_STAMP) write $(TOP_WORK)/stamps/place $(TOP_TO_PLACE)

# Resizing and legalization after global placement belong to this stage.
top-cts: top-place-gp
	$(TOP_STAMP) check $(TOP_WORK)/stamps/cts $(TOP_TO_CTS) || $(TOP_ORFS) clean_cts
	$(TOP_STAMP) check $(TOP_WORK)/stamps/cts $(TOP_TO_CTS) || rm -f $(TOP_RESULTS)/3_4_* $(TOP_RESULTS)/3_5_* $(TOP_RESULTS)/3_place.*
	$(TOP_STAMP) settle $(TOP_RESULTS) $(TOP_WORK)/logs $(TOP_WORK)/objects
	$(TOP_STAMP) check $(TOP_WORK)/stamps/cts $(TOP_TO_CTS) || { \
	  $(TOP_ORFS) $(TOP_RESULTS)/4_cts.odb && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/foe_top/shift_clock.tcl RUN_LOG_NAME_STEM=4_2_shift_clock && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/foe_top/shift_hold.tcl RUN_LOG_NAME_STEM=4_3_shift_hold; }
	$(TOP_STAMP) write $(TOP_WORK)/stamps/cts $(TOP_TO_CTS)

top-route: top-cts
	$(TOP_STAMP) check $(TOP_WORK)/stamps/route $(TOP_TO_CTS) || $(TOP_ORFS) clean_route
	$(TOP_STAMP) settle $(TOP_RESULTS) $(TOP_WORK)/logs $(TOP_WORK)/objects
	$(TOP_ORFS) $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc
	$(TOP_STAMP) write $(TOP_WORK)/stamps/route $(TOP_TO_CTS)

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(TOP_GOAL)
