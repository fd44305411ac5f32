# ============================================================================
# own.mk : project checks outside the sign-off command
# ============================================================================

OWN_LEVELS = bconv_lane bconv_xpose bconv_tile

.PHONY: own-checks own-bad xcheck

own-checks: $(addprefix scan-sim-,$(OWN_LEVELS)) xcheck $(addprefix vt-share-,$(OWN_LEVELS))

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
scan-sim-%:
	bash tests/scan/run.sh $*

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
xcheck:
	bash tests/xcheck/run.sh

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
vt-share-%:
	bash tests/vt/run.sh $*

# ----------------------------------------------------------------------------
# Each check against a broken input
# ----------------------------------------------------------------------------
own-bad:
	bash tests/scan/test_bad.sh
	bash tests/xcheck/test_bad.sh
	bash tests/vt/test_bad.sh
