# ============================================================================
# backend.mk : clock tree, routing, final layout and views per level
# ============================================================================

ifndef FLOORPLAN_STAGES
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

BACKEND = $(MAKE) -f $(PROJECT_DIR)/flow/backend.mk

# One level routes on 8 threads, two side by side on 4 each.
ROUTE_THREADS ?= 8

# Timing corners of the views, and the kit's name for each
VIEW_CORNERS = slow typical fast
KIT_CORNER_slow    = SS
KIT_CORNER_typical = TT
KIT_CORNER_fast    = FF

# Rounds of the repair stage, each on the routes of the round before, and
# the routed database of each level
REPAIR_ROUNDS_bconv_tile = 5_3_route_repair 5_4_route_repair 5_5_route_repair
repair_rounds = $(or $(REPAIR_ROUNDS_$(1)),5_3_route_repair)
routed = $(lastword $(call repair_rounds,$(1)))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each target restarts from the database of the stage before. A missing
# database is built by the target that makes it.
define backend_rules

.PHONY: cts-$(1) route-$(1) route-stages-$(1) repair-$(1) repair-stages-$(1) repair2-$(1) repair2-stages-$(1) finish-$(1) views-$(1) views-early-$(1)

cts-$(1): | $(BUILD_DIR)/$(1)/3_6_repair_timing.odb
	$(call stage,$(1),4_0_clock_tree,,,3_6_repair_timing)
	$(call stage,$(1),4_1_cts,,,4_0_clock_tree)

$(BUILD_DIR)/$(1)/4_1_cts.odb:
	$(BACKEND) cts-$(1)

# The stage commands take their thread count when the rules are read, so the
# routing stages run in a make of their own.
route-$(1): | $(BUILD_DIR)/$(1)/4_1_cts.odb
	$(BACKEND) THREADS=$(ROUTE_THREADS) route-stages-$(1)

# The last setup, hold and slew misses are repaired on the routed database,
# as an ECO with its own routing (5_3_route_repair); a clean database passes
# through it unchanged. repair-LEVEL restarts there. The top takes two more
# rounds, each on the extracted routes of the round before, because a round
# times the nets that it changes without wires: route-11's first round
# reached +8.5 ps that way and -23.7 ps once routed, and in its rebuild
# (route-11b) the second round left 1.5 ps of hold at FF behind a new gate
# delay, which the third repaired.
route-stages-$(1):
	$(call stage,$(1),5_1_global_route,,,4_1_cts)
	$(call stage,$(1),5_2_detail_route,,,5_1_global_route)
	$(call stages,$(1),5_2_detail_route,$(call repair_rounds,$(1)))

repair-$(1): | $(BUILD_DIR)/$(1)/5_2_detail_route.odb
	$(BACKEND) THREADS=$(ROUTE_THREADS) repair-stages-$(1)

repair-stages-$(1):
	$(call stages,$(1),5_2_detail_route,$(call repair_rounds,$(1)))

# The rounds after the first, from the first round's database
repair2-$(1): | $(BUILD_DIR)/$(1)/5_3_route_repair.odb
	$(BACKEND) THREADS=$(ROUTE_THREADS) repair2-stages-$(1)

repair2-stages-$(1):
	$(call stages,$(1),5_3_route_repair,$(wordlist 2,9,$(call repair_rounds,$(1))))

$(BUILD_DIR)/$(1)/5_2_detail_route.odb:
	$(BACKEND) route-$(1)

$(BUILD_DIR)/$(1)/$(call routed,$(1)).odb:
	$(BACKEND) repair-$(1)

finish-$(1): | $(BUILD_DIR)/$(1)/$(call routed,$(1)).odb
	$(call stage,$(1),6_1_finish,,,$(call routed,$(1)))

$(BUILD_DIR)/$(1)/6_final.odb:
	$(BACKEND) finish-$(1)

views-$(1): | $(BUILD_DIR)/$(1)/6_final.odb
	$(foreach c,$(VIEW_CORNERS),$(call stage,$(1),6_2_views,CORNERS=$(c),_$(KIT_CORNER_$(c)),6_final) && ) true
	$(call stage,$(1),6_3_abstract,,,6_final)
	for mode in func shift; do \
	  cmp -s $(PROJECT_DIR)/constraints/$(1).$$$$mode.sdc $(BUILD_DIR)/$(1)/$(1).$$$$mode.sdc || \
	  cp $(PROJECT_DIR)/constraints/$(1).$$$$mode.sdc $(BUILD_DIR)/$(1)/ || exit 1; \
	done

# Early timing views from the global-routed database, with the global
# router's parasitics, so that the top's tree can be built while the level
# is routed. views-LEVEL replaces them.
views-early-$(1): | $(BUILD_DIR)/$(1)/5_1_global_route.odb
	$(foreach c,$(VIEW_CORNERS),$(call stage,$(1),6_2_views,CORNERS=$(c) VIEW_PARASITICS=global_route,_early_$(KIT_CORNER_$(c)),5_1_global_route) && ) true

$(BUILD_DIR)/$(1)/$(1).shift.sdc:
	$(BACKEND) views-$(1)

endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# The top's tree and layout need the partitions' routed views and GDS.
cts-bconv_tile: | $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/$(p).shift.sdc)
