# ============================================================================
# repair_timing.tcl : setup repair with ideal clocks
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

detailed_placement
check_placement -verbose

save_stage
