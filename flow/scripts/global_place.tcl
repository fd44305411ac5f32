# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

global_placement \
  -density $placement_density \
  -pad_left 1 \
  -timing_driven

save_stage
