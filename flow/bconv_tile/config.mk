# ============================================================================
# config.mk : ORFS synthesis of bconv_tile
# ============================================================================

export DESIGN_NAME = bconv_tile
export SDC_FILE    = $(PROJECT_DIR)/constraints/bconv_tile.func.sdc

# The partitions are hardened apart and placed as macros.
export SYNTH_BLACKBOXES = bconv_lane bconv_xpose

include $(PROJECT_DIR)/flow/synth.mk
