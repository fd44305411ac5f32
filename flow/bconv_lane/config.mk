# ============================================================================
# config.mk : ORFS synthesis of bconv_lane
# ============================================================================

export DESIGN_NAME = bconv_lane
export SDC_FILE    = $(PROJECT_DIR)/constraints/bconv_lane.func.sdc

include $(PROJECT_DIR)/flow/synth.mk
