# ============================================================================
# eco_extract.tcl : parasitics of a routed database for the ECO
# ============================================================================

# The extractor rewrites the routed wires without the router's min-area
# patches, so this session writes the SPEF alone and no database. The
# clock session of the ECO once extracted in place and wrote its database
# after, and the router then met 621,021 violations at 40% of its first
# pass over the kept wires (run t5-eco).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_DB) $::env(ECO_INPUT_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_SPEF)
