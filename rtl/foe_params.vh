// ============================================================================
// foe_params.vh : size parameters shared by both levels
// ============================================================================

`ifndef ROTATOR_PAIRS
`define ROTATOR_PAIRS 2
`endif
