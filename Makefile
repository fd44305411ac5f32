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

early: $(addprefix early-,$(LEVELS))

early-%:
	signoff run signoff/$*.toml --early $(EARLY_INPUT_$*)

clean:
	rm -rf build/*
