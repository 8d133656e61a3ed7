# ============================================================================
# eco.mk : timing repair on the routed top, as a flow variant
# ============================================================================

# The routed database of the base variant is balanced and repaired with its
# own extracted parasitics and written as the fill stage of the variant eco,
# whose final report, SPEF and GDS then follow from the flow's own steps. The
# clock balance and the repair run in two sessions, so that the repair reads
# the SDC on the balanced tree. A third session swaps threshold flavours on
# the routed result, timed with its own extraction, and routes nothing.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/foe_top/eco
TOP_ECO_INPUTS  = $(TOP_ROOT)/flow/foe_top/eco_clock.tcl \
                  $(TOP_ROOT)/flow/foe_top/eco.tcl \
                  $(TOP_ROOT)/flow/foe_top/eco_swap.tcl \
                  $(TOP_ROOT)/flow/foe_top/eco.mk \
                  $(TOP_ROOT)/flow/foe_top/pdn_banks.tcl \
                  $(TOP_RESULTS)/5_route.odb

ECO_SETUP_MARGIN           ?= 10
ECO_HOLD_MARGIN            ?= 10
ECO_SWAP_SETUP_MARGIN      ?= 5
ECO_SWAP_HOLD_MARGIN       ?= 3
ECO_CLOCK_AIM              ?= 560
ECO_CLOCK_AIM_MAX          ?= 570
ECO_CLOCK_TOP_LEAD         ?= 22
ECO_CLOCK_SLEW             ?= 55
ECO_RESET_DELAY_BUFFERS    ?= 6
ECO_CROSSING_DELAY_BUFFERS ?= 6

.PHONY: top-eco

top-eco: top-final
	$(TOP_STAMP) check $(TOP_WORK)/stamps/eco $(TOP_ECO_INPUTS) || { \
	  rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS) && \
	  cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc && \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/foe_top/eco_clock.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_clock \
	    ECO_INPUT_DB=../base/5_route.odb ECO_INPUT_SDC=../base/5_route.sdc \
	    ECO_CLOCK_AIM=$(ECO_CLOCK_AIM) ECO_CLOCK_AIM_MAX=$(ECO_CLOCK_AIM_MAX) ECO_CLOCK_TOP_LEAD=$(ECO_CLOCK_TOP_LEAD) \
	    ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_RESET_DELAY_BUFFERS=$(ECO_RESET_DELAY_BUFFERS) \
	    ECO_CROSSING_DELAY_BUFFERS=$(ECO_CROSSING_DELAY_BUFFERS) && \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/foe_top/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_INPUT_DB=6_0_eco_clock.odb ECO_INPUT_SDC=../base/5_route.sdc \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) && \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/foe_top/eco_swap.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_swap \
	    ECO_INPUT_DB=6_1_fill.odb ECO_INPUT_SDC=../base/5_route.sdc \
	    ECO_SETUP_MARGIN=$(ECO_SWAP_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_SWAP_HOLD_MARGIN) && \
	  $(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	  $(TOP_STAMP) write $(TOP_WORK)/stamps/eco $(TOP_ECO_INPUTS); }
