# ============================================================================
# eco.mk : oldest-first ECO on the routed transpose partition
# ============================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME   ?= /opt/orfs/flow
BUILD_DIR   ?= $(PROJECT_DIR)/build
THREADS     ?= 4
PYTHON      ?= python3

ECO_BASE  = $(BUILD_DIR)/bconv_xpose
ECO_DIR   = $(BUILD_DIR)/bconv_xpose_eco
ECO_LEVEL = $(ECO_DIR)/bconv_xpose
ECO_WORK  = $(BUILD_DIR)/eco_work

# $(call eco_session,SCRIPT,LOG,ENV): one OpenROAD session on the ECO revision
eco_session = cd $(PROJECT_DIR) && mkdir -p $(ECO_LEVEL)/logs $(ECO_WORK) && \
  env LEVEL=bconv_xpose PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(ECO_DIR) FLOW_HOME=$(FLOW_HOME) \
  THREADS=$(THREADS) ECO_WORK=$(ECO_WORK) QT_QPA_PLATFORM=offscreen $(3) \
  openroad -threads $(THREADS) -no_init -no_splash -exit $(PROJECT_DIR)/flow/eco/$(1) \
  > $(ECO_LEVEL)/logs/$(2).log 2>&1 || { tail -n 20 $(ECO_LEVEL)/logs/$(2).log; exit 1; }

.PHONY: eco-bconv_xpose eco-rtl eco-synth eco-compare eco-patch eco-route eco-views \
  eco-prove eco-timing eco-signoff

# The whole ECO is one step for its stamp (flow/stamp.sh): its inputs are
# the sources, the ECO's scripts and the routed base.
ECO_STAMP = $(ECO_LEVEL) eco $(STAMP_COMMON) src:flow/bconv_xpose src:flow/eco src:flow/eco.mk \
  built:$(ECO_BASE)/6_final.odb built:$(ECO_BASE)/6_final.v "text:eco THREADS=$(THREADS)"

.PHONY: eco-stages
eco-bconv_xpose:
	cd $(PROJECT_DIR) && flow/stamp.sh fresh $(ECO_STAMP) || { \
	  $(MAKE) -j1 -f $(PROJECT_DIR)/Makefile eco-stages && flow/stamp.sh write $(ECO_STAMP); }

eco-stages: eco-views eco-prove eco-timing

