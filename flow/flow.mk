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

# Inputs of a level's stages for their stamps (flow/stamp.sh): the sources
# that any stage may read, the level's own scripts, and for the top its
# partitions' scripts and built views and GDS. STAMP_EXTRA adds the ECO's.
STAMP_COMMON = src:rtl src:constraints src:flow/scripts src:flow/flow.mk src:flow/backend.mk \
  src:flow/synth.mk src:flow/stamp.sh
STAMP_SCOPE_bconv_tile = src:flow/bconv_lane src:flow/bconv_xpose \
  $(foreach p,$(PARTITIONS),'built:$(BUILD_DIR)/$(p)/$(p)*' built:$(BUILD_DIR)/$(p)/6_final.gds)
stamp_inputs = $(STAMP_COMMON) src:flow/$(1) $(STAMP_SCOPE_$(1)) $(STAMP_EXTRA)

# $(call stage,LEVEL,STAGE,ENV,LOG_SUFFIX,PREVIOUS): one OpenROAD session,
# which reads the database of stage PREVIOUS and saves its own. A stage
# whose stamp matches its inputs (sources by content, the database of
# PREVIOUS by size and date, its settings and thread count) is skipped.
stage_stamp = $(BUILD_DIR)/$(1) $(2)$(4) $(call stamp_inputs,$(1)) \
  "text:$(2)$(4) $(3) THREADS=$(THREADS)" built:$(BUILD_DIR)/$(1)/$(5).odb built:$(BUILD_DIR)/$(1)/$(5).v
stage = cd $(PROJECT_DIR) && mkdir -p $(BUILD_DIR)/$(1)/logs && \
  { flow/stamp.sh fresh $(call stage_stamp,$(1),$(2),$(3),$(4),$(5)) || { \
  env LEVEL=$(1) STAGE=$(2) PREVIOUS=$(5) PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
  FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen $(3) \
  openroad -threads $(THREADS) -no_init -no_splash -exit \
  $(firstword $(wildcard $(PROJECT_DIR)/flow/$(1)/$(call script,$(2)) $(PROJECT_DIR)/flow/scripts/$(call script,$(2)))) \
  2>&1 | tee $(BUILD_DIR)/$(1)/logs/$(2)$(4).log; test $$$${PIPESTATUS[0]} -eq 0 && \
  flow/stamp.sh write $(call stage_stamp,$(1),$(2),$(3),$(4),$(5)); }; }

# $(call stages,LEVEL,PREVIOUS,STAGES): the stages in turn, each reading the
# database of the one before
stages = $(if $(3),$(call stage,$(1),$(firstword $(3)),,,$(2)) && \
  $(call stages,$(1),$(firstword $(3)),$(wordlist 2,99,$(3))),true)

SHELL = /bin/bash

# Synthesis is skipped like a stage when its stamp matches the RTL it reads.
synth_stamp = $(BUILD_DIR)/$(1) 1_synth $(call stamp_inputs,$(1)) \
  $(foreach f,$(RTL_FILES),src:$(f)) "text:1_synth THREADS=$(THREADS)"

define level_rules

.PHONY: synth-$(1) floorplan-$(1) place-$(1) abstract-$(1)

# Partition instances in the top keep the parameters that the front end gave
# their black boxes, which the netlist reader can't parse, so they are dropped.
synth-$(1):
	cd $(PROJECT_DIR) && flow/stamp.sh fresh $(call synth_stamp,$(1)) || { \
	$(call ORFS,$(1)) $(call ORFS_RESULTS,$(1))/1_2_yosys.v && \
	perl -0pe 's/^(\s*)(bconv_lane|bconv_xpose) #\(\n.*?\n\1\) /$$$$1$$$$2 /gms' \
	  $(call ORFS_RESULTS,$(1))/1_2_yosys.v > $(BUILD_DIR)/$(1)/1_synth.v && \
	cp $(call ORFS_RESULTS,$(1))/../../../../reports/asap7/$(1)/base/synth_stat.txt $(BUILD_DIR)/$(1)/synth_stat.txt && \
	flow/stamp.sh write $(call synth_stamp,$(1)); }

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
