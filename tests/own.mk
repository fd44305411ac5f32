# ============================================================================
# own.mk : project checks outside the sign-off command
# ============================================================================

OWN_LEVELS = bconv_lane bconv_xpose bconv_tile

.PHONY: own-checks own-bad xcheck xcheck-eco xcheck-netlist xcheck-netlist-eco scan-sim-eco vt-share-eco \
  handoff-two-writes eco-rtl-copy bench-eco bench-m2 m2-sweep equiv-lane-m1 latency latency-eco policy-cross \
  eco-port-loads port-skew-replay

own-checks: $(addprefix scan-sim-,$(OWN_LEVELS)) scan-sim-eco xcheck xcheck-eco xcheck-netlist xcheck-netlist-eco \
  $(addprefix vt-share-,$(OWN_LEVELS)) vt-share-eco handoff-two-writes bench-eco bench-m2 m2-sweep equiv-lane-m1 latency latency-eco \
  policy-cross eco-port-loads port-skew-replay

# ----------------------------------------------------------------------------
# Benches of the second revision's RTL
# ----------------------------------------------------------------------------
# A private patched copy, so that these never race the ECO's own
ECO_RTL_COPY = build/own/eco_rtl

eco-rtl-copy:
	rm -rf $(ECO_RTL_COPY)
	mkdir -p $(ECO_RTL_COPY)/rtl
	cp rtl/*.sv $(ECO_RTL_COPY)/rtl/
	patch -s -d $(ECO_RTL_COPY) -p1 < flow/eco/oldest_first.patch

bench-eco: eco-rtl-copy
	env RTL_DIR=$(ECO_RTL_COPY)/rtl bash tests/bench/run_tile.sh

# ----------------------------------------------------------------------------
# Tile bench at two multipliers
# ----------------------------------------------------------------------------
# The layout has one multiplier a lane, so the second setting that the
# interface allows runs on a copy with the package parameter changed.
M2_RTL_COPY = build/own/m2_rtl

bench-m2:
	rm -rf $(M2_RTL_COPY)
	mkdir -p $(M2_RTL_COPY)/rtl
	cp rtl/*.sv $(M2_RTL_COPY)/rtl/
	sed -i -E 's/(localparam int LANE_MULTIPLIERS *= *)1;/\12;/' $(M2_RTL_COPY)/rtl/bconv_pkg.sv
	grep -q 'LANE_MULTIPLIERS *= *2;' $(M2_RTL_COPY)/rtl/bconv_pkg.sv
	env RTL_DIR=$(M2_RTL_COPY)/rtl bash tests/bench/run_tile.sh m2_s3t2

# Two blocks at every S and T (384 cells)
m2-sweep: bench-m2
	bash tests/bench/m2_sweep.sh $(M2_RTL_COPY)/rtl

# The lane at one multiplier is the lane of the layout; its RTL is proved
# equal to that of the commit before the two-multiplier scale window
LANE_EQUIV_REF ?= 9281aff

equiv-lane-m1:
	bash tests/equiv/lane_m1.sh $(LANE_EQUIV_REF)

# ----------------------------------------------------------------------------
# Read latency, grant register to lane input register
# ----------------------------------------------------------------------------
latency:
	bash tests/latency/run.sh

latency-eco: eco-rtl-copy
	env RTL_DIR=$(ECO_RTL_COPY)/rtl bash tests/latency/run.sh

# Each policy's partition vectors pass on their revision and fail on the other
policy-cross:
	bash tests/bench/policy_cross.sh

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
	bash tests/xcheck/run.sh rtl

# The top's routed netlist with the routed lane and the base transpose
# partition, then with the ECO partition (the tile's second revision)
xcheck-netlist:
	bash tests/xcheck/run.sh netlist 1

xcheck-netlist-eco:
	bash tests/xcheck/run.sh netlist 2

# The second revision's RTL, from the private patched copy
xcheck-eco: eco-rtl-copy
	env XCHECK_BUILD=build/own/xcheck_eco bash tests/xcheck/run.sh rtl $(ECO_RTL_COPY)/rtl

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
# Layout steps
# ----------------------------------------------------------------------------
# The ECO partition's input loads stay within 15% of the base views', which
# the top was built against.
XPOSE_VIEWS = $(foreach corner,SS TT FF,build/bconv_xpose/bconv_xpose_$(corner).lib)
ECO_VIEWS   = $(foreach corner,SS TT FF,build/bconv_xpose_eco/bconv_xpose/bconv_xpose_$(corner).lib)

eco-port-loads:
	python3 tests/eco/port_loads.py --base $(XPOSE_VIEWS) --eco $(ECO_VIEWS)

# The top's port-skew step replayed on its last clock round leaves every
# port register within the step's limit by its own timing.
port-skew-replay:
	bash tests/flow/port_skew_replay.sh 5_4

# The step before it counted its own wires
PORT_SKEW_BAD_REF ?= 7c99d21

# ----------------------------------------------------------------------------
# Each check against a broken input
# ----------------------------------------------------------------------------
own-bad:
	bash tests/scan/test_bad.sh
	bash tests/xcheck/test_bad.sh
	bash tests/vt/test_bad.sh
	bash tests/handoff/test_bad.sh
	bash tests/latency/test_bad.sh
	bash tests/equiv/test_bad.sh $(LANE_EQUIV_REF)
	bash tests/eco/test_bad.sh
	bash tests/flow/test_bad.sh $(PORT_SKEW_BAD_REF)
