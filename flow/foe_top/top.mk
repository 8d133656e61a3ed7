# ============================================================================
# top.mk : top-level flow targets, synthesis to global placement
# ============================================================================

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK    := $(TOP_ROOT)/build/top_flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/foe_top/base

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin and is barred, so every flop maps to DFFHQN.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Four threads pinned to four CPUs, so that runs repeat exactly.
TOP_CPUS ?= 0-3

TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(TOP_ROOT)/flow/foe_top/config.mk \
           WORK_HOME=$(TOP_WORK) \
           NUM_CORES=4 \
           DONT_USE_CELLS='$(TOP_DONT_USE)'

# ============================================================================
# Stages
# ============================================================================

# Each stage keeps its database under build/top_flow, and make restarts from
# the last one that is up to date.
.PHONY: top-synth top-floorplan top-place-gp

top-synth:
	$(TOP_ORFS) $(TOP_RESULTS)/1_synth.odb

top-floorplan: top-synth
	$(TOP_ORFS) $(TOP_RESULTS)/2_floorplan.odb

top-place-gp: top-floorplan
	$(TOP_ORFS) $(TOP_RESULTS)/3_3_place_gp.odb
