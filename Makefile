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

test: model-test sched bench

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
# command and the project's own checks. Partitions first: the top is placed
# and built against their routed views.
PARTITION_LEVELS := bconv_lane bconv_xpose

# Both revisions: the ECO is made on the routed transpose partition, and the
# second revision of the tile merges it into the top's layout.
SIGNOFF_CONFIGS := $(LEVELS) bconv_xpose_eco bconv_tile_eco

signoff: handoff
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --out build/signoff/$$config || status=1; \
	done; \
	$(MAKE) own-checks flat-timing flat-timing-eco clock-report-bconv_lane clock-report-bconv_xpose \
	  clock-report-bconv_tile sched-loop check-floorplan-bconv_lane \
	  check-floorplan-bconv_xpose check-floorplan-bconv_tile || status=1; \
	exit $${status:-0}

# Every level of both revisions to GDS and views, and the hand-off package
# (build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per
# corner and SDC per mode for each level of each revision, with a MANIFEST).
handoff:
	for level in $(PARTITION_LEVELS); do \
	  $(MAKE) synth-$$level floorplan-$$level place-$$level abstract-$$level \
	    cts-$$level route-$$level finish-$$level views-$$level || exit 1; \
	done
	$(MAKE) synth-bconv_tile floorplan-bconv_tile place-bconv_tile \
	  cts-bconv_tile route-bconv_tile finish-bconv_tile views-bconv_tile
	$(MAKE) eco-bconv_xpose eco-tile eco-tile-views
	$(MAKE) handoff-package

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
