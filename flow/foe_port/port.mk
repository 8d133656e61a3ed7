# ============================================================================
# port.mk : partition flow targets, synthesis to views
# ============================================================================

PORT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PORT_GOAL    := $(.DEFAULT_GOAL)
PORT_WORK    := $(PORT_ROOT)/build/port_flow
PORT_RESULTS := $(PORT_WORK)/results/asap7/foe_port/base

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin and is barred, so every flop maps to DFFHQN.
# SDFH stays usable, so that the repairs can size the swapped scan flops.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Runs repeat exactly only at a fixed thread count. The partition's CPUs
# are kept apart from the top's, since its sign-off runs beside the top.
PORT_CPUS ?= 8-14

# make signoff builds the partition beside the top with -j2. Without -j1 the
# flow's own make took a slot of that, and ran the GDS merge beside the
# final report whose DEF it reads.
PORT_ORFS = taskset -c $(PORT_CPUS) $(MAKE) -j1 -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(PORT_ROOT)/flow/foe_port/config.mk \
            WORK_HOME=$(PORT_WORK) \
            NUM_CORES=8 \
            DONT_USE_CELLS='$(PORT_DONT_USE)'

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage keeps its database under build/port_flow, and make restarts from
# the first stage whose inputs have changed. A stage is judged by the content
# of its inputs, not their dates, so a stamp of their digest is kept beside
# each database. A changed stage is cleaned, and the stages after it follow.
include $(PORT_ROOT)/flow/foe_port/modules.mk

# Only the partition's own RTL is an input, so a change in the top's RTL
# leaves the partition as it is.
PORT_SYNTH_INPUTS     := $(PORT_RTL) \
                         $(PORT_ROOT)/flow/foe_port/modules.mk \
                         $(PORT_ROOT)/flow/foe_port/config.mk \
                         $(PORT_ROOT)/flow/foe_port/port.mk \
                         $(PORT_ROOT)/constraints/foe_port.flow.sdc \
                         $(PORT_ROOT)/constraints/foe_port.func.sdc
PORT_FLOORPLAN_INPUTS := $(PORT_ROOT)/flow/foe_port/pins.tcl \
                         $(PORT_ROOT)/flow/foe_port/pdn.tcl \
                         $(PORT_ROOT)/flow/common/scan_swap.tcl
PORT_PLACE_INPUTS     := $(PORT_ROOT)/flow/common/scan_stitch.tcl
PORT_CTS_INPUTS       := $(PORT_ROOT)/flow/common/pre_cts.tcl \
                         $(PORT_ROOT)/flow/common/post_cts.tcl \
                         $(PORT_ROOT)/flow/foe_port/post_cts.tcl \
                         $(PORT_ROOT)/flow/foe_port/hold_buffers.tcl \
                         $(PORT_ROOT)/flow/foe_port/hold_trim.tcl \
                         $(PORT_ROOT)/flow/foe_port/post_grt.tcl

PORT_STAMP = $(PORT_ROOT)/scripts/stage_stamp.sh

.PHONY: port-synth port-floorplan port-place-gp port-cts port-route port-final port-views port-views-place port-check port-report

port-synth:
	$(PORT_STAMP) check $(PORT_WORK)/stamps/synth $(PORT_SYNTH_INPUTS) || $(PORT_ORFS) clean_synth
	$(PORT_STAMP) settle $(PORT_RESULTS) $(PORT_WORK)/logs $(PORT_WORK)/objects
	$(PORT_ORFS) $(PORT_RESULTS)/1_synth.odb
	$(PORT_STAMP) write $(PORT_WORK)/stamps/synth $(PORT_SYNTH_INPUTS)

port-floorplan: port-synth
	$(PORT_STAMP) check $(PORT_WORK)/stamps/floorplan $(PORT_SYNTH_INPUTS) $(PORT_FLOORPLAN_INPUTS) || $(PORT_ORFS) clean_floorplan
	$(PORT_STAMP) settle $(PORT_RESULTS) $(PORT_WORK)/logs $(PORT_WORK)/objects
	$(PORT_ORFS) $(PORT_RESULTS)/2_floorplan.odb
	$(PORT_STAMP) write $(PORT_WORK)/stamps/floorplan $(PORT_SYNTH_INPUTS) $(PORT_FLOORPLAN_INPUTS)

port-place-gp: port-floorplan
	$(PORT_STAMP) check $(PORT_WORK)/stamps/place $(PORT_SYNTH_INPUTS) $(PORT_FLOORPLAN_INPUTS) $(PORT_PLACE_INPUTS) || $(PORT_ORFS) clean_place
	$(PORT_STAMP) settle $(PORT_RESULTS) $(PORT_WORK)/logs $(PORT_WORK)/objects
	$(PORT_ORFS) $(PORT_RESULTS)/3_3_place_gp.odb
	$(PORT_STAMP) write $(PORT_WORK)/stamps/place $(PORT_SYNTH_INPUTS) $(PORT_FLOORPLAN_INPUTS) $(PORT_PLACE_INPUTS)

