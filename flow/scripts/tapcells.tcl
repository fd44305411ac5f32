# ============================================================================
# tapcells.tcl : macro halos, tap and end cells
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

# Rows are cut 1.08 um around each macro (four rows), which leaves room for
# the pin access and for the hold buffers that the SRAM inputs need.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

save_stage