# ----------------------------------------------------------------------------
# RTL and netlist of the ECO revision
# ----------------------------------------------------------------------------
eco-rtl:
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/rtl
	cp $(PROJECT_DIR)/rtl/*.sv $(ECO_DIR)/rtl/
	patch -s -d $(ECO_DIR) -p1 < $(PROJECT_DIR)/flow/eco/oldest_first.patch

eco-synth: eco-rtl
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk synth-bconv_xpose BUILD_DIR=$(ECO_DIR) \
	  RTL_FILES="$$(ls $(ECO_DIR)/rtl/*.sv | tr '\n' ' ')"

# Registers and outputs whose next value differs between the revisions
eco-compare: eco-synth
	mkdir -p $(ECO_WORK)
	cd $(PROJECT_DIR) && $(PYTHON) flow/eco/prove.py --gold $(ECO_BASE)/1_synth.v \
	  --gate $(ECO_LEVEL)/1_synth.v --work $(ECO_WORK)/compare --list $(ECO_WORK)/differing.txt

# ----------------------------------------------------------------------------
# Patch of the routed database
# ----------------------------------------------------------------------------
# The patched netlist must equal the ECO netlist before any routing.
eco-patch: eco-compare | $(ECO_BASE)/6_final.odb
	$(call eco_session,netlist.tcl,eco_netlist,ECO_BASE=$(ECO_BASE)/6_final.odb)
	cd $(PROJECT_DIR) && $(PYTHON) flow/eco/eco_patch.py --rule oldest_first \
	  --base $(ECO_WORK)/base.v --eco $(ECO_LEVEL)/1_synth.v \
	  --places $(ECO_WORK)/base_places.txt --tcl $(ECO_WORK)/patch.tcl \
	  --removals $(ECO_WORK)/removals.tcl \
	  --summary $(ECO_WORK)/patch.json --verilog $(ECO_WORK)/patched.v \
	  > $(ECO_WORK)/patch.log
	tail -n 4 $(ECO_WORK)/patch.log
	cd $(PROJECT_DIR) && $(PYTHON) flow/eco/prove.py --gold $(ECO_WORK)/patched.v \
	  --gate $(ECO_LEVEL)/1_synth.v --work $(ECO_WORK)/prove_patch
	cd $(PROJECT_DIR) && $(PYTHON) flow/eco/frozen_except.py --summary $(ECO_WORK)/patch.json \
	  --toml signoff/bconv_xpose_eco.toml

eco-route: eco-patch
	$(call eco_session,eco.tcl,eco_route,ECO_BASE=$(ECO_BASE)/6_final.odb)
	grep -E 'router_markers|touched nets' $(ECO_LEVEL)/logs/eco_route.log

# The stock finish and views stages run on the patched database.
eco-views: eco-route
	$(MAKE) -f $(PROJECT_DIR)/flow/backend.mk finish-bconv_xpose views-bconv_xpose \
	  BUILD_DIR=$(ECO_DIR) THREADS=$(THREADS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
eco-prove: eco-views
	cd $(PROJECT_DIR) && $(PYTHON) flow/eco/prove.py --gold $(ECO_LEVEL)/6_final.v \
	  --gate $(ECO_LEVEL)/1_synth.v --work $(ECO_WORK)/prove_final

# Routed slack of both revisions, one corner a session
eco-timing: eco-views
	for corner in slow fast; do \
	  $(call eco_session,timing.tcl,eco_timing_base_$$corner,CORNERS=$$corner TIMING_NAME=base TIMING_DB=$(ECO_BASE)/6_final.odb) && \
	  $(call eco_session,timing.tcl,eco_timing_eco_$$corner,CORNERS=$$corner TIMING_NAME=eco TIMING_DB=$(ECO_LEVEL)/6_final.odb) || exit 1; \
	done
	cat $(ECO_WORK)/timing_*_SS.txt $(ECO_WORK)/timing_*_FF.txt

eco-signoff:
	cd $(PROJECT_DIR) && signoff run signoff/bconv_xpose_eco.toml \
	  -D base=$(patsubst $(PROJECT_DIR)/%,%,$(ECO_BASE)) --out build/signoff/bconv_xpose_eco

# ----------------------------------------------------------------------------
# Second revision of the tile
# ----------------------------------------------------------------------------
# The top's routed layout is kept, and its GDS is merged again with the ECO
# partition's in place of the base partition's. The abstracts are the same.
TILE_ECO  = $(BUILD_DIR)/bconv_tile_eco
CELL_GDS  = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: eco-tile eco-tile-signoff

ECO_TILE_STAMP = $(TILE_ECO) merge src:flow/eco.mk built:$(BUILD_DIR)/bconv_tile/6_final.def \
  built:$(BUILD_DIR)/bconv_tile/6_final.lyt built:$(BUILD_DIR)/bconv_lane/6_final.gds built:$(ECO_LEVEL)/6_final.gds

eco-tile: | $(BUILD_DIR)/bconv_tile/6_final.def
	mkdir -p $(TILE_ECO)
	cd $(PROJECT_DIR) && flow/stamp.sh fresh $(ECO_TILE_STAMP) || { \
	cd $(BUILD_DIR)/bconv_tile && env GDS_ALLOW_EMPTY=fakeram.* QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=bconv_tile \
	  -rd in_def=$(BUILD_DIR)/bconv_tile/6_final.def \
	  -rd in_files="$(CELL_GDS) $(BUILD_DIR)/bconv_lane/6_final.gds $(ECO_LEVEL)/6_final.gds" \
	  -rd seal_file= \
	  -rd out_file=$(TILE_ECO)/6_final.gds \
	  -rd tech_file=$(BUILD_DIR)/bconv_tile/6_final.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_ECO)/merge.log 2>&1 || { tail -n 20 $(TILE_ECO)/merge.log; exit 1; }; \
	cd $(PROJECT_DIR) && flow/stamp.sh write $(ECO_TILE_STAMP); }

# Views of the second revision: the top's routed layout read with the ECO
# partition's views, written into a build folder of its own (REV2_DIR), whose
# partition folders link to the lane's and the ECO partition's.
REV2_DIR = $(BUILD_DIR)/rev2

.PHONY: eco-tile-views
eco-tile-views: | $(BUILD_DIR)/bconv_tile/6_final.odb
	mkdir -p $(REV2_DIR)/bconv_tile
	ln -sfn $(BUILD_DIR)/bconv_lane $(REV2_DIR)/bconv_lane
	ln -sfn $(ECO_LEVEL) $(REV2_DIR)/bconv_xpose
	ln -sf $(BUILD_DIR)/bconv_tile/6_final.odb $(REV2_DIR)/bconv_tile/6_final.odb
	$(MAKE) -f $(PROJECT_DIR)/flow/backend.mk views-bconv_tile BUILD_DIR=$(REV2_DIR) THREADS=$(THREADS)

eco-tile-signoff: eco-tile
	cd $(PROJECT_DIR) && signoff run signoff/bconv_tile_eco.toml --out build/signoff/bconv_tile_eco