PORT_ALL_INPUTS = $(PORT_SYNTH_INPUTS) $(PORT_FLOORPLAN_INPUTS) $(PORT_PLACE_INPUTS) $(PORT_CTS_INPUTS)

port-cts: port-place-gp
	$(PORT_STAMP) check $(PORT_WORK)/stamps/cts $(PORT_ALL_INPUTS) || $(PORT_ORFS) clean_cts
	$(PORT_STAMP) settle $(PORT_RESULTS) $(PORT_WORK)/logs $(PORT_WORK)/objects
	$(PORT_ORFS) $(PORT_RESULTS)/4_cts.odb
	$(PORT_STAMP) write $(PORT_WORK)/stamps/cts $(PORT_ALL_INPUTS)

port-route: port-cts
	$(PORT_STAMP) check $(PORT_WORK)/stamps/route $(PORT_ALL_INPUTS) || $(PORT_ORFS) clean_route
	$(PORT_STAMP) settle $(PORT_RESULTS) $(PORT_WORK)/logs $(PORT_WORK)/objects
	$(PORT_ORFS) $(PORT_RESULTS)/5_route.odb
	$(PORT_STAMP) write $(PORT_WORK)/stamps/route $(PORT_ALL_INPUTS)

port-final: port-route
	$(PORT_STAMP) check $(PORT_WORK)/stamps/final $(PORT_ALL_INPUTS) || $(PORT_ORFS) clean_finish
	$(PORT_STAMP) settle $(PORT_RESULTS) $(PORT_WORK)/logs $(PORT_WORK)/objects
	$(PORT_ORFS) $(PORT_RESULTS)/6_final.gds
	$(PORT_STAMP) write $(PORT_WORK)/stamps/final $(PORT_ALL_INPUTS)

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The routed partition's last slew, tap window and hold misses are mended
# in sessions of their own on the routed database, with extracted
# parasitics, and only the nets that they change are routed again. The
# second round works on the routed result of the first with its own
# extraction, since the first times its new nets without wires. A third
# round changes threshold flavours only, on the second's routed result and
# its extraction, so its timing is exact and nothing is routed again. It
# works to a wider hold margin, for flat timing with the top. The
# result is the variant eco, whose final report, SPEF and GDS follow from
# the flow's own steps and are the partition of record.
PORT_FINAL       := $(PORT_WORK)/results/asap7/foe_port/eco
PORT_ECO_INPUTS  := $(PORT_ROOT)/flow/foe_port/eco.tcl \
                    $(PORT_ROOT)/flow/foe_port/eco_paths.tcl \
                    $(PORT_ROOT)/flow/foe_port/eco_flavour.tcl \
                    $(PORT_ROOT)/flow/common/eco_extract.tcl \
                    $(PORT_ROOT)/flow/common/eco_spef.tcl
