# ============================================================================
# tapcells.tcl : macro halos, tap and end cells
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

# Rows are cut around each macro by the level's halo, which leaves room for
# the pin access.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage
