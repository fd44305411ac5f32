# ============================================================================
# extract_spef.tcl : SPEF of a routed database, in a session of its own
# ============================================================================
# extract_parasitics drops the wires' patches from the database that it
# reads, so the repair stage extracts in this separate session, whose
# database is never written. EXTRACT_DB names the database, EXTRACT_SPEF
# the output.

source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
