# ============================================================================
# Makefile : build, test and sign off Trammel-BCONV
# ============================================================================

SHELL       := /bin/bash
PROJECT_DIR := $(CURDIR)
PYTHON      ?= python3
THREADS ?= 4
LEVELS  := bconv_lane bconv_xpose bconv_tile

export THREADS

.PHONY: all test bench sched model-test cases model early signoff handoff clean

all: place

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

test: model-test sched bench bench-m2 latency policy-cross

bench:
	bash tests/bench/run_tile.sh

sched:
	bash tests/bench/run_sched.sh

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk
-include flow/backend.mk
include flow/eco_trial.mk
include flow/eco.mk
include model/murphi/model.mk

# ----------------------------------------------------------------------------
# Own checks: scan shift, four-state reset, SLVT share, floorplan
# ----------------------------------------------------------------------------

include tests/own.mk
include tests/floorplan/checks.mk
include tests/sta/sta.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from a clean checkout to GDS and views, then the sign-off
# command and the project's own checks. The two partitions are built side by
# side; the top is placed and built against their routed views, and the ECO
# is made on the routed transpose partition while the top is built. Each
# step is skipped when its stamp matches its inputs (flow/stamp.sh), so a
# make that was stopped goes on where it stopped, in a later checkout too.
PARTITION_LEVELS := bconv_lane bconv_xpose

# Thread counts are pinned, because a layout repeats exactly only at the
# same count: seven for each partition's routing (two side by side on 15
# cores), twelve for the top's, four for every other stage.
PARTITION_ROUTE_THREADS := 7
TILE_ROUTE_THREADS      := 12

# Both revisions: the ECO is made on the routed transpose partition, and the
# second revision of the tile merges it into the top's layout.
SIGNOFF_CONFIGS := $(LEVELS) bconv_xpose_eco bconv_tile_eco

# RELEASE=1 runs the sign-off command with its release bars.
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release)

OWN_SIGNOFF_CHECKS := own-checks flat-timing flat-timing-eco clock-report-bconv_lane \
  clock-report-bconv_xpose clock-report-bconv_tile clock-report-bconv_xpose_eco sched-loop \
  check-floorplan-bconv_lane check-floorplan-bconv_xpose check-floorplan-bconv_tile \
  check-floorplan-bconv_xpose_eco

signoff:
	$(MAKE) -k -j6 $(addprefix signoff-,$(SIGNOFF_CONFIGS)) build-handoff || status=1; \
	$(MAKE) -k -j1 $(OWN_SIGNOFF_CHECKS) || status=1; \
	exit $${status:-0}

# Every level of both revisions to GDS and views, and the hand-off package
# (build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per
# corner and SDC per mode for each level of each revision, with a MANIFEST).
handoff:
	$(MAKE) -j4 build-handoff

.PHONY: build-handoff build-tile build-eco build-tile-eco $(addprefix build-,$(PARTITION_LEVELS)) \
  $(addprefix signoff-,$(SIGNOFF_CONFIGS))

# Each chain runs its steps in turn (-j1), whatever runs beside it.
$(addprefix build-,$(PARTITION_LEVELS)): build-%:
	$(MAKE) -j1 ROUTE_THREADS=$(PARTITION_ROUTE_THREADS) synth-$* floorplan-$* place-$* \
	  abstract-$* cts-$* route-$* finish-$* views-$*

build-tile: $(addprefix build-,$(PARTITION_LEVELS))
	$(MAKE) -j1 ROUTE_THREADS=$(TILE_ROUTE_THREADS) synth-bconv_tile floorplan-bconv_tile \
	  place-bconv_tile cts-bconv_tile route-bconv_tile finish-bconv_tile views-bconv_tile

build-eco: build-bconv_xpose
	$(MAKE) -j1 eco-bconv_xpose

build-tile-eco: build-tile build-eco
	$(MAKE) -j1 eco-tile eco-tile-views

build-handoff: build-tile-eco
	$(MAKE) -j1 handoff-package

# Sign-off of each configuration once its layout is built. The top's
# 'levels' check reads its partitions' sign-off, which runs first.
signoff-bconv_lane: build-bconv_lane
signoff-bconv_xpose: build-bconv_xpose
signoff-bconv_xpose_eco: build-eco
signoff-bconv_tile: build-tile signoff-bconv_lane signoff-bconv_xpose
signoff-bconv_tile_eco: build-tile-eco signoff-bconv_lane signoff-bconv_xpose_eco
$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out build/signoff/$*

.PHONY: handoff-package
handoff-package:
	flow/handoff.sh $(BUILD_DIR) $(BUILD_DIR)/handoff

early: $(addprefix early-,$(LEVELS))

EARLY_INPUT_bconv_lane  = build/bconv_lane/3_6_repair_timing.odb
EARLY_INPUT_bconv_xpose = build/bconv_xpose/3_6_repair_timing.odb
EARLY_INPUT_bconv_tile  = build/bconv_tile/3_6_repair_timing.odb

early-%:
	signoff run signoff/$*.toml --early $(EARLY_INPUT_$*) --out build/signoff/$*.early

clean:
	rm -rf build/*
