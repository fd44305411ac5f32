# ============================================================================
# sta.mk : flat timing of the tile and clock reports
# ============================================================================

STA_LEVELS = bconv_lane bconv_xpose bconv_tile

.PHONY: flat-timing sta-bad $(addprefix clock-report-,$(STA_LEVELS))

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------
flat-timing:
	bash tests/sta/flat_timing.sh

# ----------------------------------------------------------------------------
# Clock insertion, skew and slew
# ----------------------------------------------------------------------------
$(addprefix clock-report-,$(STA_LEVELS)): clock-report-%:
	bash tests/sta/clock_report.sh $*

# ----------------------------------------------------------------------------
# Both against broken inputs
# ----------------------------------------------------------------------------
sta-bad:
	bash tests/sta/test_bad.sh
