# ============================================================================
# crossings.tcl : top nets across the transpose partition are cut at its
#                 south corners (crossing_procs.tcl)
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

source $project/flow/bconv_tile/crossing_procs.tcl
cut_crossings $crossing_buffer $macro_halo

save_stage
