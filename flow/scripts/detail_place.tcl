# ============================================================================
# detail_place.tcl : legal placement
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
