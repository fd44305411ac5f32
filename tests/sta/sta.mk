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

# The tile's second revision: the same top with the ECO partition's
# netlist, parasitics and views
ECO_PARTITION = build/bconv_xpose_eco/bconv_xpose
.PHONY: flat-timing-eco
flat-timing-eco:
	env FLAT_BUILD=build/sta/flat_eco FLAT_NETLIST_bconv_xpose=$(ECO_PARTITION)/6_final.v \
	  FLAT_SPEF_bconv_xpose=$(ECO_PARTITION)/bconv_xpose_%C.spef \
	  FLAT_VIEW_bconv_xpose=$(ECO_PARTITION)/bconv_xpose_%C.lib \
	  bash tests/sta/flat_timing.sh

# ----------------------------------------------------------------------------
# Clock insertion, skew and slew
# ----------------------------------------------------------------------------
$(addprefix clock-report-,$(STA_LEVELS)): clock-report-%:
	bash tests/sta/clock_report.sh $*

.PHONY: clock-report-bconv_xpose_eco
clock-report-bconv_xpose_eco:
	env CLOCK_DB=$(ECO_PARTITION)/6_final.odb CLOCK_BUILD=build/sta/clock/bconv_xpose_eco \
	  bash tests/sta/clock_report.sh bconv_xpose

# ----------------------------------------------------------------------------
# Both against broken inputs
# ----------------------------------------------------------------------------
sta-bad:
	bash tests/sta/test_bad.sh
