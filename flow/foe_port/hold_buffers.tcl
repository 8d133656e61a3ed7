# ============================================================================
# hold_buffers.tcl : hold buffers of the SLVT flavour only
# ============================================================================

# The tap's window is its longest delay at SS against its shortest at FF.
# An SLVT buffer is 1.85 times slower at SS (late, derated) than at FF
# (early, derated), against 1.96 for LVT and 2.14 for RVT, so each
# picosecond of hold that it adds at FF takes the least from setup at SS.
# The other flavours of buffer are kept from the repairs that follow.
set_dont_use [concat \
    [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}] \
    [get_lib_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L}]]
