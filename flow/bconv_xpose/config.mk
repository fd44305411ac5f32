# ============================================================================
# config.mk : ORFS synthesis of bconv_xpose
# ============================================================================

export DESIGN_NAME = bconv_xpose
export SDC_FILE    = $(PROJECT_DIR)/constraints/bconv_xpose.func.sdc

include $(PROJECT_DIR)/flow/synth.mk