PORT_ECO_SETUP_MARGIN ?= 2
PORT_ECO_LAST_MARGIN  ?= 10
PORT_ECO_FLAVOUR_SETUP_MARGIN ?= 1
PORT_ECO_FLAVOUR_HOLD_MARGIN  ?= 5
PORT_ECO_HOLD_MARGIN  ?= 2
PORT_ECO_SLEW_MARGIN  ?= 5
PORT_ECO_MARGINS = ECO_HOLD_MARGIN=$(PORT_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(PORT_ECO_SLEW_MARGIN) \
                   ECO_SDC=$(PORT_ROOT)/constraints/foe_port.func.sdc

.PHONY: port-eco

port-eco: port-final
	$(PORT_STAMP) check $(PORT_WORK)/stamps/eco $(PORT_ALL_INPUTS) $(PORT_ECO_INPUTS) || { \
	  rm -rf $(PORT_FINAL) $(PORT_WORK)/logs/asap7/foe_port/eco && mkdir -p $(PORT_FINAL) && \
	  cp $(PORT_RESULTS)/5_route.sdc $(PORT_FINAL)/6_1_fill.sdc && \
	  $(PORT_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PORT_ROOT)/flow/foe_port/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_1 $(PORT_ECO_MARGINS) ECO_SETUP_MARGIN=$(PORT_ECO_SETUP_MARGIN) \
	    ECO_INPUT_DB=../base/5_route.odb ECO_INPUT_SDC=../base/5_route.sdc \
	    ECO_INPUT_SPEF=$(PORT_RESULTS)/6_final.spef ECO_OUTPUT_DB=6_0_eco_1.odb && \
	  $(PORT_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PORT_ROOT)/flow/common/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_extract \
	    ECO_INPUT_DB=6_0_eco_1.odb ECO_INPUT_SDC=6_1_fill.sdc ECO_OUTPUT_SPEF=6_0_eco_1.spef && \
	  $(PORT_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PORT_ROOT)/flow/foe_port/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_2 $(PORT_ECO_MARGINS) ECO_SETUP_MARGIN=$(PORT_ECO_LAST_MARGIN) \
	    ECO_INPUT_DB=6_0_eco_1.odb ECO_INPUT_SDC=6_1_fill.sdc \
	    ECO_INPUT_SPEF=$(PORT_FINAL)/6_0_eco_1.spef ECO_OUTPUT_DB=6_0_eco_2.odb && \
	  $(PORT_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PORT_ROOT)/flow/common/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_extract_2 \
	    ECO_INPUT_DB=6_0_eco_2.odb ECO_INPUT_SDC=6_1_fill.sdc ECO_OUTPUT_SPEF=6_0_eco_2.spef && \
	  $(PORT_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PORT_ROOT)/flow/foe_port/eco_flavour.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_3 ECO_SDC=$(PORT_ROOT)/constraints/foe_port.func.sdc \
	    ECO_SETUP_MARGIN=$(PORT_ECO_FLAVOUR_SETUP_MARGIN) ECO_HOLD_MARGIN=$(PORT_ECO_FLAVOUR_HOLD_MARGIN) \
	    ECO_INPUT_DB=6_0_eco_2.odb ECO_INPUT_SDC=6_1_fill.sdc \
	    ECO_INPUT_SPEF=$(PORT_FINAL)/6_0_eco_2.spef ECO_OUTPUT_DB=6_1_fill.odb && \
	  $(PORT_ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	  $(PORT_STAMP) write $(PORT_WORK)/stamps/eco $(PORT_ALL_INPUTS) $(PORT_ECO_INPUTS); }

# Timing views and abstract of the partition of record, one corner a
# session.
PORT_VIEWS_FINAL := $(PORT_WORK)/views_final
PORT_VIEW_INPUTS := $(PORT_ROOT)/flow/common/write_views.tcl \
                    $(PORT_ROOT)/constraints/foe_port.func.sdc

port-views: port-eco
	$(PORT_STAMP) check $(PORT_WORK)/stamps/views $(PORT_ALL_INPUTS) $(PORT_ECO_INPUTS) $(PORT_VIEW_INPUTS) || { \
	for corner in slow fast typical; do \
	  cd $(PORT_ROOT) && \
	  VIEW_CORNER=$$corner \
	  VIEW_DB=$(PORT_FINAL)/6_final.odb \
	  VIEW_SPEF=$(PORT_FINAL)/6_final.spef \
	  VIEW_SDC=constraints/foe_port.func.sdc \
	  VIEW_DIR=$(PORT_VIEWS_FINAL) \
	  FOE_ROOT=$(PORT_ROOT) \
	  openroad -no_init -no_splash -threads 4 -exit flow/common/write_views.tcl \
	    > $(PORT_WORK)/views_final_$$corner.log || exit 1; \
	done; }
	cp $(PORT_FINAL)/6_final.gds $(PORT_VIEWS_FINAL)/6_final.gds
	$(PORT_STAMP) write $(PORT_WORK)/stamps/views $(PORT_ALL_INPUTS) $(PORT_ECO_INPUTS) $(PORT_VIEW_INPUTS)

# Early views of the placed partition, so that the top can be synthesized and
# placed before the partition is routed. The final views come from the routed
# database.
PORT_VIEWS_PLACE := $(PORT_WORK)/views_place

port-views-place: port-place-gp
	for corner in slow fast typical; do \
	  cd $(PORT_ROOT) && \
	  VIEW_CORNER=$$corner \
	  VIEW_DB=$(PORT_RESULTS)/3_3_place_gp.odb \
	  VIEW_SDC=constraints/foe_port.func.sdc \
	  VIEW_DIR=$(PORT_VIEWS_PLACE) \
	  FOE_ROOT=$(PORT_ROOT) \
	  openroad -no_init -no_splash -threads 4 -exit flow/common/write_views.tcl \
	    > $(PORT_WORK)/views_place_$$corner.log || exit 1; \
	done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

port-check: port-place-gp
	CHECK_LEVEL=foe_port \
	CHECK_DB=$(PORT_RESULTS)/3_3_place_gp.odb \
	CHECK_CONFIG=$(PORT_ROOT)/flow/foe_port/config.mk \
	openroad -no_init -no_splash -exit $(PORT_ROOT)/scripts/check_floorplan.tcl

port-report: port-place-gp
	cd $(PORT_ROOT) && \
	REPORT_DB=$(PORT_RESULTS)/3_3_place_gp.odb \
	REPORT_SDC=constraints/foe_port.func.sdc \
	openroad -no_init -no_splash -threads 8 -exit flow/common/report_placed.tcl

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(PORT_GOAL)
