# ============================================================================
# own.mk : project checks outside the sign-off command
# ============================================================================

OWN_LEVELS = bconv_lane bconv_xpose bconv_tile

.PHONY: own-checks own-bad xcheck scan-sim-eco vt-share-eco handoff-two-writes

own-checks: $(addprefix scan-sim-,$(OWN_LEVELS)) scan-sim-eco xcheck $(addprefix vt-share-,$(OWN_LEVELS)) \
  vt-share-eco handoff-two-writes

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
scan-sim-%:
	bash tests/scan/run.sh $*

# The ECO partition (the tile's second revision) has the transpose
# partition's chains, shifted on its own routed database.
scan-sim-eco:
	env SCAN_DB=build/bconv_xpose_eco/bconv_xpose/6_final.odb SCAN_BUILD=build/own/scan/bconv_xpose_eco \
	  bash tests/scan/run.sh bconv_xpose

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

vt-share-eco:
	bash tests/vt/run.sh bconv_xpose 35 build/bconv_xpose_eco/bconv_xpose/6_final.odb bconv_xpose_eco

# ----------------------------------------------------------------------------
# Hand-off content hash
# ----------------------------------------------------------------------------
# The lane's GDS and SPEF written twice from its final database must give
# equal content hashes in the manifest.
handoff-two-writes:
	bash tests/handoff/two_writes.sh bconv_lane

# ----------------------------------------------------------------------------
# Each check against a broken input
# ----------------------------------------------------------------------------
own-bad:
	bash tests/scan/test_bad.sh
	bash tests/xcheck/test_bad.sh
	bash tests/vt/test_bad.sh
	bash tests/handoff/test_bad.sh
