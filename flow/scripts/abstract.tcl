# ============================================================================
# abstract.tcl : abstract LEF of a placed partition
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

write_abstract_lef -bloat_occupied_layers $build/$level.lef
