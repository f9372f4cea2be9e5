# ============================================================================
# extract.tcl  Parasitics of a routed slice database
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/views.tcl

# Extraction drops the router's patches, so it runs in a session of its
# own and the database is not written back.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
