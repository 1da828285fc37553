# ============================================================================
# extract.tcl : platform extraction of a routed database
# ============================================================================

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "Wrote $::env(EXTRACT_SPEF)"
