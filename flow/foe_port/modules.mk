# ============================================================================
# modules.mk : RTL files of the port partition
# ============================================================================

PORT_MODULES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

PORT_MODULES = foe_port foe_preamble foe_despread foe_window_table \
               foe_booth_encoder foe_booth_rows foe_carry_save_tree \
               foe_segment foe_twiddle foe_twiddle_table foe_rotator

PORT_SOURCES = $(foreach module,$(PORT_MODULES),$(PORT_MODULES_ROOT)/rtl/$(module).v)
PORT_RTL     = $(PORT_SOURCES) $(PORT_MODULES_ROOT)/rtl/foe_params.vh
