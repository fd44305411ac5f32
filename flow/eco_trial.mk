# ============================================================================
# eco_trial.mk : scheduler loop slack, base and oldest-first trial
# ============================================================================

TRIAL_DIR = $(BUILD_DIR)/eco_trial

.PHONY: sched-loop eco-trial

# Base revision: the loop keeps the slack that the ECO's rule may use
sched-loop: | $(BUILD_DIR)/bconv_xpose/3_6_repair_timing.odb
	mkdir -p $(BUILD_DIR)/bconv_xpose/logs
	cd $(PROJECT_DIR) && env LEVEL=bconv_xpose PREVIOUS=3_6_repair_timing PROJECT_DIR=$(PROJECT_DIR) \
	  BUILD_DIR=$(BUILD_DIR) FLOW_HOME=$(FLOW_HOME) \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/scripts/sched_loop.tcl \
	  > $(BUILD_DIR)/bconv_xpose/logs/sched_loop.log 2>&1; \
	  status=$$?; tail -n 1 $(BUILD_DIR)/bconv_xpose/logs/sched_loop.log; exit $$status

# Trial: the same RTL with oldest block first, placed like the base
eco-trial:
	mkdir -p $(TRIAL_DIR)/rtl
	cp $(PROJECT_DIR)/rtl/*.sv $(TRIAL_DIR)/rtl/
	sed -i 's/SCHED_OLDEST_FIRST = 0;/SCHED_OLDEST_FIRST = 1;/' $(TRIAL_DIR)/rtl/bconv_pkg.sv
	grep -q 'SCHED_OLDEST_FIRST = 1;' $(TRIAL_DIR)/rtl/bconv_pkg.sv
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk synth-bconv_xpose floorplan-bconv_xpose place-bconv_xpose \
	  BUILD_DIR=$(TRIAL_DIR) RTL_FILES="$$(ls $(TRIAL_DIR)/rtl/*.sv | tr '\n' ' ')"
	$(MAKE) -C $(PROJECT_DIR) sched-loop BUILD_DIR=$(TRIAL_DIR)
