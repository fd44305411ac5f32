# ============================================================================
# checks.mk : floorplan, scan and CI placement checks
# ============================================================================

# Both directories are fixed here, because a deferred value that reads
# MAKEFILE_LIST changes with every file included after it.
CHECKS_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CHECKS_DIR)/../..)

# Stage rules of the flow, unless the including Makefile has read them
ifndef FLOORPLAN_STAGES
include $(PROJECT_DIR)/flow/flow.mk
endif

SHELL = /bin/bash

CHECK_ENV = cd $(PROJECT_DIR) && env PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen

# The tool's banner and its read_db messages are dropped from the output.
CHECK_RUN = openroad -threads $(THREADS) -no_init -no_splash -exit
CHECK_QUIET = grep -v -e '^\[INFO ODB-' -e '^OpenROAD ' -e '^Features included' \
  -e '^This program is licensed' -e '^Components of this program'

# $(call floorplan_check,LEVEL,DATABASE,SETTINGS)
floorplan_check = set -o pipefail; $(CHECK_ENV) LEVEL=$(1) DATABASE=$(2) $(3) \
  $(CHECK_RUN) $(CHECKS_DIR)/check_floorplan.tcl 2>&1 | $(CHECK_QUIET)

# $(call gate_check,LEVEL,DATABASE)
gate_check = set -o pipefail; $(CHECK_ENV) LEVEL=$(1) DATABASE=$(2) \
  $(CHECK_RUN) $(CHECKS_DIR)/check_gate.tcl 2>&1 | $(CHECK_QUIET)

CI_PLACED   = $(BUILD_DIR)/bconv_xpose/3_1_global_place.odb
CI_STITCHED = $(BUILD_DIR)/bconv_xpose/3_2_scan_stitch.odb

.PHONY: check-floorplan-ci ci-place-bconv_xpose $(addprefix check-floorplan-,$(LEVELS))

# ----------------------------------------------------------------------------
# Floorplan and scan check of each level
# ----------------------------------------------------------------------------
# The newest database of placement is taken, unless DATABASE is given,
# because the specification counts utilization on the placed netlist with
# scan, before the clock tree and hold repair. One that is not yet legalized
# and repaired is checked as such.
define floorplan_rules

check-floorplan-$(1):
	@database=$$$${DATABASE:-$$$$(ls -t $(BUILD_DIR)/$(1)/3_*.odb 2>/dev/null | head -n 1)}; \
	case $$$$(basename "$$$$database") in 3_[1-3]_*) global=1 ;; *) global=0 ;; esac; \
	$$(call floorplan_check,$(1),$$$$database,GLOBAL_PLACEMENT=$$$$global)

endef

$(foreach level,$(LEVELS),$(eval $(call floorplan_rules,$(level))))

# ----------------------------------------------------------------------------
# Floorplan and scan check of the ECO partition
# ----------------------------------------------------------------------------
# Its routed database is checked. Utilization counts the base partition's
# placed netlist with the cell area that the ECO changed, measured between
# the two routed databases.
ECO_CHECK_DB = $(BUILD_DIR)/bconv_xpose_eco/bconv_xpose/6_final.odb

.PHONY: check-floorplan-bconv_xpose_eco
check-floorplan-bconv_xpose_eco:
	@placed=$$(ls -t $(BUILD_DIR)/bconv_xpose/3_*.odb 2>/dev/null | head -n 1); \
	areas=""; \
	for database in "$$placed" $(BUILD_DIR)/bconv_xpose/6_final.odb; do \
	  area=$$( $(call floorplan_check,bconv_xpose,$$database,AREA_ONLY=1) | awk '/^AREA / { print $$2 }'); \
	  [ -n "$$area" ] || { echo "FAIL  utilization base         no cell area of '$$database'"; exit 1; }; \
	  areas="$$areas $$area"; \
	done; \
	echo "ECO base: $$placed and $(BUILD_DIR)/bconv_xpose/6_final.odb, cell areas$$areas um2"; \
	$(call floorplan_check,bconv_xpose,$(ECO_CHECK_DB),UTILIZATION_BASE="$${areas# }")

# ----------------------------------------------------------------------------
# CI: transpose partition through global placement
# ----------------------------------------------------------------------------
# The chains are stitched right after global placement, so the floorplan
# check can trace them. The gate reads the database of global placement.
# The flow's stage command is written to be expanded twice, as a rule made
# by eval.
define ci_rules

ci-place-bconv_xpose:
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk synth-bconv_xpose
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk floorplan-bconv_xpose
	$(call stage,bconv_xpose,3_1_global_place,,,2_6_pdn)
	$(call stage,bconv_xpose,3_2_scan_stitch,,,3_1_global_place)
	$(call gate_check,bconv_xpose,$(CI_PLACED))

endef

$(eval $(ci_rules))

$(CI_STITCHED):
	$(MAKE) -f $(CHECKS_DIR)/checks.mk ci-place-bconv_xpose

# Every level's settings are checked, and the placed transpose partition.
check-floorplan-ci: | $(CI_STITCHED)
	@status=0; \
	( $(call floorplan_check,bconv_xpose,$(CI_STITCHED),GLOBAL_PLACEMENT=1) ) || status=1; \
	( $(call floorplan_check,bconv_lane,,SETTINGS_ONLY=1) ) || status=1; \
	( $(call floorplan_check,bconv_tile,,SETTINGS_ONLY=1) ) || status=1; \
	exit $$status
