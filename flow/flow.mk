# ============================================================================
# flow.mk : synthesis, floorplan, placement and abstracts per level
# ============================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
BUILD_DIR   ?= $(PROJECT_DIR)/build
RTL_FILES   ?= $(wildcard $(PROJECT_DIR)/rtl/*.sv)
THREADS     ?= 4

LEVELS     = bconv_lane bconv_xpose bconv_tile
PARTITIONS = bconv_lane bconv_xpose

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------
# DONT_USE_CELLS must be given on make's command line, because the platform
# overwrites it. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1)/orfs \
  PROJECT_DIR=$(PROJECT_DIR) \
  RTL_FILES="$(RTL_FILES)" \
  DONT_USE_CELLS="$(DONT_USE)" \
  NUM_CORES=$(THREADS)

ORFS_RESULTS = $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------
FLOORPLAN_STAGES = 2_1_scan_replace 2_2_floorplan 2_3_macros 2_4_pins 2_5_tapcells 2_6_pdn
PLACE_STAGES     = 3_1_global_place 3_2_scan_stitch 3_4_resize 3_5_detail_place 3_6_repair_timing 3_7_report

# Spare cells go only in the transpose partition, around its scheduler.
PLACE_STAGES_bconv_xpose = $(sort $(PLACE_STAGES) 3_3_spares)

# Top nets across the transpose partition are led through the south channel.
PLACE_STAGES_bconv_tile = $(sort $(PLACE_STAGES) 3_3_crossings)

empty :=
space := $(empty) $(empty)
script = $(subst $(space),_,$(wordlist 3,9,$(subst _, ,$(1)))).tcl

# $(call stage,LEVEL,STAGE,ENV,LOG_SUFFIX,PREVIOUS): one OpenROAD session,
# which reads the database of stage PREVIOUS and saves its own
stage = cd $(PROJECT_DIR) && mkdir -p $(BUILD_DIR)/$(1)/logs && \
  env LEVEL=$(1) STAGE=$(2) PREVIOUS=$(5) PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
  FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen $(3) \
  openroad -threads $(THREADS) -no_init -no_splash -exit \
  $(firstword $(wildcard $(PROJECT_DIR)/flow/$(1)/$(call script,$(2)) $(PROJECT_DIR)/flow/scripts/$(call script,$(2)))) \
  2>&1 | tee $(BUILD_DIR)/$(1)/logs/$(2)$(4).log; test $$$${PIPESTATUS[0]} -eq 0

# $(call stages,LEVEL,PREVIOUS,STAGES): the stages in turn, each reading the
# database of the one before
stages = $(if $(3),$(call stage,$(1),$(firstword $(3)),,,$(2)) && \
  $(call stages,$(1),$(firstword $(3)),$(wordlist 2,99,$(3))),true)

SHELL = /bin/bash

define level_rules

.PHONY: synth-$(1) floorplan-$(1) place-$(1) abstract-$(1)

# Partition instances in the top keep the parameters that the front end gave
# their black boxes, which the netlist reader can't parse, so they are dropped.
synth-$(1):
	$(call ORFS,$(1)) $(call ORFS_RESULTS,$(1))/1_2_yosys.v
	perl -0pe 's/^(\s*)(bconv_lane|bconv_xpose) #\(\n.*?\n\1\) /$$$$1$$$$2 /gms' \
	  $(call ORFS_RESULTS,$(1))/1_2_yosys.v > $(BUILD_DIR)/$(1)/1_synth.v
	cp $(call ORFS_RESULTS,$(1))/../../../../reports/asap7/$(1)/base/synth_stat.txt $(BUILD_DIR)/$(1)/synth_stat.txt

$(BUILD_DIR)/$(1)/1_synth.v:
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk synth-$(1)

floorplan-$(1): | $(BUILD_DIR)/$(1)/1_synth.v
	$(call stages,$(1),1_synth,$(FLOORPLAN_STAGES))

$(BUILD_DIR)/$(1)/2_6_pdn.odb:
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk floorplan-$(1)

place-$(1): | $(BUILD_DIR)/$(1)/2_6_pdn.odb
	$(call stages,$(1),2_6_pdn,$(or $(PLACE_STAGES_$(1)),$(PLACE_STAGES)))

$(BUILD_DIR)/$(1)/3_6_repair_timing.odb:
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk place-$(1)

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Abstracts of the placed partitions
# ----------------------------------------------------------------------------
# Each timing view is written in a session of its own, because with several
# corners loaded the fast view gets the slow corner's clock-to-output.
CORNERS = SS TT FF

define abstract_rules

abstract-$(1): | $(BUILD_DIR)/$(1)/3_6_repair_timing.odb
	$(call stage,$(1),4_1_abstract,,,3_6_repair_timing)
	$(foreach c,$(CORNERS),$(call stage,$(1),4_2_timing_model,CORNER=$(c),_$(c),3_6_repair_timing) && ) true

$(BUILD_DIR)/$(1)/$(1).lef:
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk abstract-$(1)

endef

$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))

floorplan-bconv_tile: | $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/$(p).lef)
