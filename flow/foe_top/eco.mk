# ============================================================================
# eco.mk : last timing repair on the routed top, as a flow variant
# ============================================================================

# The routed database of the base variant is trimmed and repaired with its
# own extracted parasitics and written as the fill stage of the variant eco,
# whose final report, SPEF and GDS then follow from the flow's own steps.
# The routed wires are extracted in a session that writes no database, so
# that the router's patches stay on the wires that the ECO keeps. The clock
# trim, the repair in function mode and the hold repair in shift run in
# sessions of their own, because each reads its SDC on the tree as it then
# stands. The last of them routes what the others changed and keeps
# every other wire. A fourth session swaps threshold flavours on the routed
# result, timed with its own extraction, and routes nothing. A last session
# mends what the swaps leave in function mode (a partition's clock, hold
# buffers on setup paths, slew, hold across the partition boundary) and
# routes the nets that it changes.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/foe_top/eco
TOP_ECO_INPUTS  = $(TOP_ROOT)/flow/common/eco_extract.tcl \
                  $(TOP_ROOT)/flow/common/eco_spef.tcl \
                  $(TOP_ROOT)/flow/common/eco_route.tcl \
                  $(TOP_ROOT)/flow/common/eco_place.tcl \
                  $(TOP_ROOT)/flow/foe_top/eco_clock.tcl \
                  $(TOP_ROOT)/flow/foe_top/clock_groups.tcl \
                  $(TOP_ROOT)/flow/foe_top/eco.tcl \
                  $(TOP_ROOT)/flow/foe_top/eco_shift.tcl \
                  $(TOP_ROOT)/flow/foe_top/eco_swap.tcl \
                  $(TOP_ROOT)/flow/foe_top/eco_final.tcl \
                  $(TOP_ROOT)/flow/foe_top/eco.mk \
                  $(TOP_RESULTS)/5_route.odb \
                  $(PORT_VIEWS)/foe_port.lef \
                  $(PORT_VIEWS)/foe_port_slow.lib \
                  $(PORT_VIEWS)/foe_port_fast.lib \
                  $(PORT_VIEWS)/foe_port_clock_slow.tcl \
                  $(PORT_VIEWS)/6_final.gds

ECO_SETUP_MARGIN      ?= 10
ECO_HOLD_MARGIN       ?= 10
ECO_SWAP_SETUP_MARGIN ?= 5
ECO_SWAP_HOLD_MARGIN  ?= 3
ECO_CLOCK_AIM         ?= 577
ECO_CLOCK_TOP_LEAD    ?= 6

# Last session. The partition aim keeps the latest leaf, about 9.5 ps after
# its partition's register mean, 2.5 ps inside the 595 ps limit. The
# partition gaps are the amounts by which flat timing of both netlists read
# each partition's register mean at SS later than the session did. Since the
# shift session routes the whole top again, they are those of t17-eco, where
# port 0's latest leaf read 596.3 ps with the gaps of the incremental route
# (2.4 7.9 3.1 2.8 on t8-eco). The spread bounds the partitions' clock pins
# at FF (t8-eco). The other gaps are the amounts by which the top alone read
# the boundary better than flat timing of both netlists: hold of the
# partitions' inputs and of the accumulate bus at FF (t6-eco with p13), and
# setup of the partitions' inputs at SS (t18-eco, after the shift session's
# full route; 17 ps on t6-eco left port 0's clock chain unswapped).
ECO_FINAL_PARTITION_MEAN  ?= 583
ECO_FINAL_PARTITION_GAPS  ?= 7.2 7.7 7.6 7.9
ECO_FINAL_PARTITION_FAST_SPREAD ?= 1.0
# The latest clock pin of each of the top's leaf groups at SS, 3 ps inside
# the 595 ps limit for what the last routing moves (up to 1.5 ps, t9-eco).
ECO_FINAL_LEAF_LIMIT      ?= 592
ECO_FINAL_INPUT_HOLD_GAP  ?= 11
ECO_FINAL_OUTPUT_HOLD_GAP ?= 15
ECO_FINAL_INPUT_SETUP_GAP ?= 14
ECO_FINAL_SETUP_MARGIN    ?= 2
ECO_FINAL_HOLD_MARGIN     ?= 2

.PHONY: top-eco

top-eco: top-route port-views
	$(TOP_STAMP) check $(TOP_WORK)/stamps/eco $(TOP_ECO_INPUTS) || { \
	  rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS) && \
	  cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc && \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_extract \
	    ECO_INPUT_DB=../base/5_route.odb ECO_INPUT_SDC=../base/5_route.sdc \
	    ECO_OUTPUT_SPEF=6_0_eco_routed.spef && \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/foe_top/eco_clock.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_clock \
	    ECO_INPUT_DB=../base/5_route.odb ECO_INPUT_SDC=../base/5_route.sdc \
	    ECO_CLOCK_AIM=$(ECO_CLOCK_AIM) \
	    ECO_CLOCK_TOP_LEAD=$(ECO_CLOCK_TOP_LEAD) && \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/foe_top/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_INPUT_DB=6_0_eco_clock.odb ECO_INPUT_SDC=../base/5_route.sdc \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) && \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/foe_top/eco_shift.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_shift \
	    ECO_INPUT_DB=6_0_eco_repair.odb ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) && \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/foe_top/eco_swap.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_swap \
	    ECO_INPUT_DB=6_1_fill.odb ECO_INPUT_SDC=../base/5_route.sdc \
	    ECO_SETUP_MARGIN=$(ECO_SWAP_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_SWAP_HOLD_MARGIN) && \
	  cp $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_1_swap.odb && \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/foe_top/eco_final.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_final \
	    ECO_INPUT_DB=6_1_swap.odb ECO_INPUT_SDC=../base/5_route.sdc \
	    ECO_FINAL_PARTITION_MEAN=$(ECO_FINAL_PARTITION_MEAN) \
	    ECO_FINAL_PARTITION_GAPS='$(ECO_FINAL_PARTITION_GAPS)' \
	    ECO_FINAL_PARTITION_FAST_SPREAD=$(ECO_FINAL_PARTITION_FAST_SPREAD) \
	    ECO_FINAL_LEAF_LIMIT=$(ECO_FINAL_LEAF_LIMIT) \
	    ECO_FINAL_INPUT_HOLD_GAP=$(ECO_FINAL_INPUT_HOLD_GAP) \
	    ECO_FINAL_OUTPUT_HOLD_GAP=$(ECO_FINAL_OUTPUT_HOLD_GAP) \
	    ECO_FINAL_INPUT_SETUP_GAP=$(ECO_FINAL_INPUT_SETUP_GAP) \
	    ECO_SETUP_MARGIN=$(ECO_FINAL_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_FINAL_HOLD_MARGIN) && \
	  $(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	  $(TOP_STAMP) write $(TOP_WORK)/stamps/eco $(TOP_ECO_INPUTS); }
